// the Chien search as the row decoder and the row buffer read it, the root count only with done
module chien_observed
  import garut_pkg::*;
  import garut_gf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  symbol_t [MAX_LOCATIONS:0] coefficient,
  input  logic [15:0] start_job,
  output logic done,
  output logic [15:0] done_job,
  output logic [2:0] root_count_done,
  output logic [MAX_LOCATIONS-1:0][LOCATION_BITS-1:0] root_location,
  output symbol_t correction
);

  logic [2:0] root_count;

  garut_chien #(
    .JOB_BITS(16)
  ) u_chien (
    .*
  );

  assign root_count_done = done ? root_count : 3'd0;

endmodule
