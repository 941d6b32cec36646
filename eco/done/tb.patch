--- a/tb/sie_tb_pkg.sv
+++ b/tb/sie_tb_pkg.sv
@@ -40,7 +40,10 @@
   localparam logic [11:0] REG_COUNT_A = 12'h100;
   localparam logic [11:0] REG_COUNT_B = 12'h180;
 
-  localparam logic [31:0] ID_VALUE = 32'h5349_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5349_4502;
+
+  localparam int STATUS_BUSY = 0;
+  localparam int STATUS_DONE = 2;
 
   localparam int ERROR_RESERVED = 0;
   localparam int ERROR_KEEP = 1;
--- a/tb/sie_tb.sv
+++ b/tb/sie_tb.sv
@@ -196,6 +196,33 @@
   bit unresolved_slices[int];
   int list_epoch;
   int list_passes;
+  bit list_started;
+  bit list_restart;
+
+  // the job list as STATUS.DONE follows it: no list since the core reset, a list
+  // started, or a list ended; a START cut by a reset is settled by the next read
+  localparam int LIST_IDLE = 0;
+  localparam int LIST_RUNNING = 1;
+  localparam int LIST_ENDED = 2;
+  int list_state;
+  bit start_unsure;
+  int status_reads;
+
+  // a one-pass list whose side B end marker is taken a chosen number of edges
+  // before the perform edge of an access
+  localparam int END_FREE = 0;
+  localparam int END_POLL = 1;
+  localparam int END_READ = 2;
+  localparam int END_START = 3;
+  localparam int END_START_READ = 4;
+  localparam int END_RESET = 5;
+  int end_timing;
+  int end_delay;
+  int end_marker_edge[2];
+  int end_busy_delay;
+  int end_done_delay;
+  logic [31:0] end_busy_value;
+  logic [31:0] end_done_value;
 
   function automatic int store_index(job_t job, int side);
     return int'(tuser_of(job, side));
@@ -572,6 +599,9 @@
       if (result.error && !reset_near && epoch == core_epoch && !core_reset_active()) begin
         fail($sformatf("read of 0x%03h ended with ERROR", address));
       end
+      if (ok && address == REG_STATUS) begin
+        check_status(data, reset_near || epoch != core_epoch || core_reset_active());
+      end
     endtask
 
     task reg_write(logic [11:0] address, logic [31:0] data, output bit ok);
@@ -588,8 +618,67 @@
       if (result.error && !reset_near && epoch == core_epoch && !core_reset_active()) begin
         fail($sformatf("write of 0x%08h to 0x%03h ended with ERROR", data, address));
       end
+      if (address == REG_CTRL && data[0]) begin
+        if (result.aborted || reset_near || epoch != core_epoch || core_reset_active()) begin
+          start_unsure = 1'b1;
+        end else if (!result.error) begin
+          start_taken();
+        end
+      end
     endtask
 
