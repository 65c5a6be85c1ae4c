diff -ruN a/rtl/top/garut_ecc.sv b/rtl/top/garut_ecc.sv
--- a/rtl/top/garut_ecc.sv	2026-12-21 07:42:05.479225360 +0000
+++ b/rtl/top/garut_ecc.sv	2026-12-21 07:42:08.996846179 +0000
@@ -68,6 +68,7 @@
   logic [31:0]                           frames_dropped;
   logic [31:0]                           rows_corrected;
   logic [31:0]                           rows_failed;
+  logic [31:0]                           frame_flips;
   logic [2:0]                            causes;
   logic [15:0]                           last_frame;
   logic                                  last_frame_valid;
@@ -211,6 +212,7 @@
     .frames_dropped     (frames_dropped),
     .rows_corrected     (rows_corrected),
     .rows_failed        (rows_failed),
+    .frame_flips        (frame_flips),
     .flag_request       (flag_request),
     .flag_bank          (flag_bank),
     .flag_row           (flag_row),
@@ -383,6 +385,16 @@
     .row_failed         (row_failed)
   );
 
+  garut_frame_flips u_frame_flips (
+    .clk           (clk),
+    .core_reset_n  (core_reset_n),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tready (m_axis_tready),
+    .m_axis_tlast  (m_axis_tlast),
+    .m_axis_tuser  (m_axis_tuser[2:0]),
+    .frame_flips   (frame_flips)
+  );
+
   // partitions, each chain k running through u_lane0 to u_lane3
   assign scan_chain[0] = scan_in;
   assign scan_out = scan_chain[PARTITIONS];
diff -ruN a/rtl/top/garut_frame_flips.sv b/rtl/top/garut_frame_flips.sv
--- a/rtl/top/garut_frame_flips.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top/garut_frame_flips.sv	2026-12-21 07:42:08.805423547 +0000
@@ -0,0 +1,51 @@
+module garut_frame_flips (
+  input  logic        clk,
+  input  logic        core_reset_n,
+
+  input  logic        m_axis_tvalid,
+  input  logic        m_axis_tready,
+  input  logic        m_axis_tlast,
+  input  logic [2:0]  m_axis_tuser,
+
+  output logic [31:0] frame_flips
+);
+
+  logic        accepted;
+  logic [10:0] running_sum;
+  logic [2:0]  running_max;
+  logic [10:0] beat_sum;
+  logic [2:0]  beat_max;
+  logic [10:0] flips_sum;
+  logic [2:0]  flips_max;
+  logic        flips_valid;
+
+  assign accepted = m_axis_tvalid && m_axis_tready;
+  assign beat_sum = running_sum + 11'(m_axis_tuser);
+  assign beat_max = m_axis_tuser > running_max ? m_axis_tuser : running_max;
+
+  // sum and largest count of the frame in egress, including the beat accepted at this edge
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      running_sum <= 11'd0;
+      running_max <= 3'd0;
+    end else if (accepted) begin
+      running_sum <= m_axis_tlast ? 11'd0 : beat_sum;
+      running_max <= m_axis_tlast ? 3'd0 : beat_max;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      flips_sum <= 11'd0;
+      flips_max <= 3'd0;
+      flips_valid <= 1'b0;
+    end else if (accepted && m_axis_tlast) begin
+      flips_sum <= beat_sum;
+      flips_max <= beat_max;
+      flips_valid <= 1'b1;
+    end
+  end
+
+  assign frame_flips = {15'd0, flips_valid, 1'b0, flips_max, 1'b0, flips_sum};
+
+endmodule
diff -ruN a/rtl/top/garut_registers.sv b/rtl/top/garut_registers.sv
--- a/rtl/top/garut_registers.sv	2026-12-21 07:42:05.479542889 +0000
+++ b/rtl/top/garut_registers.sv	2026-12-21 07:42:08.996521935 +0000
@@ -50,6 +50,7 @@
   input  logic [31:0]                 frames_dropped,
   input  logic [31:0]                 rows_corrected,
   input  logic [31:0]                 rows_failed,
+  input  logic [31:0]                 frame_flips,
 
   output logic                        flag_request,
   output logic                        flag_bank,
@@ -75,6 +76,7 @@
   localparam logic [9:0] ADDRESS_FRAMES_DROPPED = 10'h00E;
   localparam logic [9:0] ADDRESS_ROWS_CORRECTED = 10'h00F;
   localparam logic [9:0] ADDRESS_ROWS_FAILED = 10'h010;
+  localparam logic [9:0] ADDRESS_FRAME_FLIPS = 10'h011;
 
   localparam logic [31:0] BLOCK_ID = 32'h4745_4343;
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
@@ -271,6 +273,7 @@
       ADDRESS_FRAMES_DROPPED: read_value = frames_dropped;
       ADDRESS_ROWS_CORRECTED: read_value = rows_corrected;
       ADDRESS_ROWS_FAILED:    read_value = rows_failed;
+      ADDRESS_FRAME_FLIPS:    read_value = frame_flips;
       default:                read_value = 32'd0;
     endcase
   end
