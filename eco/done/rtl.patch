diff --git a/rtl/sie_registers.sv b/rtl/sie_registers.sv
index 7f9e3b2..e0cac4e 100644
--- a/rtl/sie_registers.sv
+++ b/rtl/sie_registers.sv
@@ -37,7 +37,7 @@ module sie_registers
   input  logic                 error_tuser
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5349_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5349_4502;
 
   // word offsets
   localparam logic [3:0] WORD_ID = 4'h0;
@@ -87,6 +87,8 @@ module sie_registers
   logic [31:0] spill_beats;
   logic [31:0] results;
   logic        clear_statistics;
+  logic        list_started;
+  logic        done;
 
   // request from the AHB side
   sie_sync #(.WIDTH(1)) u_request_sync (
@@ -179,6 +181,21 @@ module sie_registers
     end
   end
 
+  // STATUS.DONE: a job list has been started since the core reset and none
+  // runs. DONE therefore sets at the edge at which BUSY clears as a job list
+  // ends, by its last pass or by an overflow at the last slice level, and
+  // clears at the edge at which BUSY sets for the next START taken. A START
+  // that is ignored, CLEAR and an AHB reset leave it as it is.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      list_started <= 1'b0;
+    end else if (start) begin
+      list_started <= 1'b1;
+    end
+  end
+
+  assign done = list_started & ~busy;
+
   // CAPACITY
   logic capacity_clk;
 
@@ -273,7 +290,7 @@ module sie_registers
   always_comb begin
     case (access_address[3:0])
       WORD_ID:          local_read = ID_VALUE;
-      WORD_STATUS:      local_read = {30'd0, waiting, busy};
+      WORD_STATUS:      local_read = {29'd0, done, waiting, busy};
       WORD_JOB:         local_read = job_word;
       WORD_PASS_COUNT:  local_read = pass_count;
       WORD_CAPACITY:    local_read = {21'd0, capacity};
