module garut_schedule_probe (
  input logic clk,
  input logic frame_start,
  input logic frame_ingested,
  input logic decode_begin,
  input logic check_clear,
  input logic handoff,
  input logic redecode_issue,
  input logic redecode_end,
  input logic egress_start,
  input logic egress_done
);

  longint unsigned now;
  longint unsigned ingest_edge;
  longint unsigned decode_edge;
  longint unsigned check_edge;
  longint unsigned redecode_edge;
  longint unsigned egress_edge;

  initial begin
    now = 0;
  end

  // check_clear follows the first check pass's command by one cycle
  always @(posedge clk) begin
    now++;
    if (frame_start) begin
      ingest_edge = now;
    end
    if (frame_ingested) begin
      $display("schedule: ingest %0d cycles", now - ingest_edge);
    end
    if (decode_begin) begin
      decode_edge = now;
    end
    if (check_clear) begin
      check_edge = now - 1;
      $display("schedule: layers %0d cycles", check_edge - decode_edge);
    end
    if (handoff) begin
      $display("schedule: check passes %0d cycles", now - check_edge);
      $display("schedule: outer decode %0d cycles", now - decode_edge);
    end
    if (redecode_issue) begin
      redecode_edge = now;
    end
    if (redecode_end) begin
      $display("schedule: re-decode %0d cycles", now - redecode_edge);
    end
    if (egress_start) begin
      egress_edge = now;
    end
    if (egress_done) begin
      $display("schedule: egress %0d cycles", now - egress_edge);
    end
  end

endmodule

bind garut_scheduler garut_schedule_probe schedule_probe (.*);
