--- a/model/cfeb_model.sv
+++ b/model/cfeb_model.sv
@@ -62,6 +62,17 @@
     return -((1 - value) / 2);
   endfunction
 
+  // The window is kept inside the band, so it starts at strip 0 to 3.
+  function automatic int window_start(int strip);
+    if (strip < 2) begin
+      return 0;
+    end
+    if (strip > 5) begin
+      return 3;
+    end
+    return strip - 2;
+  endfunction
+
   function automatic int charge_of(sample_t sample, int layer, int strip);
     return int'(sample[12 * (8 * layer + strip) +: 12]);
   endfunction
@@ -476,7 +487,7 @@
       end
       for (int layer = 0; layer < 6; layer++) begin
         for (int position = 0; position < 5; position++) begin
-          strip = slot_strip[slot] - 2 + position;
+          strip = window_start(slot_strip[slot]) + position;
           index = (offset * 6 + layer) * 5 + position;
           value = (strip >= 0 && strip <= 7) ? charge_of(history[number % HISTORY], layer, strip) : 0;
           slot_raw[slot][12 * index +: 12] = 12'(value);
@@ -762,7 +773,7 @@
       logic [15:0] crc;
 
       slot = readout_queue[0];
-      start = slot_strip[slot] - 2;
+      start = window_start(slot_strip[slot]);
       stream = '0;
       for (int offset = 0; offset < 8; offset++) begin
         for (int layer = 0; layer < 6; layer++) begin
