--- a/rtl/mcr_stats.sv
+++ b/rtl/mcr_stats.sv
@@ -231,22 +231,29 @@
     end
   end
 
+  // The snapshot takes no reset, so that a core reset never changes it
+  // under a capture of the TAP. A request still high when the core leaves
+  // reset is served again. Such a copy ends within a few cycles of the
+  // request's fall, and the TAP reads the snapshot only after that fall.
+  always_ff @(posedge clk) begin
+    if (select_valid_q) begin
+      {snapshot_carry_q, snapshot_count} <= selected;
+    end else if (sample_valid_q) begin
+      snapshot_count[47:LOW] <= snapshot_count[47:LOW] + HIGH'(snapshot_carry_q);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      select_valid_q   <= 1'b0;
-      sample_valid_q   <= 1'b0;
-      snapshot_ack     <= 1'b0;
-      snapshot_carry_q <= 1'b0;
-      snapshot_count   <= '0;
+      select_valid_q <= 1'b0;
+      sample_valid_q <= 1'b0;
+      snapshot_ack   <= 1'b0;
     end else begin
       select_valid_q <= select;
       sample_valid_q <= select_valid_q;
-      if (select_valid_q) begin
-        {snapshot_carry_q, snapshot_count} <= selected;
-      end else if (sample_valid_q) begin
-        snapshot_ack           <= 1'b1;
-        snapshot_count[47:LOW] <= snapshot_count[47:LOW] + HIGH'(snapshot_carry_q);
-      end else if (!snapshot_req) begin
+      if (sample_valid_q) begin
+        snapshot_ack <= 1'b1;
+      end else if (!snapshot_req && !select_valid_q) begin
         snapshot_ack <= 1'b0;
       end
     end
--- a/rtl/mcr_tap.sv
+++ b/rtl/mcr_tap.sv
@@ -107,6 +107,39 @@
   end
 
   // --------------------------------------------------------------------------
+  // MBIST result
+  // --------------------------------------------------------------------------
+  // The pass bits come from core_clk without a synchronizer. They stand still
+  // from before done rises until a core reset clears them, and a core reset
+  // reaches the synchronized done two tck edges after it has cleared them.
+  // So the TAP copies the pass bits at the edge at which the synchronized
+  // done first reads 1, and reports done only once that done has read 1 at
+  // three more edges: the last of them samples done a full tck cycle after
+  // the copy, so the core was still out of reset when the copy was taken.
+  // Once the synchronized done falls, done reads 0 at the next edge.
+  logic [55:0] mbist_pass_q;
+  logic [1:0]  mbist_seen_q;
+  logic        mbist_done_q;
+
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      mbist_pass_q <= '0;
+      mbist_seen_q <= '0;
+      mbist_done_q <= 1'b0;
+    end else if (!mbist_done) begin
+      mbist_seen_q <= '0;
+      mbist_done_q <= 1'b0;
+    end else if (mbist_seen_q != 2'd3) begin
+      if (mbist_seen_q == 2'd0) begin
+        mbist_pass_q <= mbist_pass;
+      end
+      mbist_seen_q <= mbist_seen_q + 2'd1;
+    end else begin
+      mbist_done_q <= 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Data registers
   // --------------------------------------------------------------------------
   // One shift register serves every data register. tdi enters at the
@@ -117,9 +150,10 @@
   logic [5:0]  dr_top;
   logic        stat_stable;
 
-  // The counter snapshot is read only while no request is waiting for its
-  // acknowledge, and the pass bits only once done is seen.
-  assign stat_stable = !stat_req || stat_ack;
+  // The counter snapshot is read only while no request is high. A core reset
+  // after the acknowledge can start a second copy until the request is seen
+  // low, which ends within a few core_clk cycles of the request's fall.
+  assign stat_stable = !stat_req;
 
   always_comb begin
     dr_capture = '0;
@@ -133,7 +167,7 @@
         dr_top = 6'd0;
       end
       IR_MBIST_STAT: begin
-        dr_capture = {mbist_pass & {56{mbist_done}}, mbist_done, mbist_running};
+        dr_capture = {mbist_pass_q & {56{mbist_done_q}}, mbist_done_q, mbist_running};
         dr_top     = 6'd57;
       end
       IR_STAT_SEL: begin
