// memory macros for the mutant proofs: the read register loads proof_word, which the proof
// script makes an input shared by both copies, and proof_pins is compared between the copies

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] proof_word;

  // stand-in driver, cut by the proof script
  always_ff @(posedge clk) begin
    proof_word <= ~proof_word;
  end
  (* keep *) logic [262:0] proof_pins;

  assign proof_pins = {ce_in && we_in, addr_in, (ce_in && we_in) ? wd_in : 256'h0};

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= proof_word;
    end
  end

endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] proof_word;

  // stand-in driver, cut by the proof script
  always_ff @(posedge clk) begin
    proof_word <= ~proof_word;
  end
  (* keep *) logic [40:0] proof_pins;

  assign proof_pins = {ce_in && we_in, addr_in, (ce_in && we_in) ? wd_in : 32'h0};

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= proof_word;
    end
  end

endmodule

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] proof_word;

  // stand-in driver, cut by the proof script
  always_ff @(posedge rclk) begin
    proof_word <= ~proof_word;
  end
  (* keep *) logic [140:0] proof_pins;

  assign proof_pins = {raddr_in, wen_in, wen_in ? waddr_in : 6'h0,
                       wen_in ? wmask_in : 64'h0, wen_in ? (wdata_in & wmask_in) : 64'h0};

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= proof_word;
    end
  end

endmodule
