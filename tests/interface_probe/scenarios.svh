  // core reset and ready
  task automatic reset_ready();
    longint first_low, seen_high;
    load_case("workload", 1920);
    for (int phase = 0; phase < 3; phase++) begin
      for (int low_edges = 1; low_edges <= 5; low_edges++) begin
        for (int shift = 0; shift < 2; shift++) begin
          queue.delete();
          steps(2000);
          if (phase == 0) begin
            push_random(600, 1'b0);
            steps(2);
          end else if (phase == 1) begin
            push_case_frame(0);
            push_random(600, 1'b0);
            steps(150 + shift);
          end else begin
            push_case_frame(1);
            wait (egress_beats > 60);
            steps(shift);
            push_random(600, 1'b0);
          end
          watch_first = 1'b0;
          core_reset(low_edges, first_low, seen_high);
          watch_first = 1'b1;
          wait (first_accept_after_reset >= 0 && !watch_first);
          $display("reset_ready: phase %0d k %0d: first reset cycle ends %0d after e0, last ends h+%0d, first beat h+%0d, %0d after last reset edge",
                   phase, low_edges, reset_first_edge - first_low, reset_last_edge - seen_high,
                   first_accept_after_reset - seen_high, first_accept_after_reset - reset_last_edge);

          // the last reset cycle ends at h + 1, or h + 2 after a single low edge, and a waiting
          // beat is taken at the ninth edge after it
          if (reset_last_edge - seen_high != (low_edges == 1 ? 2 : 1)
              || first_accept_after_reset - reset_last_edge != 9) begin
            $display("ERROR reset_ready: phase %0d k %0d: last reset cycle ends h+%0d, first beat %0d edges after it",
                     phase, low_edges, reset_last_edge - seen_high, first_accept_after_reset - reset_last_edge);
            errors++;
          end
          first_accept_after_reset = -1;
          queue.delete();

          // end the upstream's frame so that the next trial starts at a frame boundary
          queue.push_back({1'b1, 128'd0});
          steps(100);
          egress_beats = 0;
        end
      end
    end
  endtask

  // SLVERR window
  task automatic slverr_trial(input int low_edges, input int offset, input bit with_write, input int bias);
    longint base, read_edge, acceptance_edge, first_low, seen_high, last_reset_edge, answered_at;
    logic [31:0] data;
    logic [1:0] response;
    bit expect_error;
    to_register_edge();
    base = now;
    read_edge = base + 40;

    // the acceptance is the edge that takes the write's response, or else the read's address
    if (with_write) begin
      acceptance_edge = read_edge + 6 + 2 * bias;
    end else begin
      acceptance_edge = read_edge;
    end
    first_low = acceptance_edge - offset - low_edges;
    fork
      begin
        while (now < first_low - 1) @(posedge clk);
        #0.25;
        rst_n = 1'b0;
        repeat (low_edges) @(posedge clk);
        #0.25;
        rst_n = 1'b1;
      end
      begin
        while (now < read_edge - 2) @(posedge clk);
        #0.25;
        s_axil_araddr = 12'h800 | 12'(4 * (offset & 255));
        s_axil_arvalid = 1'b1;
        if (with_write) begin
          s_axil_awaddr = 12'h018;
          s_axil_awvalid = 1'b1;
          s_axil_wdata = 32'd0;
          s_axil_wvalid = 1'b1;
          s_axil_bready = 1'b0;
        end
        @(posedge clk);
        @(posedge clk);
        if (!(s_axil_arvalid && s_axil_arready && register_edge() && now == read_edge)) begin
          $display("ERROR slverr: read not accepted at its edge");
          errors++;
        end
        #0.25;
        s_axil_arvalid = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        if (with_write) begin
          while (now < acceptance_edge - 2) @(posedge clk);
          #0.25;
          s_axil_bready = 1'b1;
          @(posedge clk);
          @(posedge clk);
          if (!(s_axil_bvalid && register_edge() && now == acceptance_edge)) begin
            $display("ERROR slverr: write response not taken at its edge");
            errors++;
          end
        end
        forever begin
          @(posedge clk);
          if (register_edge() && s_axil_rvalid) begin
            answered_at = now - 2;
            data = s_axil_rdata;
            response = s_axil_rresp;
            break;
          end
        end
      end
    join
    seen_high = first_low + low_edges;
    last_reset_edge = seen_high + (low_edges == 1 ? 2 : 1);
    expect_error = acceptance_edge <= last_reset_edge && answered_at > first_low + 1;
    $display("slverr: k %0d write %0d acceptance h%+0d (e0%+0d) answered h%+0d (read latency %0d) resp %0d data %h expected %0d %s",
             low_edges, with_write, acceptance_edge - seen_high, acceptance_edge - first_low, answered_at - seen_high,
             answered_at - read_edge, response, data, expect_error ? 2 : 0,
             (expect_error == (response == 2'b10)) && (response != 2'b10 || data == 0) ? "ok" : "MISMATCH");
    if (!((expect_error == (response == 2'b10)) && (response != 2'b10 || data == 0))) errors++;
    steps(30);
  endtask

  task automatic slverr();
    for (int low_edges = 1; low_edges <= 4; low_edges++) begin
      for (int offset = -14; offset <= 6; offset++) begin
        slverr_trial(low_edges, offset, 1'b0, 0);
      end
    end
    for (int low_edges = 1; low_edges <= 3; low_edges++) begin
      for (int offset = -14; offset <= 6; offset++) begin
        slverr_trial(low_edges, offset, 1'b1, offset & 1);
      end
    end
  endtask

  // ready after a frame's last beat
  task automatic frame_end(input string name);
    int length;
    load_case(name, 1920);
    for (int trial = 0; trial < 150; trial++) begin
      gap_percent = $urandom_range(0, 2) == 0 ? 10 : 0;
      push_case_frame(trial % 6);
      length = $urandom_range(1, 340);
      if ($urandom_range(0, 1)) begin
        if (length < 320) begin
          push_random(length, 1'b1);
        end else begin
          push_random(length, 1'b0);
          push_random(3, 1'b1);
        end
      end
      wait (queue.size() < 400);
    end
    wait (queue.size() == 0);
    steps(3000);
    report_gaps(name);
  endtask

  task automatic report_gaps(input string name);
    $display("%s: whole frames %0d, earliest next beat %0d to %0d edges after the last beat", name, whole_count, whole_low, whole_high);

    // ready is low at most 30 + 512 / LANES cycles after a frame's last beat
    if (whole_high > 31 + 512 / garut_pkg::LANES || dropped_high > 31 + 512 / garut_pkg::LANES) begin
      $display("ERROR %s: a next beat %0d edges after a frame's last beat, bound %0d", name,
               whole_high > dropped_high ? whole_high : dropped_high, 31 + 512 / garut_pkg::LANES);
      errors++;
    end
    foreach (whole_histogram[delay]) $display("%s: whole %0d: %0d", name, delay, whole_histogram[delay]);
    $display("%s: dropped frames %0d, earliest next beat %0d to %0d edges after the last beat", name, dropped_count, dropped_low, dropped_high);
    foreach (dropped_histogram[delay]) $display("%s: dropped %0d: %0d", name, delay, dropped_histogram[delay]);
    $display("%s: beats taken later than the earliest %0d, frames out %0d", name, late_count, egress_frames);
  endtask

  task automatic drop_lengths();
    verbose_gaps = 1'b1;
    for (int length = 1; length <= 330; length++) begin
      if (length < 320) begin
        push_random(length, 1'b1);
      end else begin
        push_random(length, 1'b0);
        push_random(2, 1'b1);
      end
    end
    wait (queue.size() == 0);
    steps(200);
    report_gaps("drop_lengths");
    $display("drop_lengths: FRAMES_DROPPED %0d", dut.frames_dropped);
  endtask

  // pause inside a group
  int mid_group_falls = 0;
  int pause_violations = 0;
  bit pause_watch = 1'b0;
  bit was_taken;
  bit was_pause;
  bit was_discard;
  bit was_group_end;
  bit was_ready;

  always @(posedge clk) begin
    if (pause_watch && dut.core_reset_n) begin
      // with a pause requested, ready must fall after a cycle that takes no beat or a group's last beat
      if (was_pause && !was_discard && (!was_taken || was_group_end) && s_axis_tready) begin
        pause_violations++;
      end
      if (was_pause && was_ready && !was_taken && !s_axis_tready && dut.u_ingress.position != 0) begin
        mid_group_falls++;
      end
    end
    was_taken = s_axis_tvalid && s_axis_tready;
    was_pause = dut.pause_request;
    was_discard = dut.u_ingress.discard;
    was_group_end = dut.u_ingress.position == 4;
    was_ready = s_axis_tready;
  end

  task automatic pause();
    longint last_beat_edge, egress_edge;
    load_case("workload", 1920);
    pause_watch = 1'b1;
    gap_percent = 30;
    for (int frame = 0; frame < 12; frame++) begin
      push_case_frame(frame % 6);
      wait (queue.size() < 300);
    end
    wait (queue.size() == 0);
    steps(4000);
    $display("pause: gaps 30%%: frames out %0d of 12, mid-group falls %0d, rule violations %0d",
             egress_frames, mid_group_falls, pause_violations);
    gap_percent = 0;

    // upstream stops inside a group of the next frame
    for (int trial = 1; trial <= 9; trial++) begin
      int frames_before;
      steps(3000);
      frames_before = egress_frames;
      push_case_frame(trial % 6);
      wait (queue.size() == 0);
      last_beat_edge = now;
      push_case_frame((trial + 1) % 6);
      wait (queue.size() <= 320 - (5 * (trial % 4) + trial % 5));
      upstream_on = 1'b0;
      while (egress_frames == frames_before && now < last_beat_edge + 8000) step();
      egress_edge = egress_last_edge;
      $display("pause: stop after %0d beats of the next frame: the frame before left egress %0d edges after its last beat%s",
               320 - queue.size(), egress_edge - last_beat_edge, egress_frames == frames_before ? " (NEVER)" : "");
      if (egress_frames == frames_before) errors++;
      upstream_on = 1'b1;
      wait (queue.size() == 0);
    end
    steps(4000);
    $display("pause: rule violations %0d, mid-group falls %0d", pause_violations, mid_group_falls);
    if (pause_violations != 0) begin
      $display("ERROR pause: ready fell %0d times where the pause rule keeps it high", pause_violations);
      errors++;
    end
  endtask

  // registers and counters
  longint edge_flight_rise = -1, edge_flight_fall = -1;
  longint edge_first_beat = -1, edge_egress_last = -1;
  bit previous_flight = 1'b0;
  logic [31:0] previous_rows_failed = 0, previous_rows_corrected = 0, previous_dropped = 0;
  int row_count_delays [int];
  int drop_delays [int];
  longint egress_accepts [$];
  longint drop_accepts [$];
  int segment_count = 0;

  always @(posedge clk) begin
    // values are pre-edge, so a change seen at edge n happened at edge n - 1
    if (dut.frame_in_flight && !previous_flight) edge_flight_rise = now - 1;
    if (!dut.frame_in_flight && previous_flight) edge_flight_fall = now - 1;
    previous_flight = dut.frame_in_flight;
    if (dut.core_reset_n && (dut.rows_failed != previous_rows_failed || dut.rows_corrected != previous_rows_corrected)) begin
      if (egress_accepts.size() != 0) begin
        row_count_delays[int'(now - 1 - egress_accepts.pop_front())]++;
      end
    end
    if (dut.core_reset_n && dut.frames_dropped != previous_dropped && dut.frames_dropped != 0) begin
      if (drop_accepts.size() != 0) begin
        drop_delays[int'(now - 1 - drop_accepts.pop_front())]++;
        if (!dut.causes[2]) begin
          $display("ERROR DROPPED not set with the count");
          errors++;
        end
      end
    end
    previous_rows_failed = dut.rows_failed;
    previous_rows_corrected = dut.rows_corrected;
    previous_dropped = dut.frames_dropped;
    if (m_axis_tvalid && m_axis_tready && (m_axis_tuser[3] || m_axis_tuser[2:0] != 0)) begin
      egress_accepts.push_back(now);
    end
    if (s_axis_tvalid && s_axis_tready) begin
      segment_count++;
      if (segment_count == 1) edge_first_beat = now;
      if (s_axis_tlast != (segment_count == 320)) drop_accepts.push_back(now);
      if (s_axis_tlast) segment_count = 0;
    end
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast) edge_egress_last = now;
  end

  task automatic registers();
    logic [31:0] value;
    longint raised, accept_edge;
    logic [11:0] addresses [$];

    // unnamed bits
    addresses = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
                  12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044,
                  12'h048, 12'h7FC};
    foreach (addresses[i]) begin
      axil_write(addresses[i], 32'hFFFF_FFFF, raised);
    end
    foreach (addresses[i]) begin
      read_value(addresses[i], value);
      $display("registers: after all-ones write, %h reads %h", addresses[i], value);
    end
    axil_write(12'h008, 0, raised);
    axil_write(12'h010, 32'h0537, raised);
    axil_write(12'h014, 1, raised);
    axil_write(12'h024, 0, raised);

    // STATUS bit 1 for a whole frame
    load_case("workload", 1920);
    push_case_frame(0);
    wait (edge_egress_last > 0);
    steps(10);
    $display("status: first beat %0d, bit 1 rises %0d (+%0d); last egress beat %0d, falls %0d (+%0d)",
             edge_first_beat, edge_flight_rise, edge_flight_rise - edge_first_beat,
             edge_egress_last, edge_flight_fall, edge_flight_fall - edge_egress_last);

    // and for a dropped frame of 7 beats
    edge_flight_rise = -1;
    edge_flight_fall = -1;
    push_random(7, 1'b1);
    steps(60);
    $display("status: dropped frame: first beat %0d, bit 1 rises %0d (+%0d); dropping beat %0d, falls %0d (+%0d)",
             edge_first_beat, edge_flight_rise, edge_flight_rise - edge_first_beat,
             last_tlast_edge, edge_flight_fall, edge_flight_fall - last_tlast_edge);

    // a one-beat frame, then a whole frame
    push_random(1, 1'b1);
    push_case_frame(1);
    edge_egress_last = -1;
    wait (edge_egress_last > 0);
    steps(10);
    read_value(12'h038, value);
    $display("one-beat frame: FRAMES_DROPPED %0d, frames out %0d, egress errors %0d, slot states %0d %0d", value,
             egress_frames, egress_bad, dut.u_scheduler.slot_state[0], dut.u_scheduler.slot_state[1]);
    foreach (row_count_delays[delay]) $display("counts: ROWS_* count %0d edges after the egress beat (%0d rows)", delay, row_count_delays[delay]);
    foreach (drop_delays[delay]) $display("counts: FRAMES_DROPPED counts %0d edges after the dropping beat (%0d frames)", delay, drop_delays[delay]);

    // clearing writes
    begin
      longint response_edge, cleared, cause_cleared;
      cleared = -1;
      cause_cleared = -1;
      fork
        axil_write(12'h028, 1, response_edge);
        begin
          while (dut.frames_done != 0) @(posedge clk);
          cleared = now - 1;
        end
      join
      $display("clear: COUNTER_CLEAR bvalid rises %0d, counters cleared at %0d (+%0d)", response_edge, cleared, cleared - response_edge);
      fork
        axil_write(12'h020, 32'hF, response_edge);
        begin
          while (dut.causes != 0) @(posedge clk);
          cause_cleared = now - 1;
        end
      join
      $display("clear: IRQ_STATUS bvalid rises %0d, causes cleared at %0d (+%0d)", response_edge, cause_cleared, cause_cleared - response_edge);
    end

    // a write whose response is due at the edge at which reg_rst_n is first low
    for (int which = 0; which < 3; which++) begin
      push_case_frame(2 + which);
      edge_egress_last = -1;
      wait (edge_egress_last > 0);
      steps(20);
      if (which == 2) begin
        axil_write(12'h008, 1, raised);
        $display("reg reset write: banks unreleased before: %b", dut.u_ingress.unreleased);
      end
      to_register_edge();
      accept_edge = now + 2;
      case (which)
        0: begin s_axil_awaddr = 12'h028; s_axil_wdata = 1; end
        1: begin s_axil_awaddr = 12'h020; s_axil_wdata = 32'hF; end
        default: begin s_axil_awaddr = 12'h01C; s_axil_wdata = 3; end
      endcase
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      @(posedge clk);
      @(posedge clk);
      if (!(now == accept_edge && s_axil_awready && s_axil_wready && register_edge())) begin
        $display("ERROR reg reset write not accepted at its edge");
        errors++;
      end
      #0.25;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      @(posedge clk);
      #0.25;
      reg_rst_n = 1'b0;
      @(posedge clk);
      if (now != accept_edge + 2) begin
        $display("ERROR reg reset timing");
        errors++;
      end
      if (s_axil_bvalid) begin
        $display("ERROR response seen");
        errors++;
      end
      steps(5);
      reg_rst_n = 1'b1;
      steps(12);
      $display("reg reset write %0d: FRAMES_DONE %0d, causes %b, unreleased %b, bvalid seen %b", which,
               dut.frames_done, dut.causes, dut.u_ingress.unreleased, s_axil_bvalid);
    end
  endtask

  // egress at a one-edge reset, frame failed through reset
  task automatic failed_frames();
    logic [31:0] value;
    logic [31:0] words [3];
    longint first_low, seen_high;

    // a frame of random rows fails its outer decode and every row
    push_random(320, 1'b1);
    wait (egress_frames == 1);
    steps(20);
    for (int i = 0; i < 3; i++) begin
      read_value(12'h800 + 12'(4 * (i * 127)), words[i]);
      $display("flags: bank 0 row %0d reads %h (bit 21 %b)", i * 127, words[i], words[i][21]);
    end
    for (int low_edges = 1; low_edges <= 3; low_edges += 2) begin
      core_reset(low_edges, first_low, seen_high);
      steps(20);
      for (int i = 0; i < 3; i++) begin
        read_value(12'h800 + 12'(4 * (i * 127)), value);
        $display("flags: after a %0d-edge core reset, row %0d reads %h %s", low_edges, i * 127, value,
                 value == words[i] ? "unchanged" : "CHANGED");
        if (value != words[i]) errors++;
      end
    end

    // a one-edge reset at an egress beat with the failed bit
    push_random(320, 1'b1);
    wait (egress_beats == 100);
    begin
      bit accepted_at_reset;
      bit failed_at_reset;
      @(posedge clk);
      #0.25;
      rst_n = 1'b0;
      @(posedge clk);
      accepted_at_reset = m_axis_tvalid && m_axis_tready;
      failed_at_reset = m_axis_tuser[3];
      #0.25;
      rst_n = 1'b1;
      egress_beats = 0;
      steps(40);
      read_value(12'h040, value);
      $display("egress reset: beat accepted at e0 %b with failed bit %b; ROWS_FAILED then %0d", accepted_at_reset, failed_at_reset, value);
      read_value(12'h020, value);
      $display("egress reset: IRQ_STATUS %h, egress beats after the reset %0d", value, egress_beats);
    end
    load_case("workload", 1920);
    push_case_frame(0);
    egress_frames = 0;
    wait (egress_frames == 1);
    $display("egress reset: next frame left with %0d errors", egress_bad);
  endtask

  // flag read latency under traffic
  task automatic flag_latency();
    logic [31:0] value;
    logic [1:0] response;
    longint accepted, raised;
    int histogram [int];
    int worst;
    load_case("workload", 1920);
    for (int frame = 0; frame < 10; frame++) begin
      push_case_frame(frame % 6);
    end
    worst = 0;
    while (queue.size() != 0 || egress_frames < 10) begin
      axil_read(12'h800 + 12'($urandom_range(0, 511) * 4), value, response, accepted, raised);
      histogram[int'(raised - accepted)]++;

      // 4 register cycles with no report waiting, at most 6
      if (raised - accepted < 8 || raised - accepted > 12) begin
        $display("ERROR flag_latency: rvalid %0d core cycles after the address", raised - accepted);
        errors++;
      end
      if (raised - accepted > worst) worst = int'(raised - accepted);
      if ($urandom_range(0, 3) == 0) step();
    end
    foreach (histogram[delay]) $display("flag_latency: %0d core cycles (%0d register cycles): %0d reads", delay, delay / 2, histogram[delay]);
    $display("flag_latency: worst %0d core cycles", worst);
  endtask

  // run lengths of the slice's decode writes, which hold off the staging drain
  int busy_runs [int];
  int free_runs [int];

  task automatic write_pattern();
    int run;
    bit state;
    load_case("workload", 1920);
    push_case_frame(0);
    push_case_frame(1);
    push_case_frame(2);
    wait (dut.u_scheduler.decoder_state != 0);
    run = 0;
    state = 1'b0;
    repeat (3000) begin
      @(posedge clk);
      if (dut.u_lane0.u_minsum_slice.decode_write == state) begin
        run++;
      end else begin
        if (state) busy_runs[run]++; else free_runs[run]++;
        if (!state && run < 13) $display("write_pattern: free run %0d ends at edge %0d, step %0d, decoder state %0d",
                                         run, now, dut.u_scheduler.step, dut.u_scheduler.decoder_state);
        state = dut.u_lane0.u_minsum_slice.decode_write;
        run = 1;
      end
    end
    foreach (busy_runs[length]) $display("write_pattern: busy run %0d: %0d", length, busy_runs[length]);
    foreach (free_runs[length]) $display("write_pattern: free run %0d: %0d", length, free_runs[length]);
  endtask

  // a read below 0x800 taken together with a write
  task automatic read_with_write();
    longint read_edge, response_edge, raised;
    for (int order = 0; order < 3; order++) begin
      for (int delay = 0; delay < 3; delay++) begin
        to_register_edge();
        read_edge = now + 2;
        s_axil_araddr = 12'h000;
        s_axil_arvalid = 1'b1;
        s_axil_bready = 1'b0;
        s_axil_awaddr = 12'h018;
        s_axil_wdata = 0;
        s_axil_awvalid = order != 2;
        s_axil_wvalid = order != 1;
        step();
        step();
        s_axil_arvalid = 1'b0;
        if (order == 2) s_axil_awvalid = 1'b1;
        if (order == 1) s_axil_wvalid = 1'b1;
        if (order == 0) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        steps(2 + 2 * delay);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        steps(2 * delay);
        s_axil_bready = 1'b1;
        forever begin
          @(posedge clk);
          if (register_edge() && s_axil_bvalid && s_axil_bready) begin
            response_edge = now;
            break;
          end
        end
        forever begin
          @(posedge clk);
          if (register_edge() && s_axil_rvalid) begin
            raised = now - 2;
            break;
          end
        end
        #0.25;
        $display("read_with_write: order %0d delay %0d: read accepted %0d, response taken %0d, rvalid rises %0d (+%0d after the response)",
                 order, delay, read_edge, response_edge, raised, raised - response_edge);

        // answered at the register edge after the one that takes the write's response
        if (raised - response_edge != 2) begin
          $display("ERROR read_with_write: rvalid %0d edges after the write's response", raised - response_edge);
          errors++;
        end
        steps(10);
      end
    end
  endtask

  task automatic run_scenario(input string name);
    case (name)
      "reset_ready": reset_ready();
      "slverr": slverr();
      "frame_end": frame_end("workload");
      "frame_end_random": frame_end("random_load");
      "drop_lengths": drop_lengths();
      "pause": pause();
      "registers": registers();
      "failed_frames": failed_frames();
      "flag_latency": flag_latency();
      "write_pattern": write_pattern();
      "read_with_write": read_with_write();
      default: begin
        $display("ERROR no scenario %s", name);
        errors++;
      end
    endcase
  endtask
