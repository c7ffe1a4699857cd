--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -995,9 +995,9 @@
 def case_zero_search():
     case = Case("zero_search", "A 2 MHz STF followed by samples of exact zero. SEARCH_OFFSET = 330 puts every "
                                "searched position, and the one 128 before it, among the zeros, so every metric is 0 "
-                               "and the lowest position wins the tie. XCORR_THRESHOLD = 0 confirms it, and the "
-                               "confirmation 128 positions earlier also ties. LOOP_PERIODS = 0 takes the coarse "
-                               "estimate as the word. CFO -8.3 kHz.", offset=33)
+                               "and the lowest position wins the tie. XCORR_THRESHOLD = 0 acts as 1, so the peak "
+                               "of metric 0 is not confirmed and the packet aborts after its search. LOOP_PERIODS = 0 "
+                               "takes the coarse estimate as the word. CFO -8.3 kHz.", offset=33)
     case.write(0x06, 0)
     case.write(0x07, 330)
     case.write(0x08, 96)
--- a/model/styrax_model.py
+++ b/model/styrax_model.py
@@ -780,7 +780,8 @@
         # Search the 2 MHz subband and confirm
         search = Search(first[2], first[2] + regs.length - 1)
         search.peak_position, search.peak_metric = peak_search(histories[2], 2, search.first, search.last)
-        search.confirmed = search.peak_metric >= 128 * regs.xcorr_threshold
+        # A peak below 128 is never confirmed, so that an XCORR_THRESHOLD of 0 acts as 1
+        search.confirmed = search.peak_metric >= 128 * max(regs.xcorr_threshold, 1)
         result.searches[2] = search
         start_min, start_max = self.correction_bounds(packet, n1)
         end_min, end_max = self.confirm(histories[2], search, start_min, start_max)
@@ -804,7 +805,7 @@
         second = Search(first[1], first[1] + regs.length - 1)
         second.peak_position, second.peak_metric = peak_search(histories[1], 1, second.first, second.last)
         second.timing = second.peak_position
-        second.confirmed = second.peak_metric >= 128 * regs.xcorr_threshold
+        second.confirmed = second.peak_metric >= 128 * max(regs.xcorr_threshold, 1)
         result.searches[1] = second
         end_min, _ = self.search_end(1, end_min, end_min, second.first, regs.length)
         _, end_max = self.search_end(1, end_max, end_max, second.first, regs.length)
--- a/rtl/xcorr_peak.sv
+++ b/rtl/xcorr_peak.sv
@@ -216,7 +216,8 @@
       peak_metric <= '0;
     end else if (decided && !xcorr_done) begin
       xcorr_done <= 1'b1;
-      xcorr_found <= found;
+      // A peak below 128 is never confirmed, so that an XCORR_THRESHOLD of 0 acts as 1
+      xcorr_found <= found && (best_metric[METRIC_WIDTH-1:7] != '0);
       xcorr_beats_rival <= best_metric > rival_metric;
       timing_index <= search_start + 16'(best_offset) - (confirm_earlier ? 16'd128 : 16'd0);
       peak_metric <= best_metric;
