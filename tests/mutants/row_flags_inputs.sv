// what the partitions and the register block guarantee at the row flags' inputs
module row_flags_inputs (
  input logic clk,
  input logic [3:0] report_valid,
  input logic [3:0] report_buffer,
  input logic frame_start,
  input logic frame_buffer,
  input logic register_active,
  input logic flag_request,
  input logic flag_bank,
  input logic [7:0] flag_row,
  input logic flag_done
);

  logic [3:0][3:0] reported;
  logic [7:0] reported_0;
  logic [7:0] reported_1;
  logic report_0;
  logic report_1;
  logic request_before;
  logic done_before;
  logic bank_before;
  logic [7:0] row_before;

  assign report_0 = |(report_valid & ~report_buffer);
  assign report_1 = |(report_valid & report_buffer);

  always_ff @(posedge clk) begin
    reported <= {reported[2:0], report_valid};
    reported_0 <= {reported_0[6:0], report_0};
    reported_1 <= {reported_1[6:0], report_1};
    request_before <= flag_request;
    done_before <= flag_done;
    bank_before <= flag_bank;
    row_before <= flag_row;
  end

  always_comb begin
    // a partition reports at most once in five cycles
    for (int lane = 0; lane < 4; lane++) begin
      assume (!(report_valid[lane] && (reported[0][lane] || reported[1][lane] || reported[2][lane]
                                       || reported[3][lane])));
    end

    // reports of the two buffers are at least eight cycles apart
    assume (!(report_0 && (report_1 || reported_1 != '0)));
    assume (!(report_1 && reported_0 != '0));

    // a buffer takes a new frame long after its last report
    assume (!(frame_start && !frame_buffer && (report_0 || reported_0 != '0)));
    assume (!(frame_start && frame_buffer && (report_1 || reported_1 != '0)));

    // a flag read is requested once the last one is answered, with its bank and row
    assume (!register_active || flag_request == request_before || done_before == request_before);
    assume (flag_request != request_before || (flag_bank == bank_before && flag_row == row_before));
  end

endmodule

bind garut_row_flags row_flags_inputs u_inputs (.*);