+    // STATUS of an idle engine
+    function logic [31:0] idle_status();
+      return list_state == LIST_ENDED ? 32'h4 : 32'h0;
+    endfunction
+
+    // a START written while the model holds BUSY clear is taken, one written while it
+    // holds BUSY set is ignored
+    function void start_taken();
+      if (list_state != LIST_RUNNING) begin
+        list_state = LIST_RUNNING;
+      end
+    endfunction
+
+    // every STATUS read: never BUSY and DONE together, DONE clear from a core reset
+    // until a job list ends, set from the first read that finds BUSY clear after a
+    // START, and kept until the next START or core reset. A read that a core reset
+    // may have met is held to the first rule alone.
+    function void check_status(logic [31:0] value, bit near_reset);
+      status_reads++;
+      busy_with_done : assert (!(value[STATUS_BUSY] && value[STATUS_DONE]))
+        else fail_once("busy with done", $sformatf("STATUS reads 0x%0h, with BUSY and DONE both set", value));
+      if (near_reset) begin
+        return;
+      end
+      if (start_unsure) begin
+        start_unsure = 1'b0;
+        if (value[STATUS_BUSY]) begin
+          list_state = LIST_RUNNING;
+        end
+      end
+      case (list_state)
+        LIST_IDLE: begin
+          done_before_end : assert (!value[STATUS_DONE])
+            else fail_once("done before end", $sformatf("STATUS reads 0x%0h with no job list ended since the core reset",
+                                                        value));
+        end
+        LIST_RUNNING: begin
+          if (!value[STATUS_BUSY]) begin
+            done_at_end : assert (value[STATUS_DONE])
+              else fail_once("done at end", $sformatf("STATUS reads 0x%0h, BUSY clear after a START without DONE",
+                                                      value));
+            list_state = LIST_ENDED;
+          end
+        end
+        default: begin
+          done_kept : assert (value[STATUS_DONE] && !value[STATUS_BUSY])
+            else fail_once("done kept", $sformatf("STATUS reads 0x%0h after a job list ended, with no START or core reset since",
+                                                  value));
+        end
+      endcase
+    endfunction
+
     task read_expect(logic [11:0] address, logic [31:0] expected, string name);
       logic [31:0] value;
       bit ok;
@@ -779,6 +868,9 @@
       sample = hclk_cycle + lead;
       while (perform_edge(sample) < 0) begin
         sample++;
+        if (sample > hclk_cycle + lead + 64) begin
+          stop_run("no hclk edge performs an access at a known clk_core edge: the clocks hold a phase within 0.2 ns");
+        end
       end
       return sample;
     endfunction
