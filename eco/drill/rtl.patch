--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -77,6 +77,7 @@
   logic perform_write;
   logic [15:0] detect_count;
   logic [15:0] abort_count;
+  logic count_overflow;
   logic [15:0] scratch;
   logic [15:0] register_value;
   logic config_clk;
@@ -186,13 +187,17 @@
     if (!rst_n) begin
       detect_count <= '0;
       abort_count <= '0;
+      count_overflow <= 1'b0;
     end else begin
-      if (detect_event) begin
+      if (detect_event && detect_count != 16'hFFFF) begin
         detect_count <= detect_count + 16'd1;
       end
-      if (abort_event) begin
+      if (abort_event && abort_count != 16'hFFFF) begin
         abort_count <= abort_count + 16'd1;
       end
+      if ((detect_event && detect_count == 16'hFFFF) || (abort_event && abort_count == 16'hFFFF)) begin
+        count_overflow <= 1'b1;
+      end
     end
   end
 
@@ -202,7 +207,7 @@
     case (access_address)
       ADDRESS_ID: register_value = BLOCK_ID;
       ADDRESS_CONTROL: register_value = {14'd0, auto_rearm, control_enable};
-      ADDRESS_STATUS: register_value = {7'd0, packet_dual, packet_confirmed, fe_agc_freeze, detect_subband, packet_bandwidth, state};
+      ADDRESS_STATUS: register_value = {6'd0, count_overflow, packet_dual, packet_confirmed, fe_agc_freeze, detect_subband, packet_bandwidth, state};
       ADDRESS_THRESHOLD: register_value = {7'd0, reject_enable, half_shift, full_shift};
       ADDRESS_PLATEAU_BW2: register_value = {6'd0, plateau_bw2};
       ADDRESS_PLATEAU_BW1: register_value = {6'd0, plateau_bw1};
