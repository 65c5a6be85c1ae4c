diff -ruN a/tb/garut_ecc_tb.sv b/tb/garut_ecc_tb.sv
--- a/tb/garut_ecc_tb.sv	2026-12-21 07:46:11.331338727 +0000
+++ b/tb/garut_ecc_tb.sv	2026-12-21 08:57:02.425419270 +0000
@@ -176,6 +176,8 @@
 
   // egress
   bit egress_random_ready;
+  bit last_beat_held;
+  longint unsigned last_beat_edge;
   bit stall_valid;
   logic [136:0] stall_beat;
   longint unsigned row_event_edge [$];
@@ -190,6 +192,14 @@
   int expected_rows_failed;
   logic [2:0] expected_causes;
 
+  // FRAME_FLIPS from the beats that egress gave since the last core reset
+  int flips_sum;
+  int flips_largest;
+  logic [31:0] expected_frame_flips;
+  int frame_flips_changes;
+  int flips_frames;
+  int flips_read;
+
   // core reset as seen at the last two edges
   bit reset_sampled;
   bit core_reset_current;
@@ -830,12 +840,15 @@
     end
   end
 
-  // egress ready
+  // egress ready. A held last beat is accepted at last_beat_edge alone.
   initial begin
     m_axis_tready = 1'b1;
     forever begin
       core_step();
       m_axis_tready = egress_random_ready ? 1'($urandom_range(0, 9) < 6) : 1'b1;
+      if (last_beat_held && m_axis_tvalid && m_axis_tlast) begin
+        m_axis_tready = cycle + 1 == last_beat_edge;
+      end
     end
   end
 
@@ -859,6 +872,10 @@
     expected_rows_corrected = 0;
     expected_rows_failed = 0;
     expected_causes = '0;
+    flips_sum = 0;
+    flips_largest = 0;
+    expected_frame_flips = '0;
+    frame_flips_changes++;
   endtask
 
   task automatic frame_dropped();
@@ -928,8 +945,14 @@
     row_event_corrected.push_back(corrected);
     row_event_failed.push_back(failed);
     egress_redecoded += int'(m_axis_tuser[TUSER_REDECODED]);
+    flips_sum += int'(m_axis_tuser[2:0]);
+    flips_largest = int'(m_axis_tuser[2:0]) > flips_largest ? int'(m_axis_tuser[2:0]) : flips_largest;
     egress_row++;
     if (egress_row == FRAME_ROWS) begin
+      expected_frame_flips = {15'd0, 1'b1, 1'b0, 3'(flips_largest), 1'b0, 11'(flips_sum)};
+      frame_flips_changes++;
+      flips_sum = 0;
+      flips_largest = 0;
       void'(egress_queue.pop_front());
       egress_row = 0;
       frames_out++;
@@ -1013,6 +1036,8 @@
     check_counters = 1'b1;
     check_causes = 1'b1;
     hold_set = 1'b0;
+    flips_frames = 0;
+    flips_read = 0;
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
     if (frames > 0) begin
@@ -1030,10 +1055,11 @@
     reg_rst_n = 1'b1;
   endtask
 
+  // a core reset pulse, driven at register edges, from a caller that holds the master
   task automatic core_reset_pulse(input int length);
-    core_step();
+    master.step();
     rst_n = 1'b0;
-    core_steps(length);
+    register_steps(length);
     rst_n = 1'b1;
   endtask
 
@@ -1075,6 +1101,115 @@
     end
   endtask
 
