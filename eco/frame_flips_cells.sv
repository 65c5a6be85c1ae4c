// Cells that the ECO adds to the routed top: FRAME_FLIPS from the patched RTL, and the read-data
// entry for word 0x011. Each released register's QN output carries its value inverted. The new
// term is the register read of word 0x011 itself, so that the read-data register's input
// changes in no other state.
module garut_eco1_cells (
  input  logic        clk,
  input  logic        core_reset_qn,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        m_axis_tlast,
  input  logic [2:0]  m_axis_tuser,
  input  logic [9:0]  read_address_qn,
  input  logic        read_held_qn,
  input  logic        address_held_qn,
  input  logic        data_held_qn,
  input  logic        bvalid_qn,
  input  logic        rvalid_qn,
  input  logic        flag_wait_qn,
  input  logic [14:0] rdata_old,
  output logic [14:0] rdata_new
);

  logic [31:0] frame_flips;
  logic        selected;
  logic [14:0] fields;

  garut_frame_flips u_frame_flips (
    .clk           (clk),
    .core_reset_n  (!core_reset_qn),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_flips   (frame_flips)
  );

  // read-data bits 10:0, 14:12 and 16, in that order
  assign selected = ~read_address_qn == 10'h011 && !read_held_qn && address_held_qn && data_held_qn && bvalid_qn
    && rvalid_qn && flag_wait_qn;
  assign fields = {frame_flips[16], frame_flips[14:12], frame_flips[10:0]};
  assign rdata_new = rdata_old | ({15{selected}} & fields);

endmodule
