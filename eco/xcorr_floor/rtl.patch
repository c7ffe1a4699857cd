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
