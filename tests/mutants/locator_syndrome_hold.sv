// the row decoder starts no row in the cycle after a re-decode start, so syndrome_5 holds for
// one cycle after the locator starts a search
module locator_syndrome_hold (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic busy,
  input logic [7:0] syndrome_5
);

  logic started;
  logic [7:0] syndrome_5_at_start;

  always_ff @(posedge clk) begin
    started <= rst_n && start && !busy;
    syndrome_5_at_start <= syndrome_5;
  end

  always_comb begin
    assume (!started || syndrome_5 == syndrome_5_at_start);
  end

endmodule

bind garut_locator_t4 locator_syndrome_hold u_syndrome_hold (.*);
