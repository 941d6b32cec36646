--- a/tb/sie_tb.sv
+++ b/tb/sie_tb.sv
@@ -143,6 +143,16 @@
   int spill_counts[2][PARTITIONS];
   bit count_hold;
 
+  // statistics events wait for their counting edge, where a clear may meet them
+  localparam int STAT_KEYS_IN = 0;
+  localparam int STAT_SPILL_BEATS = 1;
+  localparam int STAT_RESULTS = 2;
+  int stat_due[3][4];
+  int clear_edge;
+  int last_clear_edge;
+  int clear_lost[3];
+  int clear_next[3];
+
   // the pass in progress
   job_t current_job;
   bit job_active;
@@ -157,6 +167,7 @@
   int bucket_fill[BUCKETS];
   bit overflow_expected;
   int completed[key_t];
+  int result_edges[key_t];
   bit emitted[key_t];
   bit end_beat_seen;
   int end_beat_edge;
@@ -245,6 +256,10 @@
   int spill_stall_left;
   bit idle_quiet;
   int spill_trickle;
+  int input_release_edge;
+  bit spill_window;
+  int spill_open_first;
+  int spill_open_last;
   bit trickle_open;
   int held_cycles;
   bit partition_running;
@@ -349,6 +364,13 @@
   // software: pass hooks
   int capacity_during_pass;
   bit start_during_pass;
+  logic [31:0] start_during_word;
+  logic [31:0] start_word;
+  logic [1:0] clear_mid_kind;
+  int clear_mid_after;
+  bit clear_check_at_end;
+  bit edge_clear_list;
+  int edge_clear_pair;
   bit race_during_pass;
   beat_list_t race_beats;
   bit malformed_set_pass;
@@ -633,7 +655,11 @@
           beats = race_beats;
           race_during_pass = 1'b0;
         end
-        if (!(side == 0 && skip_side_a)) begin
+        if (edge_clear_list && side == 0 && job.level == 0) begin
+          clear_at_input_edges(beats);
+        end else if (edge_clear_list && side == 1 && job.kind == JOB_SET && job.path == 15'(edge_clear_pair)) begin
+          clear_at_result_edges(beats);
+        end else if (!(side == 0 && skip_side_a)) begin
           foreach (beats[i]) begin
             input_queue.push_back(beats[i]);
           end
@@ -643,7 +669,7 @@
           capacity_during_pass = -1;
         end
         if (side == 0 && start_during_pass) begin
-          reg_write(REG_CTRL, 32'h1, ok);
+          write_ctrl(start_during_word, ok);
           if (ok) begin
             error_model[ERROR_START] = 1'b1;
           end
@@ -653,6 +679,9 @@
           return;
         end
       end
+      if (job.kind == clear_mid_kind) begin
+        clear_mid_traffic(job);
+      end
       poll_during_stream(job);
       wait_input_drained(20000 + 40 * total);
     endtask
@@ -728,6 +757,223 @@
                      kept, late));
     endtask
 
