module garut_locator_hold_check (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic busy,
  input logic [7:0] syndrome_5
);

  localparam int QUIET_CYCLES = 64;

  logic started = 1'b0;
  logic [7:0] syndrome_5_at_start;
  int unsigned checks = 0;
  int unsigned quiet = 0;
  bit unreported = 1'b0;

  // syndrome_5 must hold for one cycle after a search starts
  always @(posedge clk) begin
    if (started === 1'b1) begin
      checks++;
      quiet = 0;
      unreported = 1'b1;
      if (syndrome_5 !== syndrome_5_at_start) begin
        $error("locator hold: syndrome_5 changed from %h to %h in the cycle after a search start",
               syndrome_5_at_start, syndrome_5);
      end
    end else if (unreported) begin
      quiet++;
    end

    // The count is printed after each burst of searches and not at the end, because the
    // bench's last line must be its verdict.
    if (unreported && quiet == QUIET_CYCLES) begin
      $display("CHECK locator_hold %0d in %m", checks);
      unreported = 1'b0;
    end

    started <= rst_n && start && !busy;
    syndrome_5_at_start <= syndrome_5;
  end

endmodule

bind garut_locator_t4 garut_locator_hold_check locator_hold (.*);