@@ -794,6 +886,11 @@
       end
       ahb_transfer_at(ahb_word(REG_CTRL, 1'b1, word), sample, result);
       ok = !result.error && !result.aborted;
+      if (word[0] && ok) begin
+        start_taken();
+      end else if (word[0] && result.aborted) begin
+        start_unsure = 1'b1;
+      end
       if (!ok) begin
         fail($sformatf("CTRL write of 0x%08h ended with %s", word, result.error ? "ERROR" : "an abort"));
       end else if (ahb_sample_edge != sample) begin
@@ -1052,13 +1149,162 @@
       end
     endtask
 
+    // a STATUS read sampled at a chosen hclk edge
+    task timed_status(int sample, output logic [31:0] value);
+      ahb_result_t result;
+      ahb_transfer_at(ahb_word(REG_STATUS, 1'b0, '0), sample, result);
+      value = result.rdata;
+      if (result.error || result.aborted) begin
+        fail($sformatf("STATUS read for hclk edge %0d ended with %s", sample, result.error ? "ERROR" : "an abort"));
+        value = '0;
+      end else if (ahb_sample_edge != sample) begin
+        fail($sformatf("STATUS read for hclk edge %0d sampled at edge %0d", sample, ahb_sample_edge));
+      end else begin
+        check_status(value, 1'b0);
+      end
+    endtask
+
+    // a CTRL write with START, and a STATUS read whose address phase meets the
+    // write's data phase
+    task start_with_read(logic [31:0] word, int sample);
+      ahb_request_t write;
+      ahb_request_t read;
+      ahb_result_t write_result;
+      ahb_result_t read_result;
+      while (hclk_cycle < sample - 1) begin
+        @(posedge hclk);
+        #(0.1);
+      end
+      if (hclk_cycle != sample - 1 || ahb_queue.size() > 0 || ahb_address_valid || ahb_data_valid) begin
+        stop_run($sformatf("START for hclk edge %0d cannot be placed", sample));
+      end
+      if (word[1]) begin
+        clear_edge = perform_edge(sample);
+        clear_lost = '{0, 0, 0};
+        clear_next = '{0, 0, 0};
+      end
+      write = ahb_word(REG_CTRL, 1'b1, word);
+      read = ahb_word(REG_STATUS, 1'b0, '0);
+      ahb_issue(write);
+      ahb_issue(read);
+      ahb_collect(write.id, write_result);
+      ahb_collect(read.id, read_result);
+      if (write_result.error || write_result.aborted || read_result.error || read_result.aborted) begin
+        fail($sformatf("CTRL write of 0x%0h or the STATUS read behind it did not end with OKAY", word));
+        return;
+      end
+      start_taken();
+      check_status(read_result.rdata, 1'b0);
+      if (read_result.rdata[STATUS_BUSY] !== 1'b1 || read_result.rdata[STATUS_DONE] !== 1'b0) begin
+        fail($sformatf("STATUS read right behind CTRL 0x%0h reads 0x%0h, expected BUSY set and DONE clear", word,
+                       read_result.rdata));
+      end
+    endtask
+
+    function void record_end_read(int delay, logic [31:0] value);
+      if (value[STATUS_BUSY]) begin
+        if (delay > end_busy_delay) begin
+          end_busy_delay = delay;
+          end_busy_value = value;
+        end
+      end else if (delay < end_done_delay) begin
+        end_done_delay = delay;
+        end_done_value = value;
+      end
+    endfunction
+
+    // The side B end marker of a one-pass list waits on the spill port and is taken
+    // end_delay edges before the perform edge of an access chosen first, so that
+    // the access lands at a known edge from the list's end. A core reset instead
+    // falls a few edges before the end edge found by the sweep.
+    task time_list_end();
+      logic [31:0] value;
+      int cycles;
+      int sample;
+      int perform;
+      int opening;
+      bit ok;
+      cycles = 0;
+      while (!(end_marker_seen[0] && side_done[1] && pending_total[1] == 0)) begin
+        @(posedge clk_core);
+        cycles++;
+        if (list_aborted()) begin
+          return;
+        end
+        if (cycles > 40000) begin
+          stop_run($sformatf("%s never spilled all its keys", job_text(current_job)));
+        end
+      end
+      wait_core(16);
+      if (end_marker_seen[1]) begin
+        fail("end marker of side B passed the hold");
+      end
+      @(posedge hclk);
+      #(0.1);
+      if (end_timing == END_RESET) begin
+        sample = -1;
+        perform = core_cycle + 6 + end_delay;
+      end else begin
+        sample = clear_sample(1);
+        while (perform_edge(sample) - end_delay < core_cycle + 3) begin
+          sample = clear_sample(sample + 1 - hclk_cycle);
+        end
+        perform = perform_edge(sample);
+      end
+      opening = perform - end_delay;
+      spill_open_first = opening;
+      spill_open_last = opening;
+      spill_window = 1'b1;
+      count_hold = 1'b0;
+      case (end_timing)
+        END_START: begin
+          write_ctrl_at(32'h1, sample, ok);
+          error_model[ERROR_START] = 1'b1;
+        end
+        END_START_READ: begin
+          start_with_read(32'h3, sample);
+          list_restart = 1'b1;
+        end
+        END_RESET: begin
+          while (core_cycle < perform - 6) begin
+            @(posedge clk_core);
+          end
+          core_reset_pin(1'b0);
+          #(8 * core_period_ns);
+          core_reset_pin(1'b1);
+        end
+        default: begin
+          timed_status(sample, value);
+          record_end_read(perform - opening, value);
+        end
+      endcase
+      spill_window = 1'b0;
+      if (end_marker_edge[1] != opening && !list_aborted()) begin
+        fail($sformatf("side B end marker taken at edge %0d, not at edge %0d", end_marker_edge[1], opening));
+      end
+      while (end_timing == END_POLL && value[STATUS_BUSY]) begin
+        @(posedge hclk);
+        #(0.1);
+        sample = clear_sample(1);
+        perform = perform_edge(sample);
+        timed_status(sample, value);
+        record_end_read(perform - opening, value);
+        if (perform - opening > 5000) begin
+          stop_run("BUSY still set 5000 edges after the last output");
+        end
+      end
+      end_timing = END_FREE;
+    endtask
+
     task wait_pass_end();
       logic [31:0] value;
       logic [31:0] status;
       bit ok;
       bit status_ok;
       int limit;
-      if (current_job.kind == JOB_PARTITION && counts_checked(current_job)) begin
+      if (end_timing != END_FREE && current_job.kind == JOB_PARTITION && count_hold) begin
+        time_list_end();
+      end else if (current_job.kind == JOB_PARTITION && counts_checked(current_job)) begin
         check_final_counts(current_job);
       end
       limit = core_cycle + 30000;
@@ -1179,7 +1425,7 @@
       read_expect(REG_PASS_COUNT, 32'(pass_count_model), "PASS_COUNT");
       read_expect(REG_LAST_PASS, last_pass_model, "LAST_PASS");
       if (check_counts) begin
-        check_some_counts("after the job list", 1'b0);
+        check_some_counts(list_restart ? "in the next job list" : "after the job list", list_restart);
       end
       if (list_aborted()) begin
         return;
@@ -1247,14 +1493,19 @@
         first = 1'b0;
       end
       begin_pass(job_stack[0]);
-      write_ctrl(start_word, ok);
+      if (list_started) begin
+        list_started = 1'b0;
+        ok = 1'b1;
+      end else begin
+        write_ctrl(start_word, ok);
+      end
       start_word = 32'h1;
       if (list_aborted()) begin
         return;
       end
       if (!ok) begin
         reg_read(REG_STATUS, value, ok);
-        if (ok && value == 32'h0 && !list_aborted()) begin
+        if (ok && !value[STATUS_BUSY] && !list_aborted()) begin
           reg_write(REG_CTRL, 32'h1, ok);
         end
       end
@@ -1295,9 +1546,15 @@
           break;
         end
       end
-      read_expect(REG_JOB, 32'h0, "JOB after the last pass");
-      read_expect(REG_STATUS, 32'h0, "STATUS after the last pass");
+      if (list_restart) begin
+        read_expect(REG_JOB, job_word(make_job(JOB_PARTITION, 0, '0, 0, 0)), "JOB after a START at the end");
+        read_expect(REG_STATUS, 32'h3, "STATUS after a START at the end");
+      end else begin
+        read_expect(REG_JOB, 32'h0, "JOB after the last pass");
+        read_expect(REG_STATUS, 32'h4, "STATUS after the last pass");
+      end
       check_list_end();
+      list_restart = 1'b0;
       if (list_aborted()) begin
         return;
       end
@@ -2129,7 +2386,7 @@
     task check_idle_registers(int partition);
       read_expect(REG_ID, ID_VALUE, "ID");
       read_expect(REG_CTRL, 32'h0, "CTRL");
-      read_expect(REG_STATUS, 32'h0, "STATUS");
+      read_expect(REG_STATUS, idle_status(), "STATUS");
       read_expect(REG_JOB, 32'h0, "JOB");
       read_expect(REG_PASS_COUNT, 32'(pass_count_model), "PASS_COUNT");
       read_expect(REG_CAPACITY, 32'(capacity_model), "CAPACITY");
@@ -2250,7 +2507,7 @@
       read_expect(REG_CAPACITY, 32'd200, "CAPACITY after AHB resets");
 
       // exit edges at a fixed phase between the clocks
-      read_expect(REG_STATUS, 32'h0, "STATUS before the AHB exit accesses");
+      read_expect(REG_STATUS, 32'h4, "STATUS before the AHB exit accesses");
       restart_core_clock(1.0, 1.25);
       check_ahb_exit();
       restart_core_clock(functional_period_ns, 1.25);
@@ -2495,6 +2752,139 @@
       write_capacity(2047);
       run_list_to_end();
     endtask
+
+    task test_done();
+      key_list_t keys;
+      bit finished;
+      bit ok;
+      check_counts = 1'b1;
+      set_traffic(ORDER_SHUFFLE, 0, 0, 0, 100, 0);
+      end_busy_delay = -1;
+      end_done_delay = NEVER;
+
+      // clear from reset to the first START, whatever else is written
+      read_expect(REG_ID, ID_VALUE, "ID");
+      read_expect(REG_STATUS, 32'h0, "STATUS after reset");
+      write_ctrl(32'h2, ok);
+      write_ctrl(32'hFFFF_FFFE, ok);
+      reg_write(REG_STATUS, 32'hFFFF_FFFF, ok);
+      clear_errors(32'h1F);
+      read_expect(REG_STATUS, 32'h0, "STATUS after writes before the first START");
+
+      // lists of one partition pass: side B is empty, so every pair is
+      random_columns(12, 0, 0);
+      build_column_beats();
+
+      // START with a read right behind it, then reads from the edge of the last output on
+      @(posedge hclk);
+      #(0.1);
+      start_with_read(32'h1, clear_sample(1));
+      list_started = 1'b1;
+      end_timing = END_POLL;
+      end_delay = 0;
+      run_list_to_end();
+      if (end_busy_delay < 0 || end_done_delay == NEVER) begin
+        stop_run("STATUS reads did not find the end of the job list");
+      end
+
+      // the end edge itself, halving the edges between a read with BUSY set and one without
+      while (end_done_delay - end_busy_delay > 1) begin
+        end_timing = END_READ;
+        end_delay = (end_busy_delay + end_done_delay) / 2;
+        run_list_to_end();
+      end
+      note($sformatf("BUSY clears %0d edges after the edge taking the last output: reads performed there and one edge later return 0x%0h and 0x%0h",
+                     end_busy_delay, end_busy_value, end_done_value));
+      if (end_done_value != 32'h4) begin
+        fail($sformatf("first read with BUSY clear returns 0x%0h, expected 0x4", end_done_value));
+      end
+
+      // START at the end edge is ignored, and DONE sets at that edge
+      end_timing = END_START;
+      end_delay = end_busy_delay;
+      run_list_to_end();
+      read_expect(REG_STATUS, 32'h4, "STATUS after START at the end edge");
+      clear_errors(32'h8);
+
+      // START with CLEAR at the first edge with BUSY clear is taken and clears DONE;
+      // an AHB reset and ignored STARTs leave the new list as it is
+      end_timing = END_START_READ;
+      end_delay = end_done_delay;
+      run_list_to_end();
+      pulse_ahb_reset(0.4, 8);
+      wait_ahb_reset_over();
+      read_expect(REG_STATUS, 32'h3, "STATUS after an AHB reset in a job list");
+      reg_write(REG_CTRL, 32'h1, ok);
+      write_ctrl(32'h3, ok);
+      error_model[ERROR_START] = 1'b1;
+      read_expect(REG_STATUS, 32'h3, "STATUS after START while busy");
+      list_started = 1'b1;
+      run_list_to_end();
+      clear_errors(32'h8);
+
+      // a list that ends with a slice unresolved at the last slice level: five keys of
+      // one hash, with every slice bit set so that their slice is the last job
+      write_capacity(0);
+      new_columns();
+      keys.delete();
+      colliding_keys(5, 13, 32'hFFFF_FFE0, level3_value(9'h1FF, 8'h6C, 15'h2D20), 32'h0, 0, keys);
+      column[0] = keys;
+      column[1] = shuffled(keys);
+      build_column_beats();
+      check_counts = 1'b0;
+      start_word = 32'h3;
+      run_list_to_end();
+      check_counts = 1'b1;
+      if (unresolved_slices.num() != 1 || unresolved_model[22:19] != 4'(LAST_SLICE_BITS) ||
+          unresolved_model[31:23] != 9'h1FF) begin
+        fail($sformatf("the list left %0d unresolved slices, the last 0x%08h", unresolved_slices.num(),
+                       unresolved_model));
+      end
+
+      // kept by reads, CLEAR, other writes and an AHB reset alone
+      write_ctrl(32'h2, ok);
+      read_expect(REG_STATUS, 32'h4, "STATUS after CLEAR");
+      write_ctrl(32'hFFFF_FFFC, ok);
+      write_ctrl(32'h0, ok);
+      read_expect(REG_STATUS, 32'h4, "STATUS after CTRL writes without START");
+      write_capacity(CAPACITY_RESET);
+      clear_errors(32'h1F);
+      reg_write(REG_STATUS, 32'h0, ok);
+      reg_write(REG_ID, 32'h0, ok);
+      read_expect(REG_STATUS, 32'h4, "STATUS after writes to other registers");
+      pulse_ahb_reset(0.6, 8);
+      wait_ahb_reset_over();
+      check_idle_registers(13);
+
+      // a core reset in a list leaves DONE clear: while the first job waits, and a few
+      // edges before the end edge
+      @(posedge hclk);
+      #(0.1);
+      start_with_read(32'h1, clear_sample(1));
+      pulse_core_reset(0.3, 8);
+      wait_core_reset_over();
+      read_expect(REG_STATUS, 32'h0, "STATUS after a core reset in a waiting job list");
+      random_columns(12, 0, 0);
+      build_column_beats();
+      end_timing = END_RESET;
+      end_delay = end_busy_delay;
+      run_list(finished);
+      if (finished) begin
+        fail("job list ended before the core reset");
+      end
+      input_flush = 1'b1;
+      wait_core_reset_over();
+      read_expect(REG_STATUS, 32'h0, "STATUS after a core reset at the end of a job list");
+
+      // and one after the end clears it
+      run_list_to_end();
+      pulse_core_reset(0.6, 8);
+      wait_core_reset_over();
+      check_reset_values(1'b0);
+      pulse_ahb_reset(0.2, 8);
+      wait_ahb_reset_over();
+      read_expect(REG_STATUS, 32'h0, "STATUS after an AHB reset with no job list ended");
+    endtask
     // events fall due at most two edges ahead, so four slots suffice
     function void count_event(int counter, int edge_index, int amount);
       stat_due[counter][edge_index % 4] += amount;
@@ -2541,6 +2931,7 @@
       pass_running = 1'b0;
       count_hold = 1'b0;
       barrier_edge = -1;
+      list_state = LIST_IDLE;
       for (int side = 0; side < 2; side++) begin
         for (int p = 0; p < PARTITIONS; p++) begin
           count_model[side][p] = 0;
@@ -2556,6 +2947,7 @@
         pending[side].delete();
         pending_total[side] = 0;
         end_marker_seen[side] = 1'b0;
+        end_marker_edge[side] = -1;
         first_accept_edge[side] = -1;
         last_accept_edge[side] = -1;
         beats_accepted[side] = 0;
@@ -2744,6 +3136,7 @@
           fail($sformatf("end marker of side %0d with %0d keys not yet spilled", side, pending_total[side]));
         end
         end_marker_seen[side] = 1'b1;
+        end_marker_edge[side] = edge_index;
         return;
       end
       if (spill_tlast) begin
@@ -3462,6 +3855,14 @@
     figure_set_cycles = 1;
     list_epoch = 0;
     list_passes = 0;
+    list_started = 1'b0;
+    list_restart = 1'b0;
+    start_unsure = 1'b0;
+    status_reads = 0;
+    end_timing = END_FREE;
+    end_delay = 0;
+    end_busy_delay = -1;
+    end_done_delay = NEVER;
     bench.set_traffic(ORDER_SHUFFLE, 0, 0, 0, 100, 0);
     bench.model_core_reset();
     if (!steer_init()) begin
@@ -3505,10 +3906,12 @@
       "ahbreset": bench.test_ahb_reset();
       "resets": bench.test_resets();
       "scan": bench.test_scan();
+      "done": bench.test_done();
       default: stop_run($sformatf("no test named %s", test_name));
     endcase
 
     bench.wait_core(20);
+    note($sformatf("%0d STATUS reads checked for BUSY and DONE", status_reads));
     if (barrier_passes + barrier_skipped > 0) begin
       note($sformatf("side barrier: largest gap %0d edges over %0d set passes, %0d passes not timed", barrier_max,
                      barrier_passes, barrier_skipped));
--- a/tests/bridge/bridge_tb.sv
+++ b/tests/bridge/bridge_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] REG_COUNT_A = 12'h100;
   localparam logic [11:0] REG_COUNT_B = 12'h180;
 
-  localparam logic [31:0] ID_VALUE = 32'h5349_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5349_4502;
   localparam logic [31:0] JOB_VALUE = 32'hB4D2_A5C9;
   localparam logic [1:0] LAST_PASS_VALUE = 2'b10;
   localparam int ERROR_START = 3;
@@ -34,6 +34,10 @@
   localparam int KIND_WRITE = 1;
   localparam int KIND_START = 2;
 
+  localparam int LIST_ENDED = 0;
+  localparam int LIST_RUNNING = 1;
+  localparam int LIST_NONE = 2;
+
   // settings
   real core_period;
   int seed;
@@ -582,6 +586,7 @@
   logic [10:0] capacity_model;
   logic [4:0] error_model;
   bit busy_model;
+  bit done_model;
 
   function automatic bit word_access(request_t request);
     return request.trans[1] && request.size == 3'd2 && request.address[1:0] == 2'd0;
@@ -601,7 +606,7 @@
     end
     case (index[3:0])
       4'h0: return ID_VALUE;
-      4'h2: return {31'd0, busy_model};
+      4'h2: return {29'd0, done_model, 1'b0, busy_model};
       4'h3: return JOB_VALUE;
       4'h4: return pass_count;
       4'h5: return {21'd0, capacity_model};
@@ -645,6 +650,8 @@
     end else if (offset == REG_CTRL && request.wdata[0]) begin
       if (busy_model) begin
         error_model[ERROR_START] = 1'b1;
+      end else begin
+        done_model = 1'b0;
       end
       busy_model = 1'b1;
     end
@@ -659,11 +666,20 @@
     return value;
   endfunction
 
+  // the list ends as busy falls, and STATUS shows DONE from then on
   task automatic release_busy();
+    request_t request;
+    result_t result;
+    if (busy === 1'b1) begin
+      done_model = 1'b1;
+    end
     busy_release = 1'b1;
     repeat (2) @(posedge clk_core);
     busy_release = 1'b0;
     busy_model = 1'b0;
+    request = word(REG_STATUS, 1'b0, random32());
+    transfer(request, result);
+    check_model(request, result, "STATUS read at the end of a job list");
   endtask
 
   task automatic clear_errors();
@@ -755,6 +771,40 @@
     end
   endtask
 
+  // rst_core_n at its minimum, with the bus at rest
+  task automatic core_reset_alone();
+    settle();
+    core_reset_pin(1'b0);
+    #(RESET_CYCLES * core_period);
+    core_reset_pin(1'b1);
+    while (core_edges < core_rise_edge + 5) begin
+      @(posedge clk_core);
+    end
+    capacity_model = 11'(CAPACITY_DEFAULT);
+    busy_model = 1'b0;
+    done_model = 1'b0;
+    error_model = 5'd0;
+  endtask
+
+  // the job list that a trial meets: ended, running, or none since a core reset
+  task automatic prepare_list(int list);
+    result_t result;
+    request_t request;
+    if (list == LIST_NONE) begin
+      core_reset_alone();
+      return;
+    end
+    if (!busy_model) begin
+      request = word(REG_CTRL, 1'b1, 32'h1);
+      transfer(request, result);
+      check_model(request, result, "START");
+    end
+    if (list == LIST_ENDED) begin
+      settle();
+      release_busy();
+    end
+  endtask
+
   // statistics of the AHB reset sweep
   int cut_writes;
   int cut_passed;
@@ -767,7 +817,7 @@
   // An access is met by hresetn at its minimum length offset ns after its
   // address is driven, and further accesses follow at once, the first with
   // its address phase at edge exit_edge after hresetn rises.
-  task automatic ahb_reset_trial(int kind, real offset, int exit_edge);
+  task automatic ahb_reset_trial(int kind, real offset, int exit_edge, int list);
     request_t request;
     request_t follow[$];
     int under_id;
@@ -783,6 +833,7 @@
     bit late;
     string name;
 
+    prepare_list(list);
     settle();
     tag = tag + 16'd1;
     old_capacity = capacity_model;
@@ -906,9 +957,13 @@
     if (after[4].rdata !== 32'd0) begin
       fail($sformatf("ERROR reads 0x%08h after a %s met an AHB reset", after[4].rdata, name));
     end
-    if (after[5].rdata !== {31'd0, start_count > 0}) begin
-      fail($sformatf("STATUS reads 0x%08h after a %s met an AHB reset, %0d START pulses", after[5].rdata, name,
-                     start_count));
+    if (start_count > 0) begin
+      busy_model = 1'b1;
+      done_model = 1'b0;
+    end
+    if (after[5].rdata !== expected_read(REG_STATUS)) begin
+      fail($sformatf("STATUS reads 0x%08h after a %s met an AHB reset, %0d START pulses, expected 0x%08h", after[5].rdata,
+                     name, start_count, expected_read(REG_STATUS)));
     end
 
     if (kind != KIND_READ && !completed) begin
@@ -950,9 +1005,10 @@
     trials = 0;
     for (int kind = KIND_READ; kind <= KIND_START; kind++) begin
       for (int cycle = 0; cycle <= cycles[kind] + 1; cycle++) begin
+        // a START trial never meets a running list, which would ignore it
         for (int half = 0; half < 2; half++) begin
           ahb_reset_trial(kind, cycle * AHB_PERIOD + half * 0.95 + 0.05 + random_below(900) / 1000.0,
-                          1 + trials % 6);
+                          1 + trials % 6, kind == KIND_START && trials % 3 == LIST_RUNNING ? LIST_ENDED : trials % 3);
           trials++;
         end
       end
@@ -974,7 +1030,7 @@
   int core_errors;
   int core_inside;
 
-  task automatic core_reset_trial(bit write, real offset);
+  task automatic core_reset_trial(bit write, real offset, int list);
     request_t requests[$];
     result_t outcome[$];
     int ids[$];
@@ -988,6 +1044,7 @@
     result_t result;
     string name;
 
+    prepare_list(list);
     settle();
     tag = tag + 16'd1;
     old_capacity = capacity_model;
@@ -1091,6 +1148,7 @@
     end
     capacity_model = final_value[10:0];
     busy_model = 1'b0;
+    done_model = 1'b0;
     error_model = 5'd0;
   endtask
 
@@ -1101,8 +1159,9 @@
     core_inside = 0;
     for (int write = 0; write < 2; write++) begin
       for (int cycle = 0; cycle <= cycles + 1; cycle++) begin
+        // the two halves of a cycle meet an ended list and a running one
         for (int half = 0; half < 2; half++) begin
-          core_reset_trial(write[0], cycle * AHB_PERIOD + half * 0.95 + 0.05 + random_below(900) / 1000.0);
+          core_reset_trial(write[0], cycle * AHB_PERIOD + half * 0.95 + 0.05 + random_below(900) / 1000.0, half);
         end
       end
     end
@@ -1162,6 +1221,7 @@
     capacity_model = 11'(CAPACITY_DEFAULT);
     error_model = 5'd0;
     busy_model = 1'b0;
+    done_model = 1'b0;
     settings_ready = 1'b1;
     note($sformatf("seed %0d, clk_core %0.3f ns, hclk %0.3f ns, hresetn held %0.3f ns%s", seed, core_period,
                    AHB_PERIOD, ahb_reset_length(), hclk_only ? " (8 hclk cycles only)" : ""));
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -264,7 +264,7 @@
     join
 
     register_read(12'h000, data);
-    if (data !== 32'h5349_4501) fail($sformatf("ID read 0x%08h", data));
+    if (data !== 32'h5349_4502) fail($sformatf("ID read 0x%08h", data));
 
     register_write(12'h004, 32'h1);
     partition_pass();
