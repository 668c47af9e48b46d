--- a/rtl/copy_engine.sv
+++ b/rtl/copy_engine.sv
@@ -7,7 +7,7 @@
   input  logic [2:0]  capture_slot,
   input  logic [2:0]  pt_strip,
   input  logic [6:0]  pt_ring,
-  output logic [3:0]  window_start,     // signed, -2 to 5
+  output logic [3:0]  window_start,     // 0 to 3
   output logic        capture_busy,
   output logic        capture_end,
   output logic [6:0]  capture_len,
@@ -37,11 +37,25 @@
   localparam logic [7:0] LAST_ADDRESS   = 8'd239;
 
   // WINDOW CONTROL
+  // A window that would cross the band edge is moved inside it, so it covers
+  // strips 0 to 4 for keys 0 to 2 and strips 3 to 7 for keys 5 to 7.
+  logic [3:0] clamped_start;
+
+  always_comb begin
+    if (pt_strip < 3'd2) begin
+      clamped_start = 4'd0;
+    end else if (pt_strip > 3'd5) begin
+      clamped_start = 4'd3;
+    end else begin
+      clamped_start = {1'b0, pt_strip} - 4'd2;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       window_start <= 4'd0;
     end else if (capture_start) begin
-      window_start <= {1'b0, pt_strip} - 4'd2;
+      window_start <= clamped_start;
     end
   end
 
