--- a/rtl/sie_registers.sv
+++ b/rtl/sie_registers.sv
@@ -85,6 +85,7 @@
   logic [31:0] keys_in;
   logic [31:0] spill_beats;
   logic [31:0] results;
+  logic        clear_statistics;
 
   // request from the AHB side
   sie_sync #(.WIDTH(1)) u_request_sync (
@@ -214,8 +215,11 @@
     end
   end
 
+  // CTRL.CLEAR wins over an event counted at the same edge
+  assign clear_statistics = write_enable & (access_address[3:0] == WORD_CTRL) & access_data[1];
+
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (core_reset | clear_statistics) begin
       keys_in <= 32'd0;
       spill_beats <= 32'd0;
       results <= 32'd0;
