diff -ruN a/model/korhogo_model.sv b/model/korhogo_model.sv
--- a/model/korhogo_model.sv
+++ b/model/korhogo_model.sv
@@ -258,18 +258,22 @@
     return (bin < 64) ? bin : bin - 128;
   endfunction
 
+  // DC_WIDTH exists in revision B only. Its default of 0 leaves out bin 0
+  // alone, as DC exclusion does in the earlier revisions.
   function automatic bit bin_compared(int bin, bit dc_exclude, longint win_lo, longint win_hi,
-                                      longint step_word, longint bin_word, bit upper = 1'b0);
+                                      longint step_word, longint bin_word, bit upper = 1'b0,
+                                      int dc_width = 0);
     /*verilator no_inline_task*/
-    longint frequency = step_word + longint'(signed_bin(bin, upper)) * bin_word;
-    if (dc_exclude && bin == 0)
+    int     offset    = signed_bin(bin, upper);
+    longint frequency = step_word + longint'(offset) * bin_word;
+    if (dc_exclude && offset <= dc_width && offset >= -dc_width)
       return 1'b0;
     return (frequency >= win_lo) && (frequency <= win_hi);
   endfunction
 
   function automatic peak_t peak_decision(spectrum_t total, bit dc_exclude, longint win_lo,
                                           longint win_hi, longint step_word, longint bin_word,
-                                          longint threshold);
+                                          longint threshold, int dc_width = 0);
     /*verilator no_inline_task*/
     peak_t result;
     result.detect = 1'b0;
@@ -279,7 +283,7 @@
     result.value  = 0;
     result.sum    = 0;
     for (int k = 0; k < 128; k++) begin
-      if (bin_compared(k, dc_exclude, win_lo, win_hi, step_word, bin_word, result.upper)) begin
+      if (bin_compared(k, dc_exclude, win_lo, win_hi, step_word, bin_word, result.upper, dc_width)) begin
         if (result.count == 0 || total[k] > result.value) begin
           result.value = total[k];
           result.bin   = k;
diff -ruN a/model/korhogo_model_test.sv b/model/korhogo_model_test.sv
--- a/model/korhogo_model_test.sv
+++ b/model/korhogo_model_test.sv
@@ -236,6 +236,89 @@
       end
     end
 
+    // DC width of revision B
+    begin
+      spectrum_t total;
+      peak_t peak, earlier;
+      int masked_count;
+      bit masked;
+      int expected_bin [4];
+
+      // masked bins by width, against a window that holds every bin
+      for (int width = 0; width < 4; width++) begin
+        masked_count = 0;
+        for (int k = 0; k < 128; k++) begin
+          masked = !bin_compared(k, 1'b1, 0, 100000, 50000, 4, 1'b0, width);
+          masked_count += masked;
+          if (masked != (k <= width || k >= 128 - width)) begin
+            $display("FAIL DC width %0d: bin %0d masked %0d", width, k, masked);
+            failures++;
+          end
+          if (!bin_compared(k, 1'b0, 0, 100000, 50000, 4, 1'b0, width)) begin
+            $display("FAIL DC width %0d masks bin %0d with DC exclusion off", width, k);
+            failures++;
+          end
+        end
+        if (masked_count != 2 * width + 1) begin
+          $display("FAIL DC width %0d masks %0d bins", width, masked_count);
+          failures++;
+        end
+      end
+      if (bin_compared(3, 1'b1, 0, 100000, 50000, 4, 1'b0, 3) || bin_compared(125, 1'b1, 0, 100000, 50000, 4, 1'b0, 3) ||
+          !bin_compared(4, 1'b1, 0, 100000, 50000, 4, 1'b0, 3) || !bin_compared(124, 1'b1, 0, 100000, 50000, 4, 1'b0, 3)) begin
+        $display("FAIL DC width 3 edges");
+        failures++;
+      end
+
+      // tones beside bin 0
+      expected_bin = '{1, 126, 3, 4};
+      for (int k = 0; k < 128; k++)
+        total[k] = 100;
+      total[0]   = 9000;
+      total[1]   = 8000;
+      total[126] = 7000;
+      total[3]   = 5000;
+      total[4]   = 2000;
+      total[124] = 2000;
+      for (int width = 0; width < 4; width++) begin
+        peak = peak_decision(total, 1'b1, 0, 100000, 50000, 4, 16 * 4, width);
+        if (peak.count != 127 - 2 * width || peak.bin != expected_bin[width]) begin
+          $display("FAIL DC width %0d tones: count %0d bin %0d", width, peak.count, peak.bin);
+          failures++;
+        end
+      end
+      // width 3 keeps bins 4 and 124 at 2000 and 119 bins at 100: 2000 * 121 * 16 against 64 * 15900
+      peak = peak_decision(total, 1'b1, 0, 100000, 50000, 4, 16 * 4, 3);
+      if (peak.value != 2000 || peak.sum != 119 * 100 + 4000 || !peak.detect) begin
+        $display("FAIL DC width 3 decision: value %0d sum %0d detect %0d", peak.value, peak.sum, peak.detect);
+        failures++;
+      end
+      peak = peak_decision(total, 1'b0, 0, 100000, 50000, 4, 16 * 4, 3);
+      if (peak.count != 128 || peak.bin != 0) begin
+        $display("FAIL DC width without exclusion: count %0d bin %0d", peak.count, peak.bin);
+        failures++;
+      end
+      earlier = peak_decision(total, 1'b1, 0, 100000, 50000, 4, 16 * 4);
+      peak    = peak_decision(total, 1'b1, 0, 100000, 50000, 4, 16 * 4, 0);
+      if (earlier != peak) begin
+        $display("FAIL DC width 0 differs from the earlier revisions");
+        failures++;
+      end
+
+      // every bin masked: the window holds bins -2 to 2
+      peak = peak_decision(total, 1'b1, 992, 1008, 1000, 4, 16 * 4, 2);
+      if (peak.count != 0 || peak.detect || peak.bin != 0 || peak.value != 0 || peak.sum != 0) begin
+        $display("FAIL every bin masked: count %0d detect %0d bin %0d value %0d sum %0d",
+                 peak.count, peak.detect, peak.bin, peak.value, peak.sum);
+        failures++;
+      end
+      peak = peak_decision(total, 1'b1, 992, 1008, 1000, 4, 16 * 4, 1);
+      if (peak.count != 2 || peak.bin != 126 || peak.sum != 7100) begin
+        $display("FAIL window of bins -2 to 2, width 1: count %0d bin %0d sum %0d", peak.count, peak.bin, peak.sum);
+        failures++;
+      end
+    end
+
     // FLL discriminator sign
     begin
       logic [63:0] word, previous;
