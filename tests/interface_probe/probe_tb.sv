`timescale 1ns/1ps

module probe_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk_en = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hF;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         irq;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic [263:0] pass_in = '0;
  logic [263:0] pass_out;
  logic [7:0]   scan_out;

  garut_ecc dut (
    .clk(clk), .rst_n(rst_n), .reg_clk_en(reg_clk_en), .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb), .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready), .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready), .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready), .irq(irq),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast), .m_axis_tuser(m_axis_tuser),
    .pass_in(pass_in), .pass_out(pass_out), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // inside a posedge process, now is the number of that edge and signals hold their pre-edge values
  longint now = 0;
  int errors = 0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      now++;
      #0.5;
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #0.25;
      reg_clk_en = !reg_clk_en;
    end
  end

  task automatic step();
    @(posedge clk);
    #0.25;
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // case beats
  logic [131:0] case_beats [8192];

  task automatic load_case(input string name, input int beats);
    $readmemh({"tests/cases/", name, "/beats.hex"}, case_beats, 0, beats - 1);
  endtask

  // upstream
  logic [128:0] queue [$];
  int gap_percent = 0;
  bit upstream_on = 1'b1;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(queue.pop_front());
    end
    #0.25;
    if (s_axis_tvalid && !s_axis_tready && queue.size() != 0) begin
      // held until taken
    end else if (upstream_on && queue.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = queue[0][127:0];
      s_axis_tlast = queue[0][128];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
  end

  task automatic push_case_frame(input int frame);
    for (int beat = 0; beat < 320; beat++) begin
      queue.push_back(case_beats[320 * frame + beat][128:0]);
    end
  endtask

  task automatic push_random(input int beats, input bit last);
    for (int beat = 0; beat < beats; beat++) begin
      queue.push_back({last && beat == beats - 1, $urandom(), $urandom(), $urandom(), $urandom()});
    end
  endtask

  // ingress record
  bit verbose_gaps = 1'b0;
  int segment_beats = 0;
  longint last_tlast_edge = -1;
  int last_segment = 0;
  bit gap_open = 1'b0;
  longint idle_edge = -1;
  int whole_low = 1000000, whole_high = -1, dropped_low = 1000000, dropped_high = -1;
  int whole_count = 0, dropped_count = 0;
  longint first_accept_after_reset = -1;
  bit watch_first = 1'b0;

  int whole_histogram [int];
  int dropped_histogram [int];
  int late_count = 0;

  always @(posedge clk) begin
    if (gap_open && idle_edge < 0 && dut.u_ingress.rows_idle) begin
      idle_edge = now;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      if (watch_first) begin
        first_accept_after_reset = now;
        watch_first = 1'b0;
      end
      if (gap_open) begin
        longint earliest;
        gap_open = 1'b0;
        earliest = idle_edge + (last_segment == 320 ? 2 : 1);
        if (idle_edge < 0) begin
          $display("ERROR beat taken before the rows were idle");
          errors++;
        end else begin
          if (now != earliest) late_count++;
          if (now < earliest) begin
            $display("ERROR beat taken at %0d before %0d", now, earliest);
            errors++;
          end
          if (last_segment == 320) begin
            whole_count++;
            whole_histogram[int'(earliest - last_tlast_edge)]++;
            if (earliest - last_tlast_edge < whole_low) whole_low = earliest - last_tlast_edge;
            if (earliest - last_tlast_edge > whole_high) whole_high = earliest - last_tlast_edge;
          end else begin
            dropped_count++;
            dropped_histogram[int'(earliest - last_tlast_edge)]++;
            if (earliest - last_tlast_edge < dropped_low) dropped_low = earliest - last_tlast_edge;
            if (earliest - last_tlast_edge > dropped_high) dropped_high = earliest - last_tlast_edge;
            if (verbose_gaps) $display("gap: dropped segment of %0d beats, earliest next beat %0d edges after, taken %0d after",
                                       last_segment, earliest - last_tlast_edge, now - last_tlast_edge);
          end
        end
      end
      segment_beats++;
      if (s_axis_tlast) begin
        last_segment = segment_beats;
        segment_beats = 0;
        last_tlast_edge = now;
        gap_open = 1'b1;
        idle_edge = -1;
      end
    end
  end

  // egress record
  int egress_beats = 0;
  int egress_frames = 0;
  int egress_bad = 0;
  longint egress_last_edge = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      egress_beats++;
      if (m_axis_tlast) begin
        if (egress_beats != 256) begin
          egress_bad++;
          $display("ERROR egress frame of %0d beats at edge %0d", egress_beats, now);
          errors++;
        end
        egress_frames++;
        egress_beats = 0;
        egress_last_edge = now;
      end
    end
  end

  // register master, driven just after a register edge
  function automatic bit register_edge();
    return reg_clk_en;
  endfunction

  task automatic to_register_edge();
    do @(posedge clk); while (!register_edge());
    #0.25;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output longint accepted, output longint raised);
    to_register_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge clk);
      if (register_edge() && s_axil_arvalid && s_axil_arready) begin
        accepted = now;
        break;
      end
    end
    #0.25;
    s_axil_arvalid = 1'b0;
    forever begin
      @(posedge clk);
      if (register_edge() && s_axil_rvalid && s_axil_rready) begin
        raised = now - 2;
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
    end
    #0.25;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output longint raised);
    bit address_done;
    bit data_done;
    to_register_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (register_edge() && s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (register_edge() && s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      #0.25;
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    forever begin
      @(posedge clk);
      if (register_edge() && s_axil_bvalid && s_axil_bready) begin
        raised = now - 2;
        break;
      end
    end
    #0.25;
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint accepted, raised;
    axil_read(address, data, response, accepted, raised);
  endtask

  // rst_n is low at low_edges edges, the first of them first_low; seen_high is the edge at which it is seen high
  task automatic core_reset(input int low_edges, output longint first_low, output longint seen_high);
    @(posedge clk);
    #0.25;
    rst_n = 1'b0;
    first_low = now + 1;
    repeat (low_edges) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    seen_high = now + 1;
  endtask

  // the core is in reset after an edge at which the top's or a partition's reset register is low
  longint reset_last_edge = -1;
  longint reset_first_edge = -1;
  bit in_reset_run = 1'b0;

  always @(posedge clk) begin
    if (!dut.core_reset_n || !dut.u_lane0.reset_n) begin
      if (!in_reset_run) reset_first_edge = now;
      in_reset_run = 1'b1;
      reset_last_edge = now;
    end else begin
      in_reset_run = 1'b0;
    end
  end

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    steps(8);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    steps(20);
  endtask

  `include "scenarios.svh"

  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "reset_ready";
    power_up();
    run_scenario(scenario);
    $display("PROBE END %s errors %0d at edge %0d", scenario, errors, now);
    $finish;
  end

  // watchdog, far beyond the longest scenario
  initial begin
    longint edge_limit = 2000000;
    void'($value$plusargs("edge_limit=%d", edge_limit));
    wait (now >= edge_limit);
    $display("ERROR %s still running at edge %0d", scenario, now);
    errors++;
    $display("PROBE END %s errors %0d at edge %0d", scenario, errors, now);
    $finish;
  end

endmodule