+    // the clk_core edge that performs an access sampled at hclk edge sample, or -1 where
+    // a clk_core edge lies within 0.2 ns of the hclk edge that passes the access on, as
+    // the perform edge may then move by a cycle
+    function int perform_edge(int sample);
+      real since;
+      real phase;
+      int whole;
+      since = hclk_edge_ns + (sample + 3 - hclk_cycle) * hclk_period_ns - core_edge_ns;
+      whole = int'($floor(since / core_period_ns));
+      phase = since - whole * core_period_ns;
+      if (phase <= 0.2 || core_period_ns - phase <= 0.2) begin
+        return -1;
+      end
+      return core_cycle + whole + 3;
+    endfunction
+
+    // with lead 1, the earliest hclk edge that a request issued just after an edge can meet
+    function int clear_sample(int lead);
+      int sample;
+      sample = hclk_cycle + lead;
+      while (perform_edge(sample) < 0) begin
+        sample++;
+      end
+      return sample;
+    endfunction
+
+    // a CTRL write sampled at a chosen hclk edge, whose CLEAR the model performs at its
+    // perform edge
+    task write_ctrl_at(logic [31:0] word, int sample, output bit ok);
+      ahb_result_t result;
+      if (word[1]) begin
+        clear_edge = perform_edge(sample);
+        clear_lost = '{0, 0, 0};
+        clear_next = '{0, 0, 0};
+      end
+      ahb_transfer_at(ahb_word(REG_CTRL, 1'b1, word), sample, result);
+      ok = !result.error && !result.aborted;
+      if (!ok) begin
+        fail($sformatf("CTRL write of 0x%08h ended with %s", word, result.error ? "ERROR" : "an abort"));
+      end else if (ahb_sample_edge != sample) begin
+        fail($sformatf("CTRL write for hclk edge %0d sampled at edge %0d", sample, ahb_sample_edge));
+      end
+    endtask
+
+    task write_ctrl(logic [31:0] word, output bit ok);
+      if (word[1]) begin
+        @(posedge hclk);
+        #(0.1);
+        write_ctrl_at(word, clear_sample(1), ok);
+      end else begin
+        reg_write(REG_CTRL, word, ok);
+      end
+    endtask
+
+    // counters read while no event is due
+    task check_statistics(string when);
+      read_expect(REG_KEYS_IN, stat_keys_in, $sformatf("KEYS_IN %s", when));
+      read_expect(REG_SPILL_BEATS, stat_spill_beats, $sformatf("SPILL_BEATS %s", when));
+      read_expect(REG_RESULTS, stat_results, $sformatf("RESULTS %s", when));
+    endtask
+
+    // after a clear in mid-traffic, events were counted on either side of its edge
+    task check_traffic_clear(job_t job);
+      check_statistics($sformatf("after a clear in %s", job_text(job)));
+      note($sformatf("clear at edge %0d in %s: %0d keys, %0d spill beats and %0d results counted after it",
+                     last_clear_edge, job_text(job), stat_keys_in, stat_spill_beats, stat_results));
+      if (stat_keys_in == 0 || (job.kind == JOB_PARTITION ? stat_spill_beats : stat_results) == 0 ||
+          last_clear_edge <= first_accept_edge[0]) begin
+        fail($sformatf("the clear in %s missed its traffic", job_text(job)));
+      end
+      clear_check_at_end = 1'b0;
+    endtask
+
+    task clear_mid_traffic(job_t job);
+      bit ok;
+      while (!input_idle() && !list_aborted() &&
+             (job.kind == JOB_PARTITION ? beats_accepted[0] : keys_accepted[1]) < clear_mid_after) begin
+        @(posedge clk_core);
+      end
+      write_ctrl(32'h2, ok);
+      clear_mid_kind = JOB_NONE;
+      clear_check_at_end = 1'b1;
+    endtask
+
+    // side A opens with full groups held on the spill port, so that the clear's perform
+    // edge E meets a spill beat taken at E - 2 and three keys taken at E - 1, which are
+    // lost, while the spill beat and the key taken one edge later count.
+    task clear_at_input_edges(beat_list_t beats);
+      beat_t first;
+      beat_t second;
+      int sample;
+      int perform;
+      bit ok;
+      spill_window = 1'b1;
+      spill_open_first = NEVER;
+      spill_open_last = NEVER;
+      repeat (8) input_queue.push_back(beats.pop_front());
+      wait_input_drained(2000);
+      wait_core(8);
+
+      first = beats.pop_front();
+      first.gap = 0;
+      second = first;
+      first.keep[31:24] = '0;
+      second.keep[23:0] = '0;
+      @(posedge hclk);
+      #(0.1);
+      sample = clear_sample(1);
+      perform = perform_edge(sample);
+      input_release_edge = perform - 1;
+      input_queue.push_back(first);
+      input_queue.push_back(second);
+      spill_open_first = perform - 2;
+      spill_open_last = perform - 1;
+      write_ctrl_at(32'h2, sample, ok);
+      wait_core(8);
+      if (clear_lost[STAT_KEYS_IN] != 3 || clear_next[STAT_KEYS_IN] != 1 || clear_lost[STAT_SPILL_BEATS] != 1 ||
+          clear_next[STAT_SPILL_BEATS] != 1) begin
+        fail($sformatf("input and spill events of edges %0d and %0d were not as arranged (%0d %0d keys, %0d %0d beats)",
+                       perform, perform + 1, clear_lost[STAT_KEYS_IN], clear_next[STAT_KEYS_IN],
+                       clear_lost[STAT_SPILL_BEATS], clear_next[STAT_SPILL_BEATS]));
+      end
+      check_statistics("after a clear at the counting edge of a key and a spill beat");
+      note($sformatf("clear at edge %0d: %0d keys and %0d spill beat of that edge lost, %0d and %0d of the next counted",
+                     perform, clear_lost[STAT_KEYS_IN], clear_lost[STAT_SPILL_BEATS], clear_next[STAT_KEYS_IN],
+                     clear_next[STAT_SPILL_BEATS]));
+      spill_window = 1'b0;
+      input_release_edge = 0;
+      foreach (beats[i]) begin
+        input_queue.push_back(beats[i]);
+      end
+    endtask
+
+    // side B beats of two matching keys on one pipeline, whose results leave on
+    // consecutive edges. A first beat gives their latencies, and a second is taken so
+    // that its results are sampled at E - 1, which is lost, and at E, which counts.
+    task clear_at_result_edges(beat_list_t beats);
+      key_list_t matching;
+      key_list_t others;
+      beat_t pair[2];
+      beat_list_t rest;
+      key_t key;
+      int sample;
+      int perform;
+      int latency[2];
+      int cycles;
+      bit ok;
+      wait_input_drained(2000);
+      foreach (beats[i]) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          key = key_t'(beats[i].data[64 * lane +: 64]);
+          if (beats[i].keep[8 * lane +: 8] != 8'hFF) begin
+            continue;
+          end
+          if (set_a.exists(key) && matching.size() < 4 &&
+              (matching.size() == 0 || pipeline_of(key_hash(key)) == pipeline_of(key_hash(matching[0])))) begin
+            matching.push_back(key);
+          end else begin
+            others.push_back(key);
+          end
+        end
+      end
+      if (matching.size() < 4) begin
+        stop_run("pair for the result clear has too few matching keys");
+      end
+      for (int i = 0; i < 2; i++) begin
+        pair[i] = empty_beat(beats[0].user);
+        pair[i].gap = 0;
+        pair[i].data[127:0] = {matching[2 * i + 1], matching[2 * i]};
+        pair[i].keep[15:0] = 16'hFFFF;
+      end
+      rest = beats_of(others, beats[0].user);
+
+      input_queue.push_back(pair[0]);
+      cycles = 0;
+      while (!emitted.exists(matching[0]) || !emitted.exists(matching[1])) begin
+        @(posedge clk_core);
+        cycles++;
+        if (cycles > 200) begin
+          stop_run("no results for the first side B beat");
+        end
+      end
+      for (int i = 0; i < 2; i++) begin
+        latency[i] = result_edges[matching[i]] - completed[matching[i]];
+      end
+      if (latency[0] > latency[1]) begin
+        latency = '{latency[1], latency[0]};
+      end
+      if (latency[1] != latency[0] + 1) begin
+        fail($sformatf("results of one beat left %0d and %0d edges after it", latency[0], latency[1]));
+      end
+      wait_core(4);
+
+      @(posedge hclk);
+      #(0.1);
+      sample = clear_sample(3);
+      perform = perform_edge(sample);
+      input_release_edge = perform - 1 - latency[0];
+      if (input_release_edge <= core_cycle + 1) begin
+        fail("no time left to place the side B beat before the clear");
+      end
+      input_queue.push_back(pair[1]);
+      write_ctrl_at(32'h2, sample, ok);
+      wait_core(12);
+      if (clear_lost[STAT_RESULTS] != 1 || clear_next[STAT_RESULTS] != 1) begin
+        fail($sformatf("results of edges %0d and %0d were not as arranged (%0d %0d keys)", perform - 1, perform,
+                       clear_lost[STAT_RESULTS], clear_next[STAT_RESULTS]));
+      end
+      check_statistics("after a clear at the counting edge of a result");
+      note($sformatf("clear at edge %0d: %0d result of that edge lost, %0d of the next counted", perform,
+                     clear_lost[STAT_RESULTS], clear_next[STAT_RESULTS]));
+      input_release_edge = 0;
+      foreach (rest[i]) begin
+        input_queue.push_back(rest[i]);
+      end
+    endtask
+
     function bit counts_checked(job_t job);
       return check_counts || (check_counts_level0 && job.level == 0);
     endfunction
@@ -1001,7 +1247,8 @@
         first = 1'b0;
       end
       begin_pass(job_stack[0]);
-      reg_write(REG_CTRL, 32'h1, ok);
+      write_ctrl(start_word, ok);
+      start_word = 32'h1;
       if (list_aborted()) begin
         return;
       end
@@ -1041,6 +1288,9 @@
         if (list_aborted()) begin
           return;
         end
+        if (clear_check_at_end) begin
+          check_traffic_clear(job);
+        end
         if (job_stack.size() == 0) begin
           break;
         end
@@ -1144,6 +1394,7 @@
     task test_partition();
       key_list_t lane_keys[2][LANES];
       key_list_t by_partition[PARTITIONS];
+      key_list_t keys;
       key_t key;
       job_t top;
       top = make_job(JOB_PARTITION, 0, '0, 0, 0);
@@ -1194,6 +1445,8 @@
         column[0].push_back(column[0][random_below(500)]);
       end
       build_column_beats();
+      clear_mid_kind = JOB_PARTITION;
+      clear_mid_after = 60;
       run_list_to_end();
 
       // spill port held until the stager holds the input, then open one cycle in eight
@@ -1220,14 +1473,37 @@
           end
         end
         build_column_beats();
+        if (offset == 0) begin
+          clear_mid_kind = JOB_SET;
+          clear_mid_after = 160;
+        end
         run_list_to_end();
       end
       write_capacity(CAPACITY_RESET);
       spill_trickle = 0;
+
+      // clears at the counting edges of each statistics counter, with 32 keys of
+      // partition 3 leading side A and 16 of them on side B
+      set_traffic(ORDER_SHUFFLE, 0, 0, 0, 100, 0);
+      random_columns(120, 100, 40);
+      keys.delete();
+      for (int i = 0; i < 32; i++) begin
+        keys.push_back(fresh_key(32'h1F, 32'd3));
+        if (i % 2 == 0) begin
+          column[1].push_back(keys[i]);
+        end
+      end
+      column_beats[0] = beats_of({keys, column[0]}, tuser_of(top, 0));
+      column_beats[1] = beats_of(shuffled(column[1]), tuser_of(top, 1));
+      edge_clear_list = 1'b1;
+      edge_clear_pair = 3;
+      run_list_to_end();
+      edge_clear_list = 1'b0;
     endtask
 
     task test_recursion();
       key_list_t keys;
+      bit ok;
       check_counts = 1'b1;
       set_traffic(ORDER_SHUFFLE, 10, 0, 0, 80, 1);
       new_columns();
@@ -1295,6 +1571,19 @@
         fail($sformatf("the recursion list left %0d unresolved slices, the last 0x%08h", unresolved_slices.num(),
                        unresolved_model));
       end
+
+      // a clear leaves every other register as it was
+      write_capacity(1234);
+      write_ctrl(32'hFFFF_FFFC, ok);
+      check_statistics("after a CTRL write without CLEAR");
+      write_ctrl(32'h2, ok);
+      check_idle_registers(0);
+      for (int p = 1; p < PARTITIONS; p++) begin
+        read_expect(REG_COUNT_A + 12'(4 * p), 32'(count_model[0][p]), $sformatf("COUNT_A[%0d] after a clear", p));
+        read_expect(REG_COUNT_B + 12'(4 * p), 32'(count_model[1][p]), $sformatf("COUNT_B[%0d] after a clear", p));
+      end
+      write_capacity(CAPACITY_RESET);
+
       clear_errors(32'h1F);
       read_expect(REG_ERROR, 32'h0, "ERROR after clearing");
 
@@ -1425,9 +1714,12 @@
       random_columns(300, 300, 200);
       build_column_beats();
       malformed_set_pass = 1'b1;
+      start_during_pass = 1'b1;
+      start_during_word = 32'h3;
       run_list_to_end();
-      read_expect(REG_ERROR, 32'h7, "ERROR after faults in a set pass");
-      clear_errors(32'h7);
+      start_during_word = 32'h1;
+      read_expect(REG_ERROR, 32'hF, "ERROR after faults in a set pass and START with CLEAR while busy");
+      clear_errors(32'hF);
       read_expect(REG_ERROR, 32'h0, "ERROR after clearing");
     endtask
 
@@ -1478,8 +1770,9 @@
       read_expect(REG_CAPACITY, 32'h401, "CAPACITY");
       write_capacity(CAPACITY_RESET);
       ahb_expect(ahb_word(REG_ERROR, 1'b1, 32'h0), 1'b0, '0, "ERROR write");
-      ahb_expect(ahb_word(REG_CTRL, 1'b1, 32'hFFFF_FFFE), 1'b0, '0, "CTRL write without START");
+      write_ctrl(32'hFFFF_FFFE, ok);
       read_expect(REG_STATUS, 32'h0, "STATUS after CTRL without START");
+      check_statistics("after CTRL without START");
 
       // unmapped addresses and wrong sizes
       for (int i = 0; i < 24; i++) begin
@@ -1581,12 +1874,39 @@
       run_list_to_end();
       clear_errors(32'h1);
 
-      // a small job list, then every register again
+      // a small job list started with a clear, then every register again
       random_columns(150, 150, 100);
       build_column_beats();
       column_beats[0][0].data[63:60] = 4'h3;
+      start_word = 32'h3;
       run_list_to_end();
       read_expect(REG_ERROR, 32'h1, "ERROR");
+      write_ctrl(32'h0, ok);
+      check_statistics("after a CTRL write of zero");
+
+      // counters read back to back behind a clear
+      batch.delete();
+      for (int i = 0; i < 4; i++) begin
+        case (i)
+          0: request = ahb_word(REG_CTRL, 1'b1, 32'h2);
+          1: request = ahb_word(REG_KEYS_IN, 1'b0, '0);
+          2: request = ahb_word(REG_SPILL_BEATS, 1'b0, '0);
+          default: request = ahb_word(REG_RESULTS, 1'b0, '0);
+        endcase
+        ahb_issue(request);
+        batch.push_back(request);
+      end
+      foreach (batch[i]) begin
+        ahb_collect(batch[i].id, result);
+        if (result.error || (i > 0 && result.rdata != 0)) begin
+          fail($sformatf("access to 0x%03h right behind a clear: %s, 0x%08h", batch[i].address,
+                         result.error ? "ERROR" : "OKAY", result.rdata));
+        end
+      end
+      stat_keys_in = '0;
+      stat_spill_beats = '0;
+      stat_results = '0;
+
       reg_write(REG_CTRL, 32'h1, ok);
       wait_core(20);
       read_expect(REG_STATUS, 32'h3, "STATUS after START");
@@ -1647,6 +1967,28 @@
       join
       wait_core_reset_over();
 
+      // CLEAR, alone and with START, refused in core reset
+      fork
+        pulse_core_reset(0.4, 60);
+        begin
+          wait_core(1);
+          while (rst_core_n !== 1'b0 || core_cycle < core_fall_index + 3) begin
+            @(posedge clk_core);
+          end
+          @(posedge hclk);
+          ahb_transfer(ahb_word(REG_CTRL, 1'b1, 32'h2), result);
+          if (!result.error) begin
+            fail("CLEAR write during core reset ended with OKAY");
+          end
+          ahb_transfer(ahb_word(REG_CTRL, 1'b1, 32'h3), result);
+          if (!result.error) begin
+            fail("START and CLEAR write during core reset ended with OKAY");
+          end
+        end
+      join
+      wait_core_reset_over();
+      check_reset_values(1'b0);
+
       // mid set pass, then the same pair again (a set pass first after the reset)
       write_capacity(2047);
       new_columns();
@@ -2153,10 +2495,43 @@
       write_capacity(2047);
       run_list_to_end();
     endtask
+    // events fall due at most two edges ahead, so four slots suffice
+    function void count_event(int counter, int edge_index, int amount);
+      stat_due[counter][edge_index % 4] += amount;
+    endfunction
+
+    function void count_due(int edge_index);
+      int due[3];
+      for (int counter = 0; counter < 3; counter++) begin
+        due[counter] = stat_due[counter][edge_index % 4];
+        stat_due[counter][edge_index % 4] = 0;
+      end
+      if (edge_index == clear_edge) begin
+        clear_lost = due;
+        last_clear_edge = clear_edge;
+        clear_edge = -1;
+        stat_keys_in = '0;
+        stat_spill_beats = '0;
+        stat_results = '0;
+        return;
+      end
+      if (edge_index == last_clear_edge + 1) begin
+        clear_next = due;
+      end
+      stat_keys_in += 32'(due[STAT_KEYS_IN]);
+      stat_spill_beats += 32'(due[STAT_SPILL_BEATS]);
+      stat_results += 32'(due[STAT_RESULTS]);
+    endfunction
+
     function void model_core_reset();
       stat_keys_in = '0;
       stat_spill_beats = '0;
       stat_results = '0;
+      for (int counter = 0; counter < 3; counter++) begin
+        stat_due[counter] = '{0, 0, 0, 0};
+      end
+      clear_edge = -1;
+      last_clear_edge = -2;
       error_model = '0;
       unresolved_model = '0;
       last_pass_model = '0;
@@ -2203,6 +2578,7 @@
       end
       overflow_expected = 1'b0;
       completed.delete();
+      result_edges.delete();
       emitted.delete();
       end_beat_seen = 1'b0;
       end_beat_edge = -1;
@@ -2268,7 +2644,7 @@
         lane_keep = beat.keep[8 * lane +: 8];
         lane_data = beat.data[64 * lane +: 64];
         if (lane_keep == 8'hFF) begin
-          stat_keys_in++;
+          count_event(STAT_KEYS_IN, edge_index + 1, 1);
           if (!mismatch) begin
             if (lane_data[63:60] != 4'd0) begin
               error_model[ERROR_RESERVED] = 1'b1;
@@ -2328,7 +2704,7 @@
       logic [14:0] expected_path;
       logic [14:0] lower_mask;
       key_t key;
-      stat_spill_beats++;
+      count_event(STAT_SPILL_BEATS, edge_index + 2, 1);
       if ($isunknown({spill_tkeep, spill_tuser, spill_tlast}) || !keys_known(spill_tdata, spill_tkeep)) begin
         fail($sformatf("spill beat carries unknown bits (keep 0x%08h)", spill_tkeep));
         return;
@@ -2410,7 +2786,7 @@
       end
       keys = lanes_filled(res_tkeep, PIPELINES, "result");
       check_reserved_zero(res_tdata, "result");
-      stat_results += 32'(keys);
+      count_event(STAT_RESULTS, edge_index + 1, keys);
       if (!pass_running || current_job.kind != JOB_SET) begin
         fail($sformatf("result beat outside a set pass (%0d keys)", keys));
         return;
@@ -2452,6 +2828,7 @@
           fail($sformatf("result 0x%015h leaves twice", key));
         end else begin
           latency = edge_index - completed[key];
+          result_edges[key] = edge_index;
           latency_count++;
           if (latency > latency_max) begin
             latency_max = latency;
@@ -2787,6 +3164,7 @@
   always @(posedge clk_core) begin
     int edge_index;
     edge_index = core_cycle;
+    bench.count_due(edge_index);
 
     // reset windows
     no_handshake_in_reset : assert (!(edge_index >= core_fall_index + 2 && edge_index <= core_rise_index + 3 &&
@@ -2837,7 +3215,7 @@
       gap_loaded = 1'b0;
       input_flush = 1'b0;
     end
-    if (!presenting && input_queue.size() > 0) begin
+    if (!presenting && input_queue.size() > 0 && edge_index + 1 >= input_release_edge) begin
       if (!gap_loaded) begin
         gap_left = input_queue[0].gap;
         gap_loaded = 1'b1;
@@ -2889,6 +3267,9 @@
     if (count_hold && pass_running && end_marker_seen[0] && side_done[1] && pending_total[1] == 0) begin
       spill_tready = 1'b0;
     end
+    if (spill_window) begin
+      spill_tready = edge_index + 1 >= spill_open_first && edge_index + 1 <= spill_open_last;
+    end
   end
 
   assign ahb_hready = data_phase_ours ? ahb_hreadyout : other_ready;
@@ -3041,6 +3422,10 @@
     spill_stall_left = 0;
     idle_quiet = 1'b0;
     spill_trickle = 0;
+    input_release_edge = 0;
+    spill_window = 1'b0;
+    spill_open_first = 0;
+    spill_open_last = 0;
     trickle_open = 1'b0;
     held_cycles = 0;
     partition_running = 1'b0;
@@ -3053,6 +3438,13 @@
     barrier_skipped = 0;
     capacity_during_pass = -1;
     start_during_pass = 1'b0;
+    start_during_word = 32'h1;
+    start_word = 32'h1;
+    clear_mid_kind = JOB_NONE;
+    clear_mid_after = 0;
+    clear_check_at_end = 1'b0;
+    edge_clear_list = 1'b0;
+    edge_clear_pair = 0;
     race_during_pass = 1'b0;
     malformed_set_pass = 1'b0;
     check_counts = 1'b1;
