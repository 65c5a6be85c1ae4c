create_clock -name clk -period 1000 [get_ports clk]
# m_axis_tready comes in late, from the stream's own input budget
set_input_delay -clock clk 650 [get_ports m_axis_tready]
set_input_delay -clock clk 300 [get_ports {m_axis_tvalid m_axis_tlast m_axis_tuser* core_reset_qn}]
set_input_delay -clock clk 300 [get_ports {read_address_qn* *_held_qn bvalid_qn rvalid_qn flag_wait_qn rdata_old*}]
set_output_delay -clock clk 300 [get_ports rdata_new*]