+  // FRAME_FLIPS changes only at a last beat and in core reset, and neither may fall within the read
+  task automatic expect_frame_flips(input string name);
+    logic [31:0] value;
+    logic [31:0] expected;
+    int changes;
+    expected = expected_frame_flips;
+    changes = frame_flips_changes;
+    read_register(ADDRESS_FRAME_FLIPS, value);
+    if (frame_flips_changes != changes) begin
+      fail($sformatf("FRAME_FLIPS read %s overlapped a last beat or a core reset", name));
+    end
+    if (value !== expected) begin
+      fail($sformatf("FRAME_FLIPS reads %h %s, expected %h from the beats of egress", value, name, expected));
+    end
+  endtask
+
+  // the same as the first access after a register reset or a clear, from a caller that holds the master
+  task automatic frame_flips_after_reset(input string name);
+    int changes;
+    changes = frame_flips_changes;
+    read_after_register_reset(ADDRESS_FRAME_FLIPS, expected_frame_flips, name);
+    if (frame_flips_changes != changes) begin
+      fail($sformatf("%s read overlapped a last beat or a core reset", name));
+    end
+  endtask
+
+  // a read after every frame's last beat. The next last beat is at least 256 beats away,
+  // so the read always ends before it.
+  task automatic frame_flips_monitor();
+    for (int number = 0; number < flips_frames; number++) begin
+      while (frames_out <= number) begin
+        core_step();
+      end
+      if (frames_out != number + 1) begin
+        fail($sformatf("FRAME_FLIPS was not read between the last beats of frames %0d and %0d", number, number + 1));
+      end
+      expect_frame_flips($sformatf("after frame %0d", number));
+      flips_read++;
+    end
+  endtask
+
+  // a FRAME_FLIPS read while the last beat of a frame waits, the beat accepted at the register
+  // edge that loads the read data (offset 2) or at the core edge before it (offset 1). The read
+  // value is that of the core cycle before the edge at which s_axil_rvalid rises.
+  task automatic read_at_last_beat(input int number, input int offset);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [31:0] expected;
+    longint unsigned address_edge;
+    bit dropped;
+    while (frames_out < number) begin
+      core_step();
+    end
+    last_beat_edge = 0;
+    last_beat_held = 1'b1;
+    while (!(frames_out == number && egress_row == FRAME_ROWS - 1 && m_axis_tvalid && m_axis_tlast)) begin
+      core_step();
+    end
+    core_steps(3);
+    previous = expected_frame_flips;
+    master.lock();
+    fork
+      master.access(1'b0, '0, '0, '0, 0, 0, 1'b1, ADDRESS_FRAME_FLIPS, 0, write_response, read_response, value, dropped);
+      begin
+        do begin
+          @(negedge clk);
+        end while (!(reg_clk_en && s_axil_arvalid && s_axil_arready));
+        address_edge = cycle + 1;
+        last_beat_edge = address_edge + offset;
+        @(negedge clk);
+        if (reg_clk_en) begin
+          fail("the register edges do not alternate with the core edges");
+        end
+        @(negedge clk);
+        if (!reg_clk_en || s_axil_rvalid) begin
+          fail("s_axil_rvalid rose before the register edge after the address");
+        end
+        @(negedge clk);
+        if (!s_axil_rvalid) begin
+          fail("s_axil_rvalid did not rise at the register edge after the address");
+        end
+      end
+    join
+    master.unlock();
+    last_beat_held = 1'b0;
+    if (tlast_edges.size() != number + 1 || tlast_edges[number] != last_beat_edge) begin
+      fail($sformatf("the last beat of frame %0d was not accepted at edge %0d", number, last_beat_edge));
+    end
+    expected = offset == 2 ? previous : expected_frame_flips;
+    if (previous == expected_frame_flips) begin
+      fail($sformatf("frames %0d and %0d give the same FRAME_FLIPS, the read cannot tell them apart", number - 1, number));
+    end
+    if (dropped || read_response !== OKAY || value !== expected) begin
+      fail($sformatf("FRAME_FLIPS reads %h with the last beat of frame %0d accepted %0d edges after the address, expected %h",
+                     value, number, offset, expected));
+    end
+    $display("FRAME_FLIPS read with the last beat of frame %0d accepted %0d edges after the address: %h", number, offset, value);
+  endtask
+
+  task automatic watch_frame_flips(input int frames);
+    flips_frames = frames;
+    flips_read = 0;
+    fork
+      frame_flips_monitor();
+    join_none
+  endtask
+
   // a register reset pulse, driven at register edges, from a caller that holds the master
   task automatic register_reset_pulse(input int length);
     reg_rst_n = 1'b0;
@@ -1129,6 +1264,9 @@
     if (value[31:2] != 0 || value[1] || (value[0] && !hold_set)) begin
       fail($sformatf("STATUS reads %h with no frame in flight", value));
     end
+    while (flips_read < flips_frames) begin
+      core_step();
+    end
   endtask
 
   // row flags of one frame through AXI4-Lite. A sample reads one group of four rows in four,
@@ -1208,6 +1346,7 @@
     write_config(configs[0][16:0]);
     expect_register(ADDRESS_CFG_RELIABILITY, {17'd0, current_config[14:0]}, "CFG_RELIABILITY");
     expect_register(ADDRESS_CFG_OFFSET, {30'd0, current_config[16:15]}, "CFG_OFFSET");
+    watch_frame_flips(case_frames);
     ingress_open = 1'b1;
     wait_beats(frame_first_beat[1] + 10);
     read_register(ADDRESS_STATUS, value);
@@ -1288,21 +1427,31 @@
     join_none
     ingress_open = 1'b1;
 
-    // rst_n in mid-egress, then a beat offered in the first cycle after the reset ends
-    wait_egress(0, 100);
+    // rst_n in mid-egress of frame 1, after frame 0 has left, then a beat offered and a
+    // FRAME_FLIPS read in the first cycle after the reset ends
+    wait_egress(0, FRAME_ROWS);
+    expect_frame_flips("after frame 0");
+    wait_egress(1, 100);
     write_config(configs[2][16:0]);
     use_frames(4);
     ingress_open = 1'b0;
-    $display("rst_n falls at egress row %0d of frame 0", egress_row);
-    core_reset_pulse(6);
+    $display("rst_n falls at egress row %0d of frame 1", egress_row);
+    master.lock();
+    core_reset_pulse(3);
     released = cycle;
     ingress_open_cycle = released + 2;
     ingress_open = 1'b1;
-    core_steps(2);
-    #(drive_delay);
-    if (!s_axis_tvalid || next_beat != frame_first_beat[2] || s_axis_tdata !== beats[next_beat][127:0]) begin
-      fail("the first beat of the next frame is not offered in the first cycle after the core reset");
-    end
+    fork
+      read_after_register_reset(ADDRESS_FRAME_FLIPS, 32'd0, "FRAME_FLIPS after the core reset");
+      begin
+        core_steps(2);
+        #(drive_delay);
+        if (!s_axis_tvalid || next_beat != frame_first_beat[2] || s_axis_tdata !== beats[next_beat][127:0]) begin
+          fail("the first beat of the next frame is not offered in the first cycle after the core reset");
+        end
+      end
+    join
+    master.unlock();
     core_steps(10);
     expect_register(ADDRESS_FRAMES_DONE, 32'd0, "FRAMES_DONE after the core reset");
     expect_register(ADDRESS_LAST_FRAME, 32'd0, "LAST_FRAME after the core reset");
@@ -1333,6 +1482,7 @@
     end
     core_step();
     rst_n = 1'b1;
+    watch_frame_flips(2);
 
     // the rest of the frame is dropped and the next frames decode
     core_steps(10);
@@ -1416,6 +1566,17 @@
       fail($sformatf("IRQ_STATUS reads %h after the register reset, the core's DONE cause was lost", data));
     end
 
+    // FRAME_FLIPS of frame 0 kept across a register reset, read in its first register cycle
+    wait_egress(0, FRAME_ROWS);
+    expect_frame_flips("after frame 0");
+    master.lock();
+    master.step();
+    $display("reg_rst_n falls %0d cycles after the last beat of frame 0", cycle + 1 - tlast_edges[tlast_edges.size() - 1]);
+    register_reset_pulse(2);
+    frame_flips_after_reset("FRAME_FLIPS after the register reset");
+    master.unlock();
+    expect_register_reset_values();
+
     // later frames take the configuration written after the reset
     use_frames(4);
     finish_run();
@@ -1464,6 +1625,7 @@
     master.unlock();
     expect_register_reset_values();
     expect_register(ADDRESS_FRAMES_DROPPED, 32'd0, "FRAMES_DROPPED after both resets");
+    watch_frame_flips(2);
     ingress_open = 1'b1;
     use_frames(3);
     finish_run();
@@ -1485,6 +1647,11 @@
     // so the re-decode waits for the group to complete
     ingress_stall_beat = frame_first_beat[1] + 7;
     ingress_stall_until = 2400;
+    watch_frame_flips(3);
+
+    // the read's core cycle against the last beat's edge, with the beat held until then
+    read_at_last_beat(1, 2);
+    read_at_last_beat(2, 1);
     finish_run();
   endtask
 
@@ -1595,13 +1762,14 @@
     expect_register(ADDRESS_FRAMES_DROPPED, 32'd0, "FRAMES_DROPPED");
     expect_register(ADDRESS_ROWS_CORRECTED, 32'd0, "ROWS_CORRECTED");
     expect_register(ADDRESS_ROWS_FAILED, 32'd0, "ROWS_FAILED");
+    expect_register(ADDRESS_FRAME_FLIPS, 32'd0, "FRAME_FLIPS");
     read_register(ADDRESS_FLAG_RELEASE, value);
     read_register(ADDRESS_COUNTER_CLEAR, value);
     read_register(flag_address(1, 255), value);
 
     // unmapped addresses
     expect_register(12'h02C, 32'd0, "unmapped 0x02C");
-    expect_register(12'h044, 32'd0, "unmapped 0x044");
+    expect_register(12'h048, 32'd0, "unmapped 0x048");
     expect_register(12'h400, 32'd0, "unmapped 0x400");
     expect_register(12'h7FC, 32'd0, "unmapped 0x7FC");
     master.write(12'h02C, 32'hFFFF_FFFF);
@@ -1682,6 +1850,9 @@
     master.write(ADDRESS_COUNTER_CLEAR, 32'd1);
     clear_first_edge = master.last_w_edge;
     clear_last_edge = master.last_b_edge + 8;
+    master.lock();
+    frame_flips_after_reset("FRAME_FLIPS after the counter clear");
+    master.unlock();
     expect_register(ADDRESS_LAST_FRAME, 32'h1_0001, "LAST_FRAME during the counter clear");
 
     // a frame dropped for framing, seen on its own cause
@@ -1756,6 +1927,8 @@
     expect_register(ADDRESS_FRAMES_DROPPED, 32'd0, "FRAMES_DROPPED after a clear");
     expect_register(ADDRESS_ROWS_CORRECTED, 32'd0, "ROWS_CORRECTED after a clear");
     expect_register(ADDRESS_ROWS_FAILED, 32'd0, "ROWS_FAILED after a clear");
+    expect_frame_flips("after a clear");
+    expect_write_ignored(ADDRESS_FRAME_FLIPS, "FRAME_FLIPS after a write");
   endtask
 
   task automatic run_flags();
@@ -1798,6 +1971,7 @@
     end
     start_run(case_frames);
     irq_must_be_low = 1'b1;
+    watch_frame_flips(case_frames);
     ingress_open = 1'b1;
 
     // the next frame's configuration goes in while the previous frame is in flight
@@ -1823,6 +1997,7 @@
     start_run(case_frames);
     irq_must_be_low = 1'b1;
     beat_limit = case_beats;
+    watch_frame_flips(case_frames);
     ingress_open = 1'b1;
     finish_run();
     if (expected_frames_dropped != short_segments + long_segments) begin
@@ -1843,6 +2018,7 @@
     end
     start_run(case_frames);
     master.write(ADDRESS_IRQ_ENABLE, 32'd2);
+    watch_frame_flips(case_frames);
     ingress_open = 1'b1;
     finish_run();
     if (!irq) begin
@@ -1887,6 +2063,9 @@
     register_steps(3);
     rst_n = 1'b1;
     reg_rst_n = 1'b1;
+    master.lock();
+    read_after_register_reset(ADDRESS_FRAME_FLIPS, 32'd0, "FRAME_FLIPS after shift");
+    master.unlock();
     register_steps(2);
     expect_register(ADDRESS_ID, ID_VALUE, "ID after shift");
     expect_register_reset_values();
@@ -1928,6 +2107,8 @@
     config_request = -1;
     config_ready_cycle = 0;
     egress_random_ready = 1'b0;
+    last_beat_held = 1'b0;
+    last_beat_edge = 0;
     background_enable = '0;
     register_check_enable = 1'b0;
     known_check_enable = 1'b0;
diff -ruN a/tb/garut_tb_pkg.sv b/tb/garut_tb_pkg.sv
--- a/tb/garut_tb_pkg.sv	2026-12-21 07:46:11.331849156 +0000
+++ b/tb/garut_tb_pkg.sv	2026-12-21 07:46:12.833222120 +0000
@@ -19,6 +19,7 @@
   localparam logic [11:0] ADDRESS_FRAMES_DROPPED = 12'h038;
   localparam logic [11:0] ADDRESS_ROWS_CORRECTED = 12'h03C;
   localparam logic [11:0] ADDRESS_ROWS_FAILED = 12'h040;
+  localparam logic [11:0] ADDRESS_FRAME_FLIPS = 12'h044;
   localparam logic [11:0] ADDRESS_ROW_FLAGS = 12'h800;
 
   // reset values
