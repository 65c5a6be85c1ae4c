`timescale 1ns / 1ps

module tb_row_lane;
  import garut_pkg::*;

  localparam int FIRST_PASS_LATENCY = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] lane_id = 2'd1;
  logic row_in_valid = 1'b0;
  logic [ROW_BITS-1:0] row_in_data = '0;
  logic [5:0] row_in_index = '0;
  logic row_in_buffer = 1'b0;
  logic row_read_valid = 1'b0;
  logic [5:0] row_read_index = '0;
  logic row_read_buffer = 1'b0;
  logic row_out_valid;
  logic [DATA_BITS-1:0] row_out_data;
  logic [4:0] row_out_status;
  logic report_valid;
  logic [5:0] report_index;
  logic report_buffer;
  logic [31:0] report_record;
  logic partial_valid;
  logic [1:0] partial_group;
  logic [BEAT_STATE_BITS-1:0] partial_data;
  logic merged_valid = 1'b0;
  logic [1:0] merged_group = '0;
  logic merged_old = 1'b0;
  logic [BEAT_STATE_BITS-1:0] merged_data = '0;
  logic sched_valid = 1'b0;
  logic [2:0] sched_command = '0;
  logic sched_buffer = 1'b0;
  logic [1:0] sched_layer = '0;
  logic sched_first = 1'b0;
  logic sched_enable = 1'b0;
  logic status_done;
  logic status_redecode_done;
  logic status_row_idle;
  logic cfg_valid = 1'b0;
  logic cfg_buffer = 1'b0;
  logic [RELIABILITY_BITS-1:0] cfg_reliability = RELIABILITY_RESET;
  logic [OFFSET_BITS-1:0] cfg_offset = OFFSET_RESET;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  garut_row_lane dut (.*);

  always #0.5 clk = !clk;

  // frame f is held in buffer f
  logic [ROW_BITS-1:0] rows [2][LOCAL_ROWS];
  logic [31:0] first_record [2][LOCAL_ROWS];
  logic [31:0] final_record [2][LOCAL_ROWS];
  logic [135:0] first_out [2][LOCAL_ROWS];
  logic [135:0] final_out [2][LOCAL_ROWS];

  logic [ROW_BITS-1:0] row_file [LOCAL_ROWS];
  logic [31:0] first_record_file [LOCAL_ROWS];
  logic [31:0] final_record_file [LOCAL_ROWS];
  logic [135:0] first_out_file [LOCAL_ROWS];
  logic [135:0] final_out_file [LOCAL_ROWS];

  logic [31:0] expected_report [2][LOCAL_ROWS];
  logic pending_report [2][LOCAL_ROWS];
  logic decided_state [2];

  typedef struct {
    int due;
    logic buffer;
    logic [5:0] index;
  } read_t;

  read_t reads [$];
  int cycle = 0;
  bit resetting = 1'b0;
  int errors = 0;
  int reports = 0;
  int done_pulses = 0;
  int redecode_pulses = 0;
  int outputs = 0;
  int sent_cycle [2][LOCAL_ROWS];
  int latency_least = 1000;
  int latency_most = 0;
  string folder;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // reports and first-pass results to the slice
  always @(negedge clk) begin
    if (rst_n && !resetting && report_valid) begin
      reports++;
      if (!pending_report[report_buffer][report_index]) begin
        errors++;
        $display("cycle %0d: unexpected report of buffer %0d row %0d", cycle, report_buffer, report_index);
      end else if (report_record !== expected_report[report_buffer][report_index]) begin
        errors++;
        $display("cycle %0d: buffer %0d row %0d report %h, expected %h", cycle, report_buffer, report_index,
                 report_record, expected_report[report_buffer][report_index]);
      end
      if (!report_record[FLAG_REDECODED]) begin
        latency_least = (cycle - sent_cycle[report_buffer][report_index] < latency_least)
                      ? cycle - sent_cycle[report_buffer][report_index] : latency_least;
        latency_most = (cycle - sent_cycle[report_buffer][report_index] > latency_most)
                     ? cycle - sent_cycle[report_buffer][report_index] : latency_most;
      end
      pending_report[report_buffer][report_index] = 1'b0;
    end
    if (rst_n && !resetting && dut.first_valid) begin
      logic [31:0] record;
      record = first_record[dut.first_buffer][dut.first_index];
      if (dut.first_stage !== record[7:0] || dut.first_outcome !== (record[19] ? 3'd4 : record[18:16])) begin
        errors++;
        $display("cycle %0d: first pass of row %0d gives stage %h outcome %0d", cycle, dut.first_index,
                 dut.first_stage, dut.first_outcome);
      end
    end
    if (rst_n && !resetting && status_done) begin
      done_pulses++;
    end
    if (rst_n && !resetting && status_redecode_done) begin
      redecode_pulses++;
    end
  end

  // every read is answered exactly ROW_READ_LATENCY cycles after it was at the pins
  always @(negedge clk) begin
    if (rst_n && !resetting && reads.size() > 0 && reads[0].due < cycle) begin
      errors++;
      $display("cycle %0d: read of buffer %0d row %0d due in cycle %0d not answered", cycle, reads[0].buffer,
               reads[0].index, reads[0].due);
      void'(reads.pop_front());
    end
    if (rst_n && !resetting && row_out_valid) begin
      outputs++;
      if (reads.size() == 0 || reads[0].due != cycle) begin
        errors++;
        $display("cycle %0d: row_out_valid without a read", cycle);
      end else begin
        read_t read;
        logic [135:0] expected;
        read = reads.pop_front();
        expected = decided_state[read.buffer] ? final_out[read.buffer][read.index] : first_out[read.buffer][read.index];
        if (row_out_data !== expected[127:0] || row_out_status !== expected[132:128]) begin
          errors++;
          $display("cycle %0d: buffer %0d row %0d gives %h status %h, expected %h status %h", cycle, read.buffer,
                   read.index, row_out_data, row_out_status, expected[127:0], expected[132:128]);
        end
      end
    end
  end

  task automatic send_frame(input int buffer);
    for (int k = 0; k < LOCAL_ROWS; k++) begin
      expected_report[buffer][k] = first_record[buffer][k];
      pending_report[buffer][k] = 1'b1;
      sent_cycle[buffer][k] = cycle;
      row_in_valid <= 1'b1;
      row_in_data <= rows[buffer][k];
      row_in_index <= 6'(k);
      row_in_buffer <= 1'(buffer);
      @(negedge clk);
      row_in_valid <= 1'b0;
      row_in_data <= {5{$urandom}};
      row_in_index <= 6'($urandom);
      repeat (4 + (($urandom % 4 == 0) ? $urandom % 3 : 0)) @(negedge clk);
    end
  endtask

  task automatic read_rows(input int buffer, input int count, input bit in_order);
    for (int n = 0; n < count; n++) begin
      read_t read;
      read.due = cycle + ROW_READ_LATENCY;
      read.buffer = 1'(buffer);
      read.index = in_order ? 6'(n) : 6'($urandom);
      reads.push_back(read);
      row_read_valid <= 1'b1;
      row_read_index <= read.index;
      row_read_buffer <= read.buffer;
      @(negedge clk);
      row_read_valid <= 1'b0;
      row_read_index <= 6'($urandom);
      row_read_buffer <= 1'($urandom);
      if (!in_order) begin
        repeat ($urandom % 3) @(negedge clk);
      end
    end
  endtask

  task automatic command(input logic [2:0] code, input int buffer, input logic enable);
    sched_valid <= 1'b1;
    sched_command <= code;
    sched_buffer <= 1'(buffer);
    sched_layer <= 2'd0;
    sched_first <= 1'b0;
    sched_enable <= enable;
    @(negedge clk);
    sched_valid <= 1'b0;
    sched_command <= 3'($urandom);
    sched_enable <= 1'($urandom);
  endtask

  // a re-decode ends with status_redecode_done, every other command with status_done
  task automatic wait_done(input string what, input bit redecode, output int cycles);
    int start;
    int pulses_seen;
    start = cycle;
    pulses_seen = redecode ? redecode_pulses : done_pulses;
    while ((redecode ? redecode_pulses : done_pulses) == pulses_seen) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        errors++;
        $display("%s: no %s", what, redecode ? "status_redecode_done" : "status_done");
        break;
      end
    end
    cycles = cycle - start;
  endtask

  task automatic wait_idle(input string what);
    int start;
    start = cycle;
    while (!status_row_idle || reads.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        errors++;
        $display("%s: partition not idle", what);
        break;
      end
    end
  endtask

  task automatic check_reports(input string what);
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < LOCAL_ROWS; k++) begin
        if (pending_report[b][k]) begin
          errors++;
          $display("%s: no report of buffer %0d row %0d", what, b, k);
          pending_report[b][k] = 1'b0;
        end
      end
    end
  endtask

  task automatic redecode(input int buffer, input logic enable);
    int cycles;
    int expected;
    expected = 0;
    if (enable) begin
      for (int k = 0; k < LOCAL_ROWS; k++) begin
        if (final_record[buffer][k][31]) begin
          expected_report[buffer][k] = {11'b0, final_record[buffer][k][20:0]};
          pending_report[buffer][k] = 1'b1;
          expected++;
        end
      end
    end
    command(COMMAND_CHECK, buffer, 1'b0);
    wait_done("check", 1'b0, cycles);
    command(COMMAND_REDECODE, buffer, enable);
    wait_done("re-decode", 1'b1, cycles);
    decided_state[buffer] = enable;
    check_reports("re-decode");
    $display("re-decode of buffer %0d, enable %0d: %0d rows decoded again, done after %0d cycles", buffer, enable,
             expected, cycles);
  endtask

  // reset with rows, reports and reads in flight, then traffic from the first cycle that the
  // partition accepts again
  task automatic reset_in_traffic();
    for (int c = 0; c < 23; c++) begin
      if (c % 5 == 0) begin
        expected_report[0][c / 5] = first_record[0][c / 5];
        pending_report[0][c / 5] = 1'b1;
        sent_cycle[0][c / 5] = cycle;
        row_in_valid <= 1'b1;
        row_in_data <= rows[0][c / 5];
        row_in_index <= 6'(c / 5);
        row_in_buffer <= 1'b0;
      end else begin
        row_in_valid <= 1'b0;
      end
      if ($urandom % 2 == 0) begin
        read_t read;
        read.due = cycle + ROW_READ_LATENCY;
        read.buffer = 1'b1;
        read.index = 6'($urandom);
        reads.push_back(read);
        row_read_valid <= 1'b1;
        row_read_index <= read.index;
        row_read_buffer <= 1'b1;
      end else begin
        row_read_valid <= 1'b0;
      end
      @(negedge clk);
    end
    row_in_valid <= 1'b0;
    row_read_valid <= 1'b0;
    rst_n <= 1'b0;
    resetting = 1'b1;
    reads.delete();
    for (int k = 0; k < LOCAL_ROWS; k++) begin
      pending_report[0][k] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    resetting = 1'b0;
    fork
      send_frame(0);
      read_rows(1, 40, 1'b0);
    join
    wait_idle("first pass after reset");
    check_reports("first pass after reset");
    decided_state[0] = 1'b0;
    read_rows(0, LOCAL_ROWS, 1'b1);
    wait_idle("egress after reset");
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    for (int f = 0; f < 2; f++) begin
      $readmemh($sformatf("%s/frame%0d_rows.hex", folder, f), row_file);
      $readmemh($sformatf("%s/frame%0d_first.hex", folder, f), first_record_file);
      $readmemh($sformatf("%s/frame%0d_final.hex", folder, f), final_record_file);
      $readmemh($sformatf("%s/frame%0d_first_out.hex", folder, f), first_out_file);
      $readmemh($sformatf("%s/frame%0d_final_out.hex", folder, f), final_out_file);
      decided_state[f] = 1'b0;
      for (int k = 0; k < LOCAL_ROWS; k++) begin
        rows[f][k] = row_file[k];
        first_record[f][k] = first_record_file[k];
        final_record[f][k] = final_record_file[k];
        first_out[f][k] = first_out_file[k];
        final_out[f][k] = final_out_file[k];
        pending_report[f][k] = 1'b0;
      end
    end

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // first pass of frame 0
    cfg_valid <= 1'b1;
    @(negedge clk);
    cfg_valid <= 1'b0;
    command(COMMAND_START, 0, 1'b0);
    fork
      send_frame(0);
      begin
        repeat (20) @(negedge clk);
        if (status_row_idle) begin
          errors++;
          $display("status_row_idle high with rows in flight");
        end
      end
    join
    wait_idle("first pass of frame 0");
    check_reports("first pass of frame 0");

    // frame 1 enters buffer 1 while egress reads buffer 0
    command(COMMAND_START, 1, 1'b0);
    fork
      send_frame(1);
      read_rows(0, 150, 1'b0);
    join
    read_rows(0, LOCAL_ROWS, 1'b1);
    wait_idle("first pass of frame 1");
    check_reports("first pass of frame 1");

    // re-decode of buffer 0 while egress reads buffer 1
    fork
      redecode(0, 1'b1);
      begin
        repeat (30) @(negedge clk);
        read_rows(1, 60, 1'b0);
      end
    join
    read_rows(0, LOCAL_ROWS, 1'b1);
    read_rows(0, 40, 1'b0);
    wait_idle("egress of buffer 0");

    // a failed outer decode changes nothing
    redecode(1, 1'b0);
    read_rows(1, LOCAL_ROWS, 1'b1);
    wait_idle("egress of buffer 1");
    redecode(1, 1'b1);
    read_rows(1, LOCAL_ROWS, 1'b1);
    wait_idle("egress of buffer 1 after re-decode");

    reset_in_traffic();

    if (outputs == 0 || reports < 2 * LOCAL_ROWS) begin
      errors++;
      $display("only %0d reads and %0d reports seen", outputs, reports);
    end
    if (latency_least != FIRST_PASS_LATENCY || latency_most != FIRST_PASS_LATENCY) begin
      errors++;
      $display("first-pass report latency %0d to %0d cycles", latency_least, latency_most);
    end
    $display("lane: %0d reports, %0d reads, %0d cycles, first-pass report %0d cycles after the row", reports,
             outputs, cycle, latency_most);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule
