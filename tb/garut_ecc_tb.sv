`timescale 1ns/1ps

module garut_ecc_tb;

  import garut_tb_pkg::*;

  // design ports
  logic                 clk;
  logic                 rst_n;
  logic                 reg_clk_en;
  logic                 reg_rst_n;
  logic [127:0]         s_axis_tdata;
  logic                 s_axis_tvalid;
  logic                 s_axis_tready;
  logic                 s_axis_tlast;
  logic [11:0]          s_axil_awaddr;
  logic                 s_axil_awvalid;
  logic                 s_axil_awready;
  logic [31:0]          s_axil_wdata;
  logic [3:0]           s_axil_wstrb;
  logic                 s_axil_wvalid;
  logic                 s_axil_wready;
  logic [1:0]           s_axil_bresp;
  logic                 s_axil_bvalid;
  logic                 s_axil_bready;
  logic [11:0]          s_axil_araddr;
  logic                 s_axil_arvalid;
  logic                 s_axil_arready;
  logic [31:0]          s_axil_rdata;
  logic [1:0]           s_axil_rresp;
  logic                 s_axil_rvalid;
  logic                 s_axil_rready;
  logic                 irq;
  logic [127:0]         m_axis_tdata;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready;
  logic                 m_axis_tlast;
  logic [7:0]           m_axis_tuser;
  logic [PASS_BITS-1:0] pass_in;
  logic [PASS_BITS-1:0] pass_out;
  logic                 scan_en;
  logic [7:0]           scan_in;
  logic [7:0]           scan_out;

  garut_ecc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk_en     (reg_clk_en),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit register_check_enable;

  garut_tb_axil_master master (
    .clk          (clk),
    .reg_clk_en   (reg_clk_en),
    .reg_rst_n    (reg_rst_n),
    .check_enable (register_check_enable),
    .awaddr       (s_axil_awaddr),
    .awvalid      (s_axil_awvalid),
    .awready      (s_axil_awready),
    .wdata        (s_axil_wdata),
    .wstrb        (s_axil_wstrb),
    .wvalid       (s_axil_wvalid),
    .wready       (s_axil_wready),
    .bresp        (s_axil_bresp),
    .bvalid       (s_axil_bvalid),
    .bready       (s_axil_bready),
    .araddr       (s_axil_araddr),
    .arvalid      (s_axil_arvalid),
    .arready      (s_axil_arready),
    .rdata        (s_axil_rdata),
    .rresp        (s_axil_rresp),
    .rvalid       (s_axil_rvalid),
    .rready       (s_axil_rready),
    .irq          (irq)
  );

  int pass_latency;

  garut_tb_pass_through pass_through (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out),
    .latency  (pass_latency)
  );

  // run control
  real period;
  longint unsigned watchdog_cycles;
  bit core_check_enable;
  bit known_check_enable;
  bit irq_must_be_low;
  bit check_counters;
  bit check_causes;
  bit hold_set;

  // case files
  logic [131:0] beats [MAX_BEATS];
  logic [31:0]  counts [2];
  logic [19:0]  configs [MAX_FRAMES];
  logic [135:0] rows [MAX_FRAMES * FRAME_ROWS];
  logic [31:0]  flags [MAX_FRAMES * FRAME_ROWS];
  int case_beats;
  int case_frames;
  int total_beats;
  int short_segments;
  int long_segments;
  int first_frame_of_beat [MAX_BEATS];
  int frame_first_beat [MAX_FRAMES];
  int frame_last_beat [MAX_FRAMES];

  // ingress
  int beat_limit;
  int next_beat;
  bit beat_taken;
  bit ingress_open;
  longint unsigned ingress_open_cycle;
  bit ingress_gaps;
  int ingress_stall_beat;
  longint unsigned ingress_stall_until;
  bit auto_config;
  logic [16:0] current_config;
  int config_request;
  longint unsigned config_ready_cycle;

  // frames since the last core reset
  int segment_length;
  int segment_frame;
  bit segment_discard;
  longint unsigned segment_first_edge;
  int started_frames;
  int number_case_frame [$];
  longint unsigned first_beat_edge [$];
  int egress_queue [$];
  int egress_row;
  int frames_out;
  longint unsigned tlast_edges [$];
  int egress_redecoded;
  int frame_redecoded [$];
  int ingest_paused;
  int frame_paused [$];
  longint unsigned release_edge [MAX_FRAMES];

  // egress
  bit egress_random_ready;
  bit stall_valid;
  logic [136:0] stall_beat;
  longint unsigned row_event_edge [$];
  bit row_event_corrected [$];
  bit row_event_failed [$];

  // expected counters and causes since the last core reset
  int expected_frames_done;
  int expected_frames_failed;
  int expected_frames_dropped;
  int expected_rows_corrected;
  int expected_rows_failed;
  logic [2:0] expected_causes;

  // core reset as seen at the last two edges
  bit reset_sampled;
  bit core_reset_current;
  bit core_reset_previous;

  // clock
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    drive_delay = period / 4.0;
    cycle = 0;
    fork
      forever begin
        #(period / 2.0);
        clk = 1'b1;
        cycle++;
        #(period / 2.0);
        clk = 1'b0;
      end
    join_none
  end

  // register clock phase, toggling from time zero
  initial begin
    reg_clk_en = 1'($urandom_range(0, 1));
    forever begin
      @(posedge clk);
      #(drive_delay);
      reg_clk_en = !reg_clk_en;
    end
  end

  // watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles: %0d of %0d beats taken, %0d frames out, egress row %0d",
                       watchdog_cycles, next_beat, beat_limit, frames_out, egress_row));
      end
    end
  end

  task automatic core_step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic core_steps(input int count);
    repeat (count) begin
      core_step();
    end
  endtask

  task automatic register_steps(input int count);
    repeat (count) begin
      master.step();
    end
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // case loading
  task automatic count_lines(input string path, output int lines);
    int file;
    int status;
    string line;
    lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
    end
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status > 0 && line.len() > 1) begin
        lines++;
      end
    end
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    string directory;
    int lines;
    int start;
    int frame;
    directory = {"tests/cases/", name, "/"};

    count_lines({directory, "count.hex"}, lines);
    $readmemh({directory, "count.hex"}, counts);
    case_beats = int'(counts[0]);
    case_frames = int'(counts[1]);
    if (lines < 2 || case_beats < 1 || case_beats > MAX_BEATS || case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s: count.hex gives %0d beats and %0d frames", name, case_beats, case_frames));
    end

    count_lines({directory, "beats.hex"}, lines);
    if (lines != case_beats) begin
      fail($sformatf("case %s: beats.hex has %0d lines, count.hex says %0d", name, lines, case_beats));
    end
    count_lines({directory, "config.hex"}, lines);
    if (lines != case_frames) begin
      fail($sformatf("case %s: config.hex has %0d lines for %0d frames", name, lines, case_frames));
    end
    count_lines({directory, "rows.hex"}, lines);
    if (lines != case_frames * FRAME_ROWS) begin
      fail($sformatf("case %s: rows.hex has %0d lines for %0d frames", name, lines, case_frames));
    end
    count_lines({directory, "flags.hex"}, lines);
    if (lines != case_frames * FRAME_ROWS) begin
      fail($sformatf("case %s: flags.hex has %0d lines for %0d frames", name, lines, case_frames));
    end

    $readmemh({directory, "beats.hex"}, beats, 0, case_beats - 1);
    $readmemh({directory, "config.hex"}, configs, 0, case_frames - 1);
    $readmemh({directory, "rows.hex"}, rows, 0, case_frames * FRAME_ROWS - 1);
    $readmemh({directory, "flags.hex"}, flags, 0, case_frames * FRAME_ROWS - 1);

    // good frames and framing errors, by the interface's rules
    start = 0;
    frame = 0;
    short_segments = 0;
    long_segments = 0;
    for (int b = 0; b < MAX_BEATS; b++) begin
      first_frame_of_beat[b] = -1;
    end
    for (int b = 0; b < case_beats; b++) begin
      if (beats[b][128]) begin
        if (b - start + 1 == FRAME_BEATS) begin
          if (frame >= case_frames) begin
            fail($sformatf("case %s: more whole frames in beats.hex than count.hex gives", name));
          end
          first_frame_of_beat[start] = frame;
          frame_first_beat[frame] = start;
          frame_last_beat[frame] = b;
          frame++;
        end else if (b - start + 1 < FRAME_BEATS) begin
          short_segments++;
        end else begin
          long_segments++;
        end
        start = b + 1;
      end
    end
    if (start != case_beats || frame != case_frames) begin
      fail($sformatf("case %s: beats.hex holds %0d whole frames and %0d trailing beats, count.hex says %0d frames",
                     name, frame, case_beats - start, case_frames));
    end
    total_beats = case_beats;
  endtask

  task automatic use_frames(input int frames);
    if (frames > case_frames) begin
      fail($sformatf("the run needs %0d frames, the case has %0d", frames, case_frames));
    end
    beat_limit = frame_last_beat[frames - 1] + 1;
  endtask

  task automatic append_short_segment(input int length);
    total_beats = beat_limit;
    for (int i = 0; i < length; i++) begin
      beats[total_beats] = {3'b000, i == length - 1, random_beat()};
      first_frame_of_beat[total_beats] = -1;
      total_beats++;
    end
    beat_limit = total_beats;
  endtask

  // frames derived from a case frame that decoded completely: its codeword with new error
  // patterns and a configuration, and the results that the reference gives for them
  function automatic logic [ROW_BITS-1:0] case_raw_row(input int frame, input int row);
    logic [ROW_BITS-1:0] value;
    int stream_bit;
    for (int i = 0; i < ROW_BITS; i++) begin
      stream_bit = ROW_BITS * row + i;
      value[i] = beats[frame_first_beat[frame] + stream_bit / 128][stream_bit % 128];
    end
    return value;
  endfunction

  task automatic case_codeword(input int frame, output logic [ROW_BITS-1:0] clean [FRAME_ROWS]);
    logic [135:0] expected;
    for (int row = 0; row < FRAME_ROWS; row++) begin
      expected = rows[frame * FRAME_ROWS + row];
      if (expected[128 + TUSER_FAILED] || expected[128 + TUSER_FRAME_FAILED]) begin
        fail($sformatf("case frame %0d row %0d did not decode, so the frame gives no codeword", frame, row));
      end
      clean[row] = encode_row(expected[127:0], flags[frame * FRAME_ROWS + row][7:0], check_of_syndrome);
      if (expected[130:128] == 0 && !expected[128 + TUSER_REDECODED] && clean[row] !== case_raw_row(frame, row)) begin
        fail($sformatf("the reference encoder gives %h for the clean row %0d of case frame %0d, which is %h",
                       clean[row], row, frame, case_raw_row(frame, row)));
      end
    end
  endtask

  // count distinct error positions among span positions from low
  function automatic logic [ROW_BITS-1:0] errors_within(input int count, input int low, input int span);
    logic [ROW_BITS-1:0] pattern;
    int position;
    pattern = '0;
    while ($countones(pattern) < count) begin
      position = low + random_below(span);
      pattern[position] = 1'b1;
    end
    return pattern;
  endfunction

  // a pattern of count errors with the given first-pass outcome
  function automatic logic [ROW_BITS-1:0] errors_with_outcome(input int count, input int wanted_outcome);
    logic [ROW_BITS-1:0] pattern;
    first_pass_t first;
    repeat (2000) begin
      pattern = errors_within(count, 0, ROW_BITS);
      first = first_pass(pattern);
      if (first.outcome == wanted_outcome) begin
        return pattern;
      end
    end
    fail($sformatf("no pattern of %0d errors has first-pass outcome %0d", count, wanted_outcome));
    return pattern;
  endfunction

  // 4 errors among data bits that the first pass fails, two in each of the upper two groups of
  // 8 positions of one Chien chunk, so that the re-decode joins two lists of two roots in a half
  function automatic logic [ROW_BITS-1:0] split_errors_failed();
    logic [ROW_BITS-1:0] pattern;
    int chunk;
    repeat (2000) begin
      chunk = 32 * (1 + random_below(4));
      pattern = errors_within(2, chunk + 16, 8) | errors_within(2, chunk + 24, 8);
      if (first_pass(pattern).outcome == OUTCOME_FAILED) begin
        return pattern;
      end
    end
    fail("no split pattern of 4 errors fails the first pass");
    return pattern;
  endfunction

  // reference changes that a marginal frame's delivered rows must show: partition 2's second
  // minimum of check 21 overwritten by the first at every edge, and local row 6 of partition 0
  // staged with magnitude bit 1 set. Partition 0 is the copy that the partition's sign-off
  // mutates.
  typedef enum int {CHANGE_NONE, CHANGE_SECOND_MINIMUM, CHANGE_STAGING} change_t;

  localparam int STALE_CHECK = 21;
  localparam int STALE_PARTITION = 2;
  localparam int STAGED_ROW = 6 * PARTITIONS;

  function automatic void reference_channel(input logic [ROW_BITS-1:0] raw [FRAME_ROWS], input logic [16:0] configuration,
                                            input change_t change, output int channel [COLUMNS][CIRCULANT]);
    /* verilator no_inline_task */
    first_pass_t first;
    int magnitude;
    for (int row = 0; row < FRAME_ROWS; row++) begin
      first = first_pass(raw[row]);
      magnitude = int'(configuration[3 * first.outcome +: 3]);
      if (change == CHANGE_STAGING && row == STAGED_ROW) begin
        magnitude |= 2;
      end
      for (int b = 0; b < 8; b++) begin
        channel[8 * (row % PARTITIONS) + b][row / PARTITIONS] = first.stage[b] ? -magnitude : magnitude;
      end
    end
  endfunction

  function automatic bit reference_decodes(input logic [ROW_BITS-1:0] raw [FRAME_ROWS], input logic [16:0] configuration,
                                           input int iterations);
    /* verilator no_inline_task */
    int channel [COLUMNS][CIRCULANT];
    logic [7:0] decided [FRAME_ROWS];
    reference_channel(raw, configuration, CHANGE_NONE, channel);
    return outer_decode(channel, int'(configuration[16:15]), iterations, CIRCULANT, -1, -1, decided);
  endfunction

  // expected egress beats and flag words of a frame, by the reference
  function automatic void reference_results(input logic [ROW_BITS-1:0] raw [FRAME_ROWS], input logic [16:0] configuration,
                                            input change_t change, output logic [135:0] expected_rows [FRAME_ROWS],
                                            output logic [31:0] expected_flags [FRAME_ROWS]);
    /* verilator no_inline_task */
    int channel [COLUMNS][CIRCULANT];
    logic [7:0] decided [FRAME_ROWS];
    bit decoded;
    first_pass_t first;
    roots_t again;
    logic [7:0] stage;
    int count;
    int location [4];
    bit failed;
    bit redecoded;
    logic [ROW_BITS-1:0] corrected;
    reference_channel(raw, configuration, change, channel);
    decoded = outer_decode(channel, int'(configuration[16:15]), 4, CIRCULANT,
                           change == CHANGE_SECOND_MINIMUM ? STALE_CHECK : -1, STALE_PARTITION, decided);
    for (int row = 0; row < FRAME_ROWS; row++) begin
      first = first_pass(raw[row]);
      stage = first.stage;
      count = first.count;
      location = first.location;
      failed = first.outcome == OUTCOME_FAILED;
      redecoded = 1'b0;
      if (decoded && (failed || decided[row] != first.stage)) begin
        redecoded = 1'b1;
        again = redecode(raw[row], decided[row]);
        if (again.corrected) begin
          stage = decided[row];
          count = again.count;
          location = again.location;
          failed = 1'b0;
        end else begin
          failed = 1'b1;
        end
      end
      corrected = raw[row];
      for (int k = 0; k < count; k++) begin
        corrected[location[k]] = !corrected[location[k]];
      end
      expected_rows[row] = {2'b00, !decoded, redecoded, failed, 3'(count), corrected[ROW_BITS-1:CHECK_BITS]};
      expected_flags[row] = {8'd0, 2'b00, !decoded, redecoded, failed, 3'(count), first.raw_s7, stage};
    end
  endfunction

  // the reference must give the case's own results for the frame that the codeword comes from
  task automatic check_reference(input int frame);
    logic [ROW_BITS-1:0] raw [FRAME_ROWS];
    logic [135:0] expected_rows [FRAME_ROWS];
    logic [31:0] expected_flags [FRAME_ROWS];
    for (int row = 0; row < FRAME_ROWS; row++) begin
      raw[row] = case_raw_row(frame, row);
    end
    reference_results(raw, configs[frame][16:0], CHANGE_NONE, expected_rows, expected_flags);
    for (int row = 0; row < FRAME_ROWS; row++) begin
      if (expected_rows[row] !== rows[frame * FRAME_ROWS + row] || expected_flags[row][23:0] !== flags[frame * FRAME_ROWS + row][23:0]) begin
        fail($sformatf("the reference gives row %0d of case frame %0d as tuser %h flags %h, the case as tuser %h flags %h",
                       row, frame, expected_rows[row][135:128], expected_flags[row][23:0],
                       rows[frame * FRAME_ROWS + row][135:128], flags[frame * FRAME_ROWS + row][23:0]));
      end
    end
  endtask

  task automatic append_frame(input logic [ROW_BITS-1:0] raw [FRAME_ROWS], input logic [16:0] configuration);
    logic [135:0] expected_rows [FRAME_ROWS];
    logic [31:0] expected_flags [FRAME_ROWS];
    int stream_bit;
    int redecoded;
    int kept;
    if (case_frames >= MAX_FRAMES || total_beats + FRAME_BEATS > MAX_BEATS) begin
      fail("no room for another derived frame");
    end
    reference_results(raw, configuration, CHANGE_NONE, expected_rows, expected_flags);
    redecoded = 0;
    kept = 0;
    for (int row = 0; row < FRAME_ROWS; row++) begin
      rows[case_frames * FRAME_ROWS + row] = expected_rows[row];
      flags[case_frames * FRAME_ROWS + row] = expected_flags[row];
      redecoded += int'(expected_rows[row][128 + TUSER_REDECODED]);
      kept += int'(expected_rows[row][128 + TUSER_FAILED] && expected_rows[row][130:128] != 0);
    end
    $display("derived frame %0d, configuration %h: %s, %0d rows decoded again, %0d failed with first-pass locations kept",
             case_frames, configuration, expected_rows[0][128 + TUSER_FRAME_FAILED] ? "outer decode fails" : "outer decode succeeds",
             redecoded, kept);
    configs[case_frames] = {3'b000, configuration};
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      for (int i = 0; i < 128; i++) begin
        stream_bit = 128 * beat + i;
        beats[total_beats + beat][i] = raw[stream_bit / ROW_BITS][stream_bit % ROW_BITS];
      end
      beats[total_beats + beat][131:128] = {3'b000, beat == FRAME_BEATS - 1};
      first_frame_of_beat[total_beats + beat] = beat == 0 ? case_frames : -1;
    end
    frame_first_beat[case_frames] = total_beats;
    frame_last_beat[case_frames] = total_beats + FRAME_BEATS - 1;
    total_beats += FRAME_BEATS;
    case_beats = total_beats;
    case_frames++;
  endtask

  // reference changes that alter the frame's delivered rows, one bit for each
  function automatic logic [CHANGE_STAGING:1] shown_changes(input logic [ROW_BITS-1:0] raw [FRAME_ROWS],
                                                            input logic [16:0] configuration);
    logic [135:0] expected_rows [FRAME_ROWS];
    logic [135:0] changed_rows [FRAME_ROWS];
    logic [31:0] unused_flags [FRAME_ROWS];
    logic [CHANGE_STAGING:1] shown;
    reference_results(raw, configuration, CHANGE_NONE, expected_rows, unused_flags);
    shown = '0;
    for (int change = CHANGE_SECOND_MINIMUM; change <= CHANGE_STAGING; change++) begin
      reference_results(raw, configuration, change_t'(change), changed_rows, unused_flags);
      for (int row = 0; row < FRAME_ROWS; row++) begin
        shown[change] |= changed_rows[row] != expected_rows[row];
      end
    end
    return shown;
  endfunction

  // the codeword with 0 to 3 errors a row and erased rows (4 errors that the first pass does
  // not correct). Erased rows go first to the listed rows, which take the split pattern.
  task automatic erased_frame(input logic [ROW_BITS-1:0] clean [FRAME_ROWS], input int erased, input int chosen [$],
                              output logic [ROW_BITS-1:0] raw [FRAME_ROWS]);
    int erased_rows [$];
    int row;
    for (int r = 0; r < FRAME_ROWS; r++) begin
      raw[r] = clean[r] ^ errors_within(random_below(4), 0, ROW_BITS);
    end
    erased_rows = chosen;
    while (erased_rows.size() < erased) begin
      row = random_below(FRAME_ROWS);
      if (!(row inside {erased_rows})) begin
        erased_rows.push_back(row);
      end
    end
    foreach (erased_rows[e]) begin
      raw[erased_rows[e]] = clean[erased_rows[e]] ^ (e < chosen.size() ? split_errors_failed() : errors_with_outcome(4, OUTCOME_FAILED));
    end
  endtask

  // a frame that fails in 4 iterations and would decode in 5
  task automatic failing_frame(input logic [ROW_BITS-1:0] clean [FRAME_ROWS], input logic [16:0] configuration,
                               output logic [ROW_BITS-1:0] raw [FRAME_ROWS]);
    int none [$];
    for (int erased = 8; erased < 64; erased++) begin
      repeat (6) begin
        erased_frame(clean, erased, none, raw);
        if (!reference_decodes(raw, configuration, 4) && reference_decodes(raw, configuration, 5)) begin
          $display("derived frame with %0d erased rows: fails in 4 iterations, decodes in 5", erased);
          return;
        end
      end
    end
    fail("no frame found that fails in 4 iterations and decodes in 5");
  endtask

  localparam int MARGINAL_CANDIDATES = 400;

  // a frame that decodes in exactly 4 iterations and shows every reference change. A candidate
  // has one erased row more than the last if that decoded in 3, one fewer if it failed in 4.
  task automatic marginal_frame(input logic [ROW_BITS-1:0] clean [FRAME_ROWS], input logic [16:0] configuration,
                                input int chosen [$], output logic [ROW_BITS-1:0] raw [FRAME_ROWS]);
    int erased;
    int exact;
    int shown_count [CHANGE_STAGING:1];
    logic [CHANGE_STAGING:1] shown;
    erased = chosen.size();
    exact = 0;
    shown_count = '{0, 0};
    for (int candidate = 0; candidate < MARGINAL_CANDIDATES; candidate++) begin
      erased_frame(clean, erased, chosen, raw);
      if (reference_decodes(raw, configuration, 3)) begin
        erased++;
      end else if (!reference_decodes(raw, configuration, 4)) begin
        erased = erased > chosen.size() ? erased - 1 : erased;
      end else begin
        shown = shown_changes(raw, configuration);
        if (shown == '1) begin
          $display("derived frame with %0d erased rows: decodes in 4 iterations, fails in 3, shows both reference changes, candidate %0d",
                   erased, candidate + 1);
          return;
        end
        exact++;
        for (int change = CHANGE_SECOND_MINIMUM; change <= CHANGE_STAGING; change++) begin
          shown_count[change] += int'(shown[change]);
        end
      end
    end
    fail($sformatf("no marginal frame shows both reference changes: of %0d that decode in 4, %0d show the second minimum, %0d the staging",
                   exact, shown_count[CHANGE_SECOND_MINIMUM], shown_count[CHANGE_STAGING]));
  endtask

  // rows of every first-pass and re-decode kind on the codeword: errors within one group of
  // 8 positions of a Chien chunk, 4 errors that the first pass fails or corrects to 3 wrong
  // locations, 4 errors within one chunk, and 5 errors that the re-decode cannot correct, after
  // a first pass that fails or corrects 3 wrong locations. With most_light = 2 the rows of
  // 3 errors are the 5-error rows alone, so a configuration with magnitude 0 for outcome 3
  // erases them and the frame can hold more of them.
  task automatic row_code_frame(input logic [ROW_BITS-1:0] clean [FRAME_ROWS], input logic [16:0] configuration,
                                input int most_light, input int kept_rows, output logic [ROW_BITS-1:0] raw [FRAME_ROWS]);
    localparam int HEAVY = 7;
    localparam int HEAVY_ERRORS [HEAVY] = '{4, 4, 4, 4, 4, 0, 5};
    localparam int HEAVY_OUTCOME [HEAVY] = '{4, 4, 4, 4, 3, 0, 4};
    logic [ROW_BITS-1:0] pattern;
    int heavy [$];
    int row;
    repeat (20) begin
      for (int r = 0; r < FRAME_ROWS; r++) begin
        raw[r] = clean[r] ^ errors_within(1 + random_below(most_light), 32 * ((r / 4) % 5) + 8 * ((r / 20) % 4), 8);
      end
      heavy.delete();
      while (heavy.size() < HEAVY + kept_rows) begin
        row = random_below(FRAME_ROWS);
        if (!(row inside {heavy})) begin
          heavy.push_back(row);
        end
      end
      for (int h = 0; h < HEAVY + kept_rows; h++) begin
        if (h < HEAVY && HEAVY_ERRORS[h] == 0) begin
          raw[heavy[h]] = clean[heavy[h]] ^ errors_within(4, 32 * random_below(5), 32);
        end else if (h < HEAVY) begin
          raw[heavy[h]] = clean[heavy[h]] ^ errors_with_outcome(HEAVY_ERRORS[h], HEAVY_OUTCOME[h]);
        end else begin
          // a kept second location must stay among the data bits with any one bit changed
          do begin
            pattern = errors_with_outcome(5, 3);
          end while (first_pass(pattern).location[1] < 64);
          raw[heavy[h]] = clean[heavy[h]] ^ pattern;
        end
      end
      if (reference_decodes(raw, configuration, 4)) begin
        return;
      end
    end
    fail("no decodable frame of row-code patterns found");
  endtask

  // derived frames are built in one process of their own, so that the simulator builds this
  // code once: two frames of row-code patterns (the second with ten rows that keep the first
  // pass's wrong locations), two frames that decode in exactly four iterations (under the
  // reset configuration and under offset 2 with failed rows at magnitude 1), or one that fails
  // in four and would decode in five. The marginal frames erase local row 6 of every
  // partition, whose channel value passes the first staging register, and one row for each of
  // layers 1 to 3 whose bit 0 is then the only erased edge of check 21 in partition 2, so
  // that partition's second minimum reaches that bit. Other erased rows can undo this, and
  // the search then rejects the frame.
  typedef enum int {DERIVE_NONE, DERIVE_ROW_CODE, DERIVE_MARGINAL, DERIVE_FAILING} derive_t;

  derive_t derive_kind;

  initial begin
    logic [ROW_BITS-1:0] clean [FRAME_ROWS];
    logic [ROW_BITS-1:0] raw [FRAME_ROWS];
    logic [16:0] configuration;
    int chosen [$];
    int frames;
    chosen = '{24, 25, 26, 27, 150, 214, 22};
    derive_kind = DERIVE_NONE;
    forever begin
      wait (derive_kind != DERIVE_NONE);
      seed_sequence(32'd1000 + 32'(derive_kind));
      check_reference(1);
      case_codeword(1, clean);
      frames = derive_kind == DERIVE_FAILING ? 1 : 2;
      for (int f = 0; f < frames; f++) begin
        case (derive_kind)
          DERIVE_ROW_CODE: configuration = f == 0 ? {2'd1, 15'o02567} : {2'd0, 15'o00457};
          DERIVE_MARGINAL: configuration = f == 0 ? {OFFSET_RESET[1:0], RELIABILITY_RESET[14:0]} : {2'd2, 15'o13567};
          default: configuration = {OFFSET_RESET[1:0], RELIABILITY_RESET[14:0]};
        endcase
        if (derive_kind == DERIVE_ROW_CODE) begin
          row_code_frame(clean, configuration, f == 0 ? 3 : 2, f == 0 ? 2 : 10, raw);
        end else if (derive_kind == DERIVE_MARGINAL) begin
          marginal_frame(clean, configuration, chosen, raw);
        end else begin
          failing_frame(clean, configuration, raw);
        end
        append_frame(raw, configuration);
      end
      derive_kind = DERIVE_NONE;
    end
  end

  task automatic derive_frames(input derive_t kind);
    derive_kind = kind;
    wait (derive_kind == DERIVE_NONE);
  endtask

  // ingress driver
  function automatic bit may_offer(input int beat);
    int frame;
    if (beat >= beat_limit || !ingress_open || cycle < ingress_open_cycle) begin
      return 1'b0;
    end
    if (ingress_gaps && $urandom_range(0, 3) == 0) begin
      return 1'b0;
    end
    if (beat == ingress_stall_beat && cycle < ingress_stall_until) begin
      return 1'b0;
    end
    frame = first_frame_of_beat[beat];
    if (frame >= 0) begin
      if (current_config != configs[frame][16:0] || config_request >= 0 || cycle < config_ready_cycle) begin
        if (auto_config && config_request < 0 && current_config != configs[frame][16:0]) begin
          config_request = frame;
        end
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    forever begin
      core_step();
      if (beat_taken) begin
        next_beat++;
        s_axis_tvalid = 1'b0;
        beat_taken = 1'b0;
      end
      if (!s_axis_tvalid) begin
        if (may_offer(next_beat)) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = beats[next_beat][127:0];
          s_axis_tlast = beats[next_beat][128];
        end else begin
          s_axis_tdata = random_beat();
          s_axis_tlast = 1'($urandom_range(0, 1));
        end
      end
    end
  end

  // configuration for the next frame, written before its first beat
  task automatic write_config(input logic [16:0] value);
    if (value[14:0] != current_config[14:0]) begin
      master.write(ADDRESS_CFG_RELIABILITY, {17'd0, value[14:0]});
    end
    if (value[16:15] != current_config[16:15]) begin
      master.write(ADDRESS_CFG_OFFSET, {30'd0, value[16:15]});
    end
    current_config = value;
    config_ready_cycle = cycle + 4;
  endtask

  initial begin
    @(posedge clk);
    forever begin
      wait (config_request >= 0);
      write_config(configs[config_request][16:0]);
      config_request = -1;
    end
  end

  // egress ready
  initial begin
    m_axis_tready = 1'b1;
    forever begin
      core_step();
      m_axis_tready = egress_random_ready ? 1'($urandom_range(0, 9) < 6) : 1'b1;
    end
  end

  // scoreboard
  task automatic clear_core_state();
    segment_length = 0;
    segment_frame = -1;
    segment_discard = 1'b0;
    started_frames = 0;
    number_case_frame.delete();
    first_beat_edge.delete();
    egress_queue.delete();
    egress_row = 0;
    egress_redecoded = 0;
    ingest_paused = 0;
    frames_out = 0;
    stall_valid = 1'b0;
    expected_frames_done = 0;
    expected_frames_failed = 0;
    expected_frames_dropped = 0;
    expected_rows_corrected = 0;
    expected_rows_failed = 0;
    expected_causes = '0;
  endtask

  task automatic frame_dropped();
    expected_frames_dropped++;
    expected_causes[CAUSE_DROPPED] = 1'b1;
  endtask

  task automatic accept_beat(input int beat);
    bit last;
    if (beat >= total_beats) begin
      fail($sformatf("ingress took beat %0d, beyond the %0d beats of the case", beat, total_beats));
    end
    last = beats[beat][128];
    segment_length++;
    if (segment_length == 1) begin
      segment_frame = first_frame_of_beat[beat];
      segment_first_edge = cycle + 1;
    end
    if (!segment_discard && segment_length == FRAME_BEATS && !last) begin
      frame_dropped();
      segment_discard = 1'b1;
    end
    if (last) begin
      if (!segment_discard) begin
        if (segment_length == FRAME_BEATS) begin
          if (segment_frame < 0) begin
            fail("a whole frame went in that the case does not expect");
          end
          number_case_frame.push_back(segment_frame);
          first_beat_edge.push_back(segment_first_edge);
          frame_paused.push_back(ingest_paused);
          egress_queue.push_back(started_frames);
          started_frames++;
        end else begin
          frame_dropped();
        end
      end
      segment_length = 0;
      segment_frame = -1;
      segment_discard = 1'b0;
      ingest_paused = 0;
    end
  endtask

  task automatic accept_row();
    int number;
    int frame;
    logic [135:0] expected;
    bit corrected;
    bit failed;
    if (egress_queue.size() == 0) begin
      fail("egress beat with no frame in flight");
    end
    number = egress_queue[0];
    frame = number_case_frame[number];
    expected = rows[frame * FRAME_ROWS + egress_row];
    if (m_axis_tdata !== expected[127:0] || m_axis_tuser !== expected[135:128] || m_axis_tlast !== (egress_row == FRAME_ROWS - 1)) begin
      fail($sformatf("egress frame %0d (case frame %0d) row %0d: tuser %h tdata %h tlast %b, expected tuser %h tdata %h tlast %b",
                     number, frame, egress_row, m_axis_tuser, m_axis_tdata, m_axis_tlast,
                     expected[135:128], expected[127:0], egress_row == FRAME_ROWS - 1));
    end
    corrected = expected[130:128] != 0 && !expected[128 + TUSER_FAILED];
    failed = expected[128 + TUSER_FAILED];
    expected_rows_corrected += int'(corrected);
    expected_rows_failed += int'(failed);
    row_event_edge.push_back(cycle + 1);
    row_event_corrected.push_back(corrected);
    row_event_failed.push_back(failed);
    egress_redecoded += int'(m_axis_tuser[TUSER_REDECODED]);
    egress_row++;
    if (egress_row == FRAME_ROWS) begin
      void'(egress_queue.pop_front());
      egress_row = 0;
      frames_out++;
      tlast_edges.push_back(cycle + 1);
      frame_redecoded.push_back(egress_redecoded);
      egress_redecoded = 0;
      expected_frames_done++;
      expected_causes[CAUSE_DONE] = 1'b1;
      if (expected[128 + TUSER_FRAME_FAILED]) begin
        expected_frames_failed++;
        expected_causes[CAUSE_FAILED] = 1'b1;
      end
    end
  endtask

  always @(negedge clk) begin
    core_reset_previous = core_reset_current;
    core_reset_current = reset_sampled;
    if (core_reset_current) begin
      clear_core_state();
    end

    if (core_check_enable) begin
      if ((core_reset_current || core_reset_previous) && s_axis_tready) begin
        fail("s_axis_tready is high in a cycle in which the core is in reset");
      end
      if (core_reset_current && m_axis_tvalid) begin
        fail("m_axis_tvalid is high in the cycle after an edge at which rst_n is low");
      end
      if (stall_valid && !core_reset_current && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== stall_beat)) begin
        fail("m_axis changed while m_axis_tready was low");
      end

      if (s_axis_tvalid && !s_axis_tready && !core_reset_current && !core_reset_previous &&
          segment_length % 5 != 0 && !segment_discard) begin
        fail($sformatf("ingest paused after beat %0d of a frame, inside a 5-beat group", segment_length));
      end

      if (s_axis_tvalid && !s_axis_tready && !core_reset_current && !core_reset_previous) begin
        ingest_paused++;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        beat_taken = 1'b1;
        accept_beat(next_beat);
      end

      if (m_axis_tvalid && m_axis_tready) begin
        accept_row();
      end
    end

    stall_valid = m_axis_tvalid && !m_axis_tready;
    stall_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    reset_sampled = !rst_n;
  end

  // no unknown control output once reset has acted, in any cycle. Read data may be unknown,
  // as in a flag word of a row that no frame has written, and every read that matters is compared.
  always @(negedge clk) begin
    if (known_check_enable) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready, s_axil_wready,
                      s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq})) begin
        fail($sformatf("a control output is unknown after reset: tready %b tvalid %b tlast %b tuser %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready, s_axil_wready,
                       s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq));
      end
      if (m_axis_tvalid && $isunknown(m_axis_tdata)) begin
        fail("m_axis_tdata is unknown while m_axis_tvalid is high");
      end
    end
    if (irq_must_be_low && irq) begin
      fail("irq is high with every cause disabled");
    end
  end

  // resets
  task automatic start_run(input int frames);
    register_check_enable = 1'b0;
    known_check_enable = 1'b0;
    irq_must_be_low = 1'b0;
    check_counters = 1'b1;
    check_causes = 1'b1;
    hold_set = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    if (frames > 0) begin
      use_frames(frames);
    end
    repeat (2) @(posedge clk);
    core_check_enable = 1'b1;
    register_check_enable = 1'b1;
    core_steps(10);
    known_check_enable = 1'b1;

    // both released at one register edge
    master.step();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int length);
    core_step();
    rst_n = 1'b0;
    core_steps(length);
    rst_n = 1'b1;
  endtask

  // register access
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    master.expect_value(address, expected, name);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    master.read_okay(address, data);
  endtask

  task automatic expect_register_reset_values();
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL");
    expect_register(ADDRESS_CFG_RELIABILITY, RELIABILITY_RESET, "CFG_RELIABILITY");
    expect_register(ADDRESS_CFG_OFFSET, OFFSET_RESET, "CFG_OFFSET");
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
  endtask

  task automatic read_capability(output int lanes);
    logic [31:0] value;
    read_register(ADDRESS_CAPABILITY, value);
    lanes = int'(value[7:0]);
    if (!(lanes == 16 || lanes == 32 || lanes == 64) || value[15:8] != 8'd4 || value[23:16] != 8'd4 || value[31:24] != 8'd0) begin
      fail($sformatf("CAPABILITY reads %h", value));
    end
  endtask

  // an access whose address valid rises in the first register cycle after the register reset ends
  task automatic read_after_register_reset(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit dropped;
    master.access(1'b0, '0, '0, '0, 0, 0, 1'b1, address, 1, write_response, read_response, data, dropped);
    if (dropped || read_response !== OKAY || data !== expected) begin
      fail($sformatf("%s read in the first register cycle after reset: %h response %0d dropped %0d, expected %h",
                     name, data, read_response, dropped, expected));
    end
  endtask

  // a register reset pulse, driven at register edges, from a caller that holds the master
  task automatic register_reset_pulse(input int length);
    reg_rst_n = 1'b0;
    register_steps(length);
    reg_rst_n = 1'b1;
    current_config = {OFFSET_RESET[1:0], RELIABILITY_RESET[14:0]};
    hold_set = 1'b0;
  endtask

  // waits
  task automatic wait_beats(input int beat);
    while (next_beat < beat) begin
      core_step();
    end
  endtask

  task automatic wait_egress(input int number, input int row);
    while (!(frames_out > number || (egress_queue.size() > 0 && egress_queue[0] == number && egress_row >= row))) begin
      core_step();
    end
  endtask

  task automatic wait_last_frame(input int number);
    logic [31:0] value;
    do begin
      read_register(ADDRESS_LAST_FRAME, value);
      if (value[31:17] != 0 || (value[16] && int'(value[15:0]) >= started_frames)) begin
        fail($sformatf("LAST_FRAME reads %h with %0d frames taken in", value, started_frames));
      end
    end while (!(value[16] && int'(value[15:0]) >= number));
  endtask

  // end of a run: every beat in, every frame out, then the registers
  task automatic finish_run();
    logic [31:0] value;
    while (next_beat < beat_limit || s_axis_tvalid || segment_length != 0 || egress_queue.size() != 0) begin
      core_step();
    end
    core_steps(40);
    if (check_counters) begin
      expect_register(ADDRESS_FRAMES_DONE, expected_frames_done, "FRAMES_DONE");
      expect_register(ADDRESS_FRAMES_FAILED, expected_frames_failed, "FRAMES_FAILED");
      expect_register(ADDRESS_FRAMES_DROPPED, expected_frames_dropped, "FRAMES_DROPPED");
      expect_register(ADDRESS_ROWS_CORRECTED, expected_rows_corrected, "ROWS_CORRECTED");
      expect_register(ADDRESS_ROWS_FAILED, expected_rows_failed, "ROWS_FAILED");
    end
    if (check_causes) begin
      expect_register(ADDRESS_IRQ_STATUS, {29'd0, expected_causes}, "IRQ_STATUS");
    end
    expect_register(ADDRESS_LAST_FRAME, started_frames > 0 ? 32'h1_0000 | 32'(started_frames - 1) : 32'd0, "LAST_FRAME");
    read_register(ADDRESS_STATUS, value);
    if (value[31:2] != 0 || value[1] || (value[0] && !hold_set)) begin
      fail($sformatf("STATUS reads %h with no frame in flight", value));
    end
  endtask

  // row flags of one frame through AXI4-Lite. A sample reads one group of four rows in four,
  // so that every partition is read, and every row that was decoded again.
  task automatic check_flag_rows(input int number, input bit sample);
    logic [31:0] word;
    logic [31:0] expected;
    int frame;
    frame = number_case_frame[number];
    for (int row = 0; row < FRAME_ROWS; row++) begin
      if (sample && ((row >> 2) + number) % 4 != 0 && !rows[frame * FRAME_ROWS + row][128 + TUSER_REDECODED]) begin
        continue;
      end
      read_register(flag_address(number % 2, row), word);
      expected = {8'(number), flags[frame * FRAME_ROWS + row][23:0]};
      if (word !== expected) begin
        fail($sformatf("row flags of frame %0d (case frame %0d) row %0d: %h, expected %h",
                       number, frame, row, word, expected));
      end
    end
  endtask

  // flags read as software does with CTRL.hold set: wait for the frame, read, release
  task automatic flag_software(input int frames);
    logic [31:0] value;
    for (int number = 0; number < frames; number++) begin
      wait_last_frame(number);

      // the frame after next waits at its first beat, with the buffer free
      if (number + 2 < frames) begin
        while (frames_out <= number || next_beat < frame_first_beat[number + 2]) begin
          core_step();
        end
        core_steps(16);
        read_register(ADDRESS_STATUS, value);
        if (!value[0] || next_beat != frame_first_beat[number + 2] || segment_length != 0) begin
          fail($sformatf("ingest of frame %0d is not held before the flags of frame %0d are released (STATUS %h)",
                         number + 2, number, value));
        end
        master.write(ADDRESS_FLAG_RELEASE, 32'hFFFF_FFFC);
        core_steps(16);
        if (next_beat != frame_first_beat[number + 2]) begin
          fail($sformatf("a FLAG_RELEASE write without bank bits released the flags of frame %0d", number));
        end
      end
      check_flag_rows(number, number > 0);
      master.write(ADDRESS_FLAG_RELEASE, 32'(1 << (number % 2)));
      release_edge[number] = master.last_w_edge;
    end
  endtask

  task automatic check_hold_order(input int frames);
    for (int number = 2; number < frames; number++) begin
      if (first_beat_edge[number] <= release_edge[number - 2]) begin
        fail($sformatf("frame %0d began ingest at edge %0d, before frame %0d was released at edge %0d",
                       number, first_beat_edge[number], number - 2, release_edge[number - 2]));
      end
    end
  endtask

  // runs

  // frames back to back. Only the workload prints figures, the steady-state frame period
  // (the longest from the third interval on) and the fewest rows that egress marks as decoded
  // again in any frame.
  task automatic run_load(input string name, input bit figures);
    int lanes;
    int fewest;
    longint unsigned interval;
    longint unsigned longest;
    logic [31:0] value;
    load_case(name);
    start_run(case_frames);
    irq_must_be_low = 1'b1;
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    read_capability(lanes);
    write_config(configs[0][16:0]);
    expect_register(ADDRESS_CFG_RELIABILITY, {17'd0, current_config[14:0]}, "CFG_RELIABILITY");
    expect_register(ADDRESS_CFG_OFFSET, {30'd0, current_config[16:15]}, "CFG_OFFSET");
    ingress_open = 1'b1;
    wait_beats(frame_first_beat[1] + 10);
    read_register(ADDRESS_STATUS, value);
    if (value != 32'd2) begin
      fail($sformatf("STATUS reads %h while frames are in flight, expected 2", value));
    end
    finish_run();
    if (case_frames < 4) begin
      fail($sformatf("the %s case needs at least four frames for a steady-state figure", name));
    end
    if (frame_redecoded.size() != case_frames) begin
      fail($sformatf("%0d frames left egress, the case has %0d", frame_redecoded.size(), case_frames));
    end
    longest = 0;
    fewest = FRAME_ROWS;
    for (int i = 0; i < case_frames; i++) begin
      if (i == 0) begin
        $display("frame 0: ingest held %0d cycles, %0d rows decoded again", frame_paused[i], frame_redecoded[i]);
      end else begin
        interval = tlast_edges[i] - tlast_edges[i - 1];
        $display("frame %0d: ingest held %0d cycles, %0d rows decoded again, last beat %0d cycles after that of frame %0d",
                 i, frame_paused[i], frame_redecoded[i], interval, i - 1);
        if (i >= 3 && interval > longest) begin
          longest = interval;
        end
      end
      if (frame_redecoded[i] < fewest) begin
        fewest = frame_redecoded[i];
      end
    end
    if (pass_latency < 0) begin
      fail("no pass-through latency was measured");
    end
    if (figures) begin
      $display("FIGURE frame_cycles %0d", longest);
      $display("FIGURE redecoded_rows %0d", fewest);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE pass_cycles %0d", pass_latency);
    end else begin
      $display("frame period %0d cycles, at least %0d rows decoded again a frame", longest, fewest);
    end
  endtask

  bit background_stop;
  logic [31:0] background_enable;

  task automatic background_traffic(input logic [31:0] capability);
    logic [31:0] value;
    while (!background_stop) begin
      case ($urandom_range(0, 2))
        0: expect_register(ADDRESS_ID, ID_VALUE, "ID");
        1: begin
          background_enable = 32'($urandom_range(0, 7));
          master.write(ADDRESS_IRQ_ENABLE, background_enable);
          expect_register(ADDRESS_IRQ_ENABLE, background_enable, "IRQ_ENABLE");
        end
        default: expect_register(ADDRESS_CAPABILITY, capability, "CAPABILITY");
      endcase
      register_steps($urandom_range(0, 3));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] capability;
    logic [31:0] data;
    logic [1:0] response;
    longint unsigned released;
    load_case("random_load");
    if (case_frames < 6) begin
      fail("the core reset run needs six frames of the random load");
    end
    start_run(2);
    read_register(ADDRESS_CAPABILITY, capability);
    background_stop = 1'b0;
    background_enable = '0;
    fork
      background_traffic(capability);
    join_none
    ingress_open = 1'b1;

    // rst_n in mid-egress, then a beat offered in the first cycle after the reset ends
    wait_egress(0, 100);
    write_config(configs[2][16:0]);
    use_frames(4);
    ingress_open = 1'b0;
    $display("rst_n falls at egress row %0d of frame 0", egress_row);
    core_reset_pulse(6);
    released = cycle;
    ingress_open_cycle = released + 2;
    ingress_open = 1'b1;
    core_steps(2);
    #(drive_delay);
    if (!s_axis_tvalid || next_beat != frame_first_beat[2] || s_axis_tdata !== beats[next_beat][127:0]) begin
      fail("the first beat of the next frame is not offered in the first cycle after the core reset");
    end
    core_steps(10);
    expect_register(ADDRESS_FRAMES_DONE, 32'd0, "FRAMES_DONE after the core reset");
    expect_register(ADDRESS_LAST_FRAME, 32'd0, "LAST_FRAME after the core reset");

    // rst_n in mid-ingest, with a flag read pending across it and one arriving in it
    wait_beats(frame_first_beat[3] + 150);
    use_frames(6);
    fork
      begin
        master.read(flag_address(0, 5), data, response);
        if (response !== SLVERR || data !== 32'd0) begin
          fail($sformatf("flag read pending across the core reset answered %0d with %h, expected SLVERR and 0", response, data));
        end
      end
      begin
        do begin
          master.sample_point();
        end while (!(s_axil_arvalid && s_axil_arready && s_axil_araddr == flag_address(0, 5)));
        @(posedge clk);
        #(drive_delay);
        rst_n = 1'b0;
        $display("rst_n falls at beat %0d of frame 3, a flag read accepted at the last register edge", next_beat - frame_first_beat[3]);
      end
    join
    master.read(flag_address(1, 7), data, response);
    if (response !== SLVERR || data !== 32'd0) begin
      fail($sformatf("flag read in core reset answered %0d with %h, expected SLVERR and 0", response, data));
    end
    core_step();
    rst_n = 1'b1;

    // the rest of the frame is dropped and the next frames decode
    core_steps(10);
    expect_register(ADDRESS_CFG_RELIABILITY, {17'd0, current_config[14:0]}, "CFG_RELIABILITY after the core reset");
    expect_register(ADDRESS_CFG_OFFSET, {30'd0, current_config[16:15]}, "CFG_OFFSET after the core reset");
    wait_last_frame(0);
    check_flag_rows(0, 1'b1);
    background_stop = 1'b1;
    finish_run();
    if (started_frames != 2 || expected_frames_dropped != 1) begin
      fail($sformatf("after the core resets %0d frames decoded and %0d dropped, expected 2 and 1",
                     started_frames, expected_frames_dropped));
    end
  endtask

  task automatic run_reg_reset();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit dropped;
    logic [16:0] other_config;
    load_case("random_load");
    start_run(2);
    ingress_open = 1'b1;
    master.write(ADDRESS_IRQ_ENABLE, 32'd7);

    // registers away from their reset values while frames are in flight
    wait_egress(0, 32);
    other_config = {2'(OFFSET_RESET + 1), ~RELIABILITY_RESET[14:0]};
    write_config(other_config);
    master.write(ADDRESS_CTRL, 32'd1);
    hold_set = 1'b1;

    // a write waiting for its data when reg_rst_n falls
    master.lock();
    fork
      begin
        master.access(1'b1, ADDRESS_IRQ_ENABLE, 32'd0, 4'hF, 0, 1000, 1'b0, '0, 0,
                      write_response, read_response, data, dropped);
      end
      begin
        register_steps(4);
        $display("reg_rst_n falls at egress row %0d of frame 0, a write waiting for its data", egress_row);
        register_reset_pulse(3);
      end
    join
    if (!dropped) begin
      fail("a write pending at the register reset was answered");
    end
    read_after_register_reset(ADDRESS_CFG_RELIABILITY, RELIABILITY_RESET, "CFG_RELIABILITY");
    master.unlock();
    irq_must_be_low = 1'b1;
    expect_register_reset_values();
    expect_register(ADDRESS_ID, ID_VALUE, "ID");

    // a flag read the core is serving when reg_rst_n falls
    wait_last_frame(0);
    master.lock();
    fork
      begin
        master.access(1'b0, '0, '0, '0, 0, 0, 1'b1, flag_address(0, 3), 0,
                      write_response, read_response, data, dropped);
      end
      begin
        do begin
          master.sample_point();
        end while (!(s_axil_arvalid && s_axil_arready));
        master.step();
        $display("reg_rst_n falls with a flag read in service, frame %0d in egress at row %0d", frames_out, egress_row);
        register_reset_pulse(2);
      end
    join
    if (!dropped) begin
      fail("a flag read in service at the register reset was answered");
    end
    read_after_register_reset(ADDRESS_ID, ID_VALUE, "ID");
    master.unlock();
    expect_register_reset_values();
    read_register(ADDRESS_IRQ_STATUS, data);
    if (!data[CAUSE_DONE]) begin
      fail($sformatf("IRQ_STATUS reads %h after the register reset, the core's DONE cause was lost", data));
    end

    // later frames take the configuration written after the reset
    use_frames(4);
    finish_run();
  endtask

  task automatic run_both_resets();
    load_case("random_load");
    start_run(1);
    master.lock();
    read_after_register_reset(ADDRESS_ID, ID_VALUE, "ID");
    master.unlock();
    irq_must_be_low = 1'b1;
    ingress_open = 1'b1;

    // reg_rst_n pulsed while rst_n is low, the register clock running throughout
    wait_beats(100);
    core_step();
    rst_n = 1'b0;
    ingress_open = 1'b0;
    $display("rst_n falls at beat %0d of frame 0, reg_rst_n to follow while it is low", next_beat);
    register_steps(2);
    expect_register(ADDRESS_ID, ID_VALUE, "ID in core reset");
    master.write(ADDRESS_IRQ_ENABLE, 32'd0);
    master.write(ADDRESS_CFG_OFFSET, 32'd3);
    expect_register(ADDRESS_CFG_OFFSET, 32'd3, "CFG_OFFSET in core reset");
    master.lock();
    master.step();
    register_reset_pulse(3);
    read_after_register_reset(ADDRESS_CFG_OFFSET, OFFSET_RESET, "CFG_OFFSET");
    master.unlock();
    expect_register_reset_values();
    core_step();
    rst_n = 1'b1;
    core_steps(20);

    // both asserted and released together
    master.lock();
    master.step();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    register_steps(6);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    current_config = {OFFSET_RESET[1:0], RELIABILITY_RESET[14:0]};
    read_after_register_reset(ADDRESS_ID, ID_VALUE, "ID");
    master.unlock();
    expect_register_reset_values();
    expect_register(ADDRESS_FRAMES_DROPPED, 32'd0, "FRAMES_DROPPED after both resets");
    ingress_open = 1'b1;
    use_frames(3);
    finish_run();

    // a scan shift after the frames, then both resets again
    scan_shift();
  endtask

  task automatic run_backpressure();
    load_case("random_load");
    start_run(3);
    irq_must_be_low = 1'b1;
    egress_random_ready = 1'b1;
    ingress_gaps = 1'b1;
    master.random_ready = 1'b1;
    ingress_open = 1'b1;

    // the source stops inside a 5-beat group of frame 1 until frame 0's check passes are over,
    // so the re-decode waits for the group to complete
    ingress_stall_beat = frame_first_beat[1] + 7;
    ingress_stall_until = 2400;
    finish_run();
  endtask

  int interrupts;
  bit interrupt_stop;

  task automatic interrupt_service();
    logic [31:0] value;
    int waited;
    while (!interrupt_stop) begin
      master.sample_point();
      if (irq) begin
        interrupts++;
        read_register(ADDRESS_IRQ_STATUS, value);
        if (!value[CAUSE_DONE]) begin
          fail($sformatf("IRQ_STATUS reads %h at interrupt %0d, expected DONE", value, interrupts));
        end
        expect_register(ADDRESS_LAST_FRAME, 32'h1_0000 | 32'(interrupts - 1), "LAST_FRAME at the interrupt");
        master.write(ADDRESS_IRQ_STATUS, 32'd1);
        waited = 0;
        do begin
          master.sample_point();
          waited++;
          if (waited > 8) begin
            fail("irq stays high after its cause was cleared");
          end
        end while (irq);
      end
    end
  endtask

  task automatic expect_write_ignored(input logic [11:0] address, input string name);
    logic [31:0] original;
    read_register(address, original);
    master.write(address, 32'hFFFF_FFFF);
    expect_register(address, original, name);
  endtask

  task automatic strobe_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit dropped;
    master.lock();
    master.access(1'b1, address, data, strobe, 0, 0, 1'b0, '0, 0, write_response, read_response, read_data, dropped);
    master.unlock();
    if (dropped || write_response !== OKAY) begin
      fail($sformatf("write to %h with strobes %b answered %0d", address, strobe, write_response));
    end
  endtask

  task automatic ordered_write(input logic [11:0] address, input logic [31:0] data, input int aw_delay, input int w_delay);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit dropped;
    master.lock();
    master.access(1'b1, address, data, 4'hF, aw_delay, w_delay, 1'b0, '0, 0, write_response, read_response, read_data, dropped);
    master.unlock();
    if (dropped || write_response !== OKAY) begin
      fail($sformatf("write to %h with AW after %0d and W after %0d cycles answered %0d", address, aw_delay, w_delay, write_response));
    end
    expect_register(address, data, "register after a write with separate AW and W");
  endtask

  task automatic write_with_read(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit dropped;
    master.lock();
    master.access(1'b1, address, data, 4'hF, 0, 0, 1'b1, address, 0, write_response, read_response, read_data, dropped);
    master.unlock();
    if (dropped || write_response !== OKAY || read_response !== OKAY || read_data !== data) begin
      fail($sformatf("write of %h to %h with a read pending together: read %h, responses %0d and %0d",
                     data, address, read_data, write_response, read_response));
    end
  endtask

  task automatic run_axil();
    logic [31:0] value;
    logic [1:0] response;
    int lanes;
    int clear_row_events;
    longint unsigned clear_first_edge;
    longint unsigned clear_last_edge;
    int low;
    int high;
    int remaining;
    int frames;
    load_case("random_load");
    frames = 3;
    start_run(frames);
    irq_must_be_low = 1'b1;

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    read_capability(lanes);
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS");
    expect_register(ADDRESS_CFG_RELIABILITY, RELIABILITY_RESET, "CFG_RELIABILITY");
    expect_register(ADDRESS_CFG_OFFSET, OFFSET_RESET, "CFG_OFFSET");
    expect_register(ADDRESS_LAST_FRAME, 32'd0, "LAST_FRAME");
    expect_register(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_register(ADDRESS_FRAMES_DONE, 32'd0, "FRAMES_DONE");
    expect_register(ADDRESS_FRAMES_FAILED, 32'd0, "FRAMES_FAILED");
    expect_register(ADDRESS_FRAMES_DROPPED, 32'd0, "FRAMES_DROPPED");
    expect_register(ADDRESS_ROWS_CORRECTED, 32'd0, "ROWS_CORRECTED");
    expect_register(ADDRESS_ROWS_FAILED, 32'd0, "ROWS_FAILED");
    read_register(ADDRESS_FLAG_RELEASE, value);
    read_register(ADDRESS_COUNTER_CLEAR, value);
    read_register(flag_address(1, 255), value);

    // unmapped addresses
    expect_register(12'h02C, 32'd0, "unmapped 0x02C");
    expect_register(12'h044, 32'd0, "unmapped 0x044");
    expect_register(12'h400, 32'd0, "unmapped 0x400");
    expect_register(12'h7FC, 32'd0, "unmapped 0x7FC");
    master.write(12'h02C, 32'hFFFF_FFFF);
    master.write(12'h7FC, 32'hFFFF_FFFF);
    expect_register(12'h02C, 32'd0, "unmapped 0x02C after a write");
    expect_register(12'h7FC, 32'd0, "unmapped 0x7FC after a write");

    // read-write fields
    master.write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CTRL, 32'd1, "CTRL");
    master.write(ADDRESS_CTRL, 32'd0);
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL");
    master.write(ADDRESS_CFG_RELIABILITY, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CFG_RELIABILITY, 32'h0000_7FFF, "CFG_RELIABILITY");
    master.write(ADDRESS_CFG_RELIABILITY, 32'h0000_2AAA);
    expect_register(ADDRESS_CFG_RELIABILITY, 32'h0000_2AAA, "CFG_RELIABILITY");
    master.write(ADDRESS_CFG_OFFSET, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CFG_OFFSET, 32'd3, "CFG_OFFSET");
    master.write(ADDRESS_CFG_OFFSET, 32'd2);
    expect_register(ADDRESS_CFG_OFFSET, 32'd2, "CFG_OFFSET");
    master.write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd7, "IRQ_ENABLE");
    master.write(ADDRESS_IRQ_ENABLE, 32'd0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");

    // read-only registers ignore writes
    expect_write_ignored(ADDRESS_ID, "ID after a write");
    expect_write_ignored(ADDRESS_CAPABILITY, "CAPABILITY after a write");
    expect_write_ignored(ADDRESS_STATUS, "STATUS after a write");
    expect_write_ignored(ADDRESS_LAST_FRAME, "LAST_FRAME after a write");
    expect_write_ignored(ADDRESS_IRQ_STATUS, "IRQ_STATUS after writing ones");
    expect_write_ignored(ADDRESS_FRAMES_DONE, "FRAMES_DONE after a write");
    expect_write_ignored(ADDRESS_FRAMES_FAILED, "FRAMES_FAILED after a write");
    expect_write_ignored(ADDRESS_FRAMES_DROPPED, "FRAMES_DROPPED after a write");
    expect_write_ignored(ADDRESS_ROWS_CORRECTED, "ROWS_CORRECTED after a write");
    expect_write_ignored(ADDRESS_ROWS_FAILED, "ROWS_FAILED after a write");
    master.write(flag_address(0, 9), 32'hFFFF_FFFF);

    // byte strobes
    master.write(ADDRESS_CFG_RELIABILITY, RELIABILITY_RESET);
    strobe_write(ADDRESS_CFG_RELIABILITY, 32'hFFFF_FFFF, 4'b0001);
    expect_register(ADDRESS_CFG_RELIABILITY, 32'h0000_05FF, "CFG_RELIABILITY after a byte 0 write");
    strobe_write(ADDRESS_CFG_RELIABILITY, 32'h0000_1200, 4'b0010);
    expect_register(ADDRESS_CFG_RELIABILITY, 32'h0000_12FF, "CFG_RELIABILITY after a byte 1 write");
    strobe_write(ADDRESS_CFG_RELIABILITY, 32'h0000_0000, 4'b0000);
    strobe_write(ADDRESS_CFG_RELIABILITY, 32'h0000_0000, 4'b1100);
    expect_register(ADDRESS_CFG_RELIABILITY, 32'h0000_12FF, "CFG_RELIABILITY after writes without its bytes");
    strobe_write(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'b1110);
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL after a write without byte 0");
    strobe_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FF05, 4'b0001);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd5, "IRQ_ENABLE after a byte 0 write");

    // channel order
    ordered_write(ADDRESS_IRQ_ENABLE, 32'd3, 0, 3);
    ordered_write(ADDRESS_IRQ_ENABLE, 32'd6, 3, 0);
    ordered_write(ADDRESS_IRQ_ENABLE, 32'd1, 0, 0);
    write_with_read(ADDRESS_IRQ_ENABLE, 32'd4);
    write_with_read(ADDRESS_CFG_OFFSET, 32'd0);
    write_with_read(ADDRESS_CTRL, 32'd1);
    master.write(ADDRESS_CTRL, 32'd0);

    // configuration back to reset values, done cause only
    master.write(ADDRESS_CFG_RELIABILITY, RELIABILITY_RESET);
    master.write(ADDRESS_CFG_OFFSET, OFFSET_RESET);
    master.write(ADDRESS_IRQ_ENABLE, 32'd1);
    irq_must_be_low = 1'b0;
    master.random_ready = 1'b1;

    // one interrupt a frame, and a counter clear in the middle of an egress
    interrupts = 0;
    interrupt_stop = 1'b0;
    fork
      interrupt_service();
    join_none
    ingress_open = 1'b1;
    wait_egress(1, 64);
    clear_row_events = row_event_edge.size();
    master.write(ADDRESS_COUNTER_CLEAR, 32'd1);
    clear_first_edge = master.last_w_edge;
    clear_last_edge = master.last_b_edge + 8;
    expect_register(ADDRESS_LAST_FRAME, 32'h1_0001, "LAST_FRAME during the counter clear");

    // a frame dropped for framing, seen on its own cause
    append_short_segment(7);
    check_counters = 1'b0;
    check_causes = 1'b0;
    finish_run();
    while (interrupts < frames) begin
      core_step();
    end
    interrupt_stop = 1'b1;
    register_steps(12);
    expect_register(ADDRESS_IRQ_STATUS, 32'd4, "IRQ_STATUS after the dropped frame");
    if (irq) begin
      fail("irq is high for a cause that is not enabled");
    end
    master.write(ADDRESS_IRQ_ENABLE, 32'd4);
    register_steps(4);
    if (!irq) begin
      fail("irq stays low with the DROPPED cause set and enabled");
    end
    master.write(ADDRESS_IRQ_STATUS, 32'd3);
    register_steps(4);
    if (!irq) begin
      fail("writing ones to other causes cleared DROPPED");
    end
    master.write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFF8);
    register_steps(4);
    if (!irq) begin
      fail("writing ones above the cause bits cleared DROPPED");
    end
    master.write(ADDRESS_IRQ_STATUS, 32'd4);
    register_steps(4);
    if (irq) begin
      fail("irq stays high after DROPPED was cleared");
    end
    expect_register(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS after the clear");

    // counters after the clear
    expect_register(ADDRESS_FRAMES_DONE, 32'(frames - 2), "FRAMES_DONE after the clear");
    expect_register(ADDRESS_FRAMES_FAILED, 32'd0, "FRAMES_FAILED after the clear");
    expect_register(ADDRESS_FRAMES_DROPPED, 32'd1, "FRAMES_DROPPED after the clear");
    for (int counter = 0; counter < 2; counter++) begin
      read_register(counter == 0 ? ADDRESS_ROWS_CORRECTED : ADDRESS_ROWS_FAILED, value);
      low = 0;
      high = 0;
      for (int i = clear_row_events; i < row_event_edge.size(); i++) begin
        remaining = counter == 0 ? int'(row_event_corrected[i]) : int'(row_event_failed[i]);
        if (row_event_edge[i] > clear_first_edge) begin
          high += remaining;
        end
        if (row_event_edge[i] > clear_last_edge) begin
          low += remaining;
        end
      end
      if (int'(value) < low || int'(value) > high) begin
        fail($sformatf("%s reads %0d after the clear, expected %0d to %0d",
                       counter == 0 ? "ROWS_CORRECTED" : "ROWS_FAILED", value, low, high));
      end
    end
    if (interrupts != frames) begin
      fail($sformatf("%0d interrupts for %0d frames", interrupts, frames));
    end

    // a clear with no event near it
    master.write(ADDRESS_COUNTER_CLEAR, 32'hFFFF_FFFE);
    expect_register(ADDRESS_FRAMES_DONE, 32'(frames - 2), "FRAMES_DONE after a write of 0 to the clear bit");
    expect_register(ADDRESS_FRAMES_DROPPED, 32'd1, "FRAMES_DROPPED after a write of 0 to the clear bit");
    master.write(ADDRESS_COUNTER_CLEAR, 32'd1);
    expect_register(ADDRESS_FRAMES_DONE, 32'd0, "FRAMES_DONE after a clear");
    expect_register(ADDRESS_FRAMES_FAILED, 32'd0, "FRAMES_FAILED after a clear");
    expect_register(ADDRESS_FRAMES_DROPPED, 32'd0, "FRAMES_DROPPED after a clear");
    expect_register(ADDRESS_ROWS_CORRECTED, 32'd0, "ROWS_CORRECTED after a clear");
    expect_register(ADDRESS_ROWS_FAILED, 32'd0, "ROWS_FAILED after a clear");
  endtask

  task automatic run_flags();
    int frames;
    load_case("random_load");
    frames = 4;
    start_run(frames);
    irq_must_be_low = 1'b1;
    master.write(ADDRESS_CTRL, 32'd1);
    hold_set = 1'b1;
    ingress_open = 1'b1;
    flag_software(frames);
    finish_run();
    check_hold_order(frames);
  endtask

  task automatic run_redecode();
    load_case("redecode");
    derive_frames(DERIVE_ROW_CODE);
    start_run(case_frames);
    irq_must_be_low = 1'b1;
    master.write(ADDRESS_CTRL, 32'd1);
    hold_set = 1'b1;
    ingress_open = 1'b1;
    flag_software(case_frames);
    finish_run();
    check_hold_order(case_frames);
  endtask

  task automatic run_config();
    bit changed;
    load_case("config");
    derive_frames(DERIVE_MARGINAL);
    changed = 1'b0;
    for (int frame = 1; frame < case_frames; frame++) begin
      changed |= configs[frame][16:0] != configs[frame - 1][16:0];
    end
    if (!changed) begin
      fail("the config case does not change the configuration between frames");
    end
    start_run(case_frames);
    irq_must_be_low = 1'b1;
    ingress_open = 1'b1;

    // the next frame's configuration goes in while the previous frame is in flight
    for (int frame = 1; frame < case_frames; frame++) begin
      wait_beats(frame_first_beat[frame - 1] + 64);
      if (configs[frame][16:0] != current_config) begin
        write_config(configs[frame][16:0]);
        expect_register(ADDRESS_CFG_RELIABILITY, {17'd0, current_config[14:0]}, "CFG_RELIABILITY");
        expect_register(ADDRESS_CFG_OFFSET, {30'd0, current_config[16:15]}, "CFG_OFFSET");
      end
      if (next_beat > frame_first_beat[frame]) begin
        fail($sformatf("frame %0d went in before its configuration was written", frame));
      end
    end
    finish_run();
  endtask

  task automatic run_framing();
    load_case("framing");
    if (short_segments == 0 || long_segments == 0) begin
      fail("the framing case needs an early tlast and a frame without tlast at beat 320");
    end
    start_run(case_frames);
    irq_must_be_low = 1'b1;
    beat_limit = case_beats;
    ingress_open = 1'b1;
    finish_run();
    if (expected_frames_dropped != short_segments + long_segments) begin
      fail($sformatf("%0d frames dropped, the case has %0d", expected_frames_dropped, short_segments + long_segments));
    end
  endtask

  task automatic run_outer_fail();
    int failed_frames;
    load_case("outer_fail");
    derive_frames(DERIVE_FAILING);
    failed_frames = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      failed_frames += int'(rows[frame * FRAME_ROWS][128 + TUSER_FRAME_FAILED]);
    end
    if (failed_frames == 0 || failed_frames == case_frames) begin
      fail("the outer_fail case needs a failed frame and a good one");
    end
    start_run(case_frames);
    master.write(ADDRESS_IRQ_ENABLE, 32'd2);
    ingress_open = 1'b1;
    finish_run();
    if (!irq) begin
      fail("irq is low with the FAILED cause set and enabled");
    end
    for (int number = case_frames - 2; number < case_frames; number++) begin
      if (number >= 0) begin
        check_flag_rows(number, !rows[number_case_frame[number] * FRAME_ROWS][128 + TUSER_FRAME_FAILED]);
      end
    end
  endtask

  // a shift with the functional checks off, pass-through still checked. Both resets are held
  // low, because the chains of a netlist load every register of the partitions, and logic
  // simulated as RTL beside them must stay in reset while they hold shifted bits.
  task automatic scan_shift();
    core_step();
    core_check_enable = 1'b0;
    register_check_enable = 1'b0;
    known_check_enable = 1'b0;
    irq_must_be_low = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_steps(2);
    scan_en = 1'b1;
    repeat (64) begin
      scan_in = 8'($urandom());
      core_step();
    end
    scan_en = 1'b0;
    scan_in = '0;

    // functional again after both resets
    master.step();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    register_steps(3);
    core_check_enable = 1'b1;
    register_check_enable = 1'b1;
    known_check_enable = 1'b1;
    irq_must_be_low = 1'b1;
    register_steps(3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    register_steps(2);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after shift");
    expect_register_reset_values();
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after shift");
  endtask

  // main
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    test_name = test;
    reference_setup();
    watchdog_cycles = 0;
    core_check_enable = 1'b0;
    reset_sampled = 1'b1;
    core_reset_current = 1'b1;
    core_reset_previous = 1'b1;
    stall_beat = '0;
    clear_core_state();
    row_event_edge.delete();
    row_event_corrected.delete();
    row_event_failed.delete();
    tlast_edges.delete();
    frame_redecoded.delete();
    frame_paused.delete();
    next_beat = 0;
    beat_taken = 1'b0;
    beat_limit = 0;
    total_beats = 0;
    ingress_open = 1'b0;
    ingress_open_cycle = 0;
    ingress_gaps = 1'b0;
    ingress_stall_beat = -1;
    ingress_stall_until = 0;
    auto_config = 1'b1;
    current_config = {OFFSET_RESET[1:0], RELIABILITY_RESET[14:0]};
    config_request = -1;
    config_ready_cycle = 0;
    egress_random_ready = 1'b0;
    background_enable = '0;
    register_check_enable = 1'b0;
    known_check_enable = 1'b0;
    irq_must_be_low = 1'b0;
    check_counters = 1'b1;
    check_causes = 1'b1;
    hold_set = 1'b0;
    background_stop = 1'b1;
    interrupt_stop = 1'b1;
    interrupts = 0;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      release_edge[i] = 0;
    end
    case (test)
      "workload": watchdog_cycles = 15000;
      "random_load": watchdog_cycles = 15000;
      "core_reset": watchdog_cycles = 12000;
      "reg_reset": watchdog_cycles = 12000;
      "both_resets": watchdog_cycles = 10000;
      "backpressure": watchdog_cycles = 12000;
      "axil": watchdog_cycles = 12000;
      "flags": watchdog_cycles = 16000;
      "redecode": watchdog_cycles = 12000;
      "config": watchdog_cycles = 10000;
      "framing": watchdog_cycles = 12000;
      "outer_fail": watchdog_cycles = 12000;
      default: watchdog_cycles = 0;
    endcase
    case (test)
      "workload": run_load("workload", 1'b1);
      "random_load": run_load("random_load", 1'b0);
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "both_resets": run_both_resets();
      "backpressure": run_backpressure();
      "axil": run_axil();
      "flags": run_flags();
      "redecode": run_redecode();
      "config": run_config();
      "framing": run_framing();
      "outer_fail": run_outer_fail();
      default: fail($sformatf("unknown test %s", test));
    endcase
    core_steps(8);
    $display("run %s ended after %0d cycles", test, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
