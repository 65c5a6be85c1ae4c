// flag memory for the row-flag proofs: one word is kept exactly, at an address that the solver
// picks and both copies share, and any other address reads a word that both copies share

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [7:0] proof_address;
  logic [31:0] proof_word;
  logic [31:0] tracked_word;
  logic [7:0] address_before;
  logic started;

  // stand-in drivers, cut by the proof script
  always_ff @(posedge clk) begin
    proof_address <= ~proof_address;
    proof_word <= ~proof_word;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    address_before <= proof_address;
    if (ce_in) begin
      rd_out <= (addr_in == proof_address) ? tracked_word : proof_word;
      if (we_in && addr_in == proof_address) begin
        tracked_word <= wd_in;
      end
    end
  end

  always_comb begin
    assume (!started || proof_address == address_before);
  end

endmodule
