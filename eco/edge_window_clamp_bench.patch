--- a/model/cfeb_model.sv
+++ b/model/cfeb_model.sv
@@ -65,6 +65,17 @@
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
@@ -555,7 +566,7 @@
         layer_sample = {read_words[slot][2][32 * layer +: 32], read_words[slot][1][32 * layer +: 32],
                         read_words[slot][0][32 * layer +: 32]};
         for (int position = 0; position < 5; position++) begin
-          strip = slot_strip[slot] - 2 + position;
+          strip = window_start(slot_strip[slot]) + position;
           index = (offset * 6 + layer) * 5 + position;
           value = (strip >= 0 && strip <= 7) ? int'(layer_sample[12 * strip +: 12]) : 0;
           slot_raw[slot][12 * index +: 12] = 12'(value);
@@ -851,7 +862,7 @@
       logic [15:0] crc;
 
       slot = readout_queue[0];
-      start = slot_strip[slot] - 2;
+      start = window_start(slot_strip[slot]);
       stream = '0;
       for (int offset = 0; offset < 8; offset++) begin
         for (int layer = 0; layer < 6; layer++) begin
--- a/tb/cfeb_tb.sv
+++ b/tb/cfeb_tb.sv
@@ -1769,7 +1769,7 @@
 
   // WINDOW START AND PEDESTAL INDEX AT THE BAND EDGES
   // Pedestals step by 50 from strip to strip, so a pedestal taken from the wrong strip shows in every value.
-  int edge_starts [8] = '{-2, -1, 0, 1, 2, 3, 4, 5};
+  int edge_starts [8] = '{0, 0, 0, 1, 2, 3, 3, 3};
 
   function automatic int edge_pedestal(int layer, int strip);
     return 20 + 50 * strip + 5 * layer;
