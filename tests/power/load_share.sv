`timescale 1ns/1ps

package load_share_pkg;

  import sie_pkg::*;

  localparam int STAGER_QUEUE_BITS = $clog2(GROUP_QUEUE_DEPTH);
  localparam int DISPATCH_QUEUE_DEPTH = 4;

  bit window_reported;

  // entry enables, written as the RTL's loops write them

  function automatic logic [GROUP_QUEUE_DEPTH-1:0] stager_queue_entries(input logic queue_full,
                                                                        input logic [STAGER_QUEUE_BITS-1:0] queue_tail);
    for (int t = 0; t < GROUP_QUEUE_DEPTH; t++) begin
      stager_queue_entries[t] = !queue_full && queue_tail == STAGER_QUEUE_BITS'(t);
    end
  endfunction

  function automatic logic [PARTITIONS*(LANES-1)-1:0] stager_staged_addr(input logic [PART_BITS-1:0] partition,
                                                                        input logic [PARTITIONS-1:0][1:0] staged_count);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < LANES - 1; k++) begin
        stager_staged_addr[p * (LANES - 1) + k] = partition == PART_BITS'(p) && staged_count[p] == 2'(k);
      end
    end
  endfunction

  function automatic logic [PROBE_PIPELINES*DISPATCH_QUEUE_DEPTH-1:0] dispatch_queue_entries(input logic [PROBE_PIPELINES-1:0][LANES-1:0] take,
                                                                         input logic [PROBE_PIPELINES-1:0][LANES-1:0][1:0] slot);
    dispatch_queue_entries = '0;
    for (int pipe = 0; pipe < PROBE_PIPELINES; pipe++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (take[pipe][lane]) begin
          dispatch_queue_entries[pipe * DISPATCH_QUEUE_DEPTH + int'(slot[pipe][lane])] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [SETS-1:0] probe_fresh(input logic clear, input logic mark, input logic [SET_BITS-1:0] read_set);
    for (int s = 0; s < SETS; s++) begin
      probe_fresh[s] = clear | (mark & (read_set == SET_BITS'(s)));
    end
  endfunction

  function automatic logic [LEVELS*PARTITIONS-1:0] controller_decision(input logic scan, input logic [PART_BITS:0] scan_step,
                                                                      input logic [1:0] table_index, input logic search,
                                                                      input logic search_found, input logic [1:0] pair_level,
                                                                      input logic [PART_BITS-1:0] search_partition);
    for (int level = 0; level < LEVELS; level++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        controller_decision[level * PARTITIONS + p] =
          (scan && scan_step[0] && (table_index == 2'(level)) && (scan_step[PART_BITS:1] == PART_BITS'(p)))
          || (search && search_found && (pair_level == 2'(level + 1)) && (search_partition == PART_BITS'(p)));
      end
    end
  endfunction

endpackage

// Counts the edges of its clock in each window and, for each copy, the edges
// at which the group loads (gate and enable both true) and those at which its
// enable alone is true. Unknown counts as false.
module load_share_counter #(
  parameter string UNIT = "",
  parameter string CLOCK = "",
  parameter string GROUP = "",
  parameter string KIND = "register",
  parameter int FLOPS = 0,
  parameter int COPIES = 1,
  parameter string GATE = "",
  parameter string ENABLE = ""
) (
  input logic              clk,
  input logic [COPIES-1:0] gate,
  input logic [COPIES-1:0] enable
);

  localparam int WINDOWS = 3;

  string window_name[WINDOWS] = '{"partition", "set", "run"};
  real   window_start[WINDOWS];
  real   window_end[WINDOWS];

  longint edges[WINDOWS];
  longint loads[WINDOWS][COPIES];
  longint enabled[WINDOWS][COPIES];

  // a window that is not given holds no edge
  initial begin
    window_start = '{1.0, 1.0, 0.0};
    window_end = '{0.0, 0.0, 1.0e30};
    void'($value$plusargs("partition_window_start_ns=%f", window_start[0]));
    void'($value$plusargs("partition_window_end_ns=%f", window_end[0]));
    void'($value$plusargs("set_window_start_ns=%f", window_start[1]));
    void'($value$plusargs("set_window_end_ns=%f", window_end[1]));
    for (int w = 0; w < WINDOWS; w++) begin
      edges[w] = 0;
      for (int c = 0; c < COPIES; c++) begin
        loads[w][c] = 0;
        enabled[w][c] = 0;
      end
    end
  end

  always @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if ($realtime >= window_start[w] && $realtime <= window_end[w]) begin
        edges[w]++;
        for (int c = 0; c < COPIES; c++) begin
          loads[w][c] += longint'((gate[c] & enable[c]) === 1'b1);
          enabled[w][c] += longint'(enable[c] === 1'b1);
        end
      end
    end
  end

  final begin
    if (!load_share_pkg::window_reported) begin
      load_share_pkg::window_reported = 1'b1;
      for (int w = 0; w < 2; w++) begin
        $display("LOAD_WINDOW\t%s\t%0.3f\t%0.3f", window_name[w], window_start[w], window_end[w]);
      end
    end
    $display("LOAD_GROUP\t%s\t%s\t%s\t%s\t%0d\t%0d\t%s\t%s", UNIT, CLOCK, GROUP, KIND, FLOPS, COPIES, GATE, ENABLE);
    for (int c = 0; c < COPIES; c++) begin
      $write("LOAD_COUNT\t%s\t%s\t%m\t%0d", UNIT, GROUP, c);
      for (int w = 0; w < WINDOWS; w++) begin
        $write("\t%0d %0d %0d", edges[w], loads[w][c], enabled[w][c]);
      end
      $write("\n");
    end
  end

endmodule

// A group is the flops of one always_ff block that share one enable. The
// enable is the condition under which the block assigns them, so a register
// with no condition loads at every edge of its clock. An explicit x <= x is a
// hold. Behind a clock gate a group loads only where the gate is open too.
`define LOAD_GROUP(target, clock, name, label, width, gate_label, gate_expression, enable_expression) \
  bind target load_share_counter #( \
    .UNIT(`"target`"), \
    .CLOCK(`"clock`"), \
    .GROUP(label), \
    .FLOPS(width), \
    .GATE(gate_label), \
    .ENABLE(`"enable_expression`") \
  ) name ( \
    .clk    (clock), \
    .gate   (gate_expression), \
    .enable (enable_expression) \
  );

// groups with one enable per entry, numbered as the function numbers them
`define LOAD_ENTRIES(target, clock, name, label, width, entries, gate_label, gate_expression, enable_text, enable_vector) \
  bind target load_share_counter #( \
    .UNIT(`"target`"), \
    .CLOCK(`"clock`"), \
    .GROUP(label), \
    .FLOPS(width), \
    .COPIES(entries), \
    .GATE(gate_label), \
    .ENABLE(enable_text) \
  ) name ( \
    .clk    (clock), \
    .gate   ({(entries){gate_expression}}), \
    .enable (enable_vector) \
  );

`define LOAD_GATE(target, clock, name, label, entries, enable_expression) \
  bind target load_share_counter #( \
    .UNIT(`"target`"), \
    .CLOCK(`"clock`"), \
    .GROUP(label), \
    .KIND("gate"), \
    .COPIES(entries), \
    .ENABLE(`"enable_expression`") \
  ) name ( \
    .clk    (clock), \
    .gate   ({(entries){1'b1}}), \
    .enable (enable_expression) \
  );

// synchronizers, counted in the units that hold them

`LOAD_GROUP(sie, clk_core, u_load_core_reset_sync, "u_core_reset_sync: stage_1, stage_2, timed_1, timed_2", 4 * $bits(core_reset),
  "", 1'b1, 1'b1)

`LOAD_GROUP(sie, hclk, u_load_ahb_reset_sync, "u_ahb_reset_sync: stage_1, stage_2, timed_1, timed_2", 4 * $bits(ahb_reset),
  "", 1'b1, 1'b1)

// input

`LOAD_GROUP(sie_input, clk, u_load_skid_valid, "skid_valid", $bits(skid_valid), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_input, clk, u_load_skid, "skid_key_valid, skid_key, skid_side, skid_last",
  $bits(skid_key_valid) + $bits(skid_key) + $bits(skid_side) + $bits(skid_last), "", 1'b1,
  input_accept)

`LOAD_GROUP(sie_input, clk, u_load_input_stage_valid, "input_stage_valid, input_stage_key_valid",
  $bits(input_stage_valid) + $bits(input_stage_key_valid), "", 1'b1,
  core_reset | input_load)

`LOAD_GROUP(sie_input, clk, u_load_input_stage, "input_stage_key, input_stage_side, input_stage_last",
  $bits(input_stage_key) + $bits(input_stage_side) + $bits(input_stage_last), "", 1'b1,
  input_load)

`LOAD_GROUP(sie_input, clk, u_load_hash_stage_valid, "hash_stage_valid", $bits(hash_stage_valid), "", 1'b1,
  core_reset | hash_load)

`LOAD_GROUP(sie_input, clk, u_load_hash_stage, "hash_stage_side, hash_stage_last",
  $bits(hash_stage_side) + $bits(hash_stage_last), "", 1'b1,
  hash_load)

`LOAD_GROUP(sie_input, clk, u_load_job_state, "input_open, side_change", $bits(input_open) + $bits(side_change), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_input, clk, u_load_expect_side, "expect_side", $bits(expect_side), "", 1'b1,
  core_reset | job_start | side_a_ends)

`LOAD_GROUP(sie_input, clk, u_load_ready, "in_tready_flop", $bits(in_tready_flop), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_input, clk, u_load_errors, "error_reserved, error_keep, error_tuser",
  $bits(error_reserved) + $bits(error_keep) + $bits(error_tuser), "", 1'b1, 1'b1)

// hash lanes

`LOAD_GROUP(sie_hash_lane, clk, u_load_key_valid, "key_valid", $bits(key_valid), "", 1'b1,
  core_reset | load)

`LOAD_GROUP(sie_hash_lane, clk, u_load_key, "key, hash, partition", $bits(key) + $bits(hash) + $bits(partition), "", 1'b1,
  load)

// stager lanes, all behind the lane's clock gate

`LOAD_GATE(sie_stager_lane, clk, u_load_gate, "u_clock_gate", 1,
  gate_enable | scan_mode)

`LOAD_GROUP(sie_stager_lane, clk, u_load_free, "free_map, free_count, freed_last, alloc_last",
  $bits(free_map) + $bits(free_count) + $bits(freed_last) + $bits(alloc_last), "u_clock_gate", gate_enable | scan_mode,
  1'b1)

`LOAD_ENTRIES(sie_stager_lane, clk, u_load_staged_count, "staged_count[p]", $bits(staged_count[0]), PARTITIONS,
  "u_clock_gate", gate_enable | scan_mode,
  "core_reset | key_hit[p] | flush_hit[p]",
  {PARTITIONS{core_reset}} | key_hit | flush_hit)

`LOAD_ENTRIES(sie_stager_lane, clk, u_load_staged_addr, "staged_addr[p][k]", $bits(staged_addr[0][0]), PARTITIONS * GROUP_WORDS,
  "u_clock_gate", gate_enable | scan_mode,
  "partition == p && staged_count[p] == k",
  load_share_pkg::stager_staged_addr(partition, staged_count))

`LOAD_ENTRIES(sie_stager_lane, clk, u_load_queue_entry, "queue_key, queue_addr, queue_partition, queue_words, queue_complete [t]",
  $bits(queue_key[0]) + $bits(queue_addr[0]) + $bits(queue_partition[0]) + $bits(queue_words[0]) + $bits(queue_complete[0]),
  GROUP_QUEUE_DEPTH, "u_clock_gate", gate_enable | scan_mode,
  "!queue_full && queue_tail == t",
  load_share_pkg::stager_queue_entries(queue_full, queue_tail))

`LOAD_GROUP(sie_stager_lane, clk, u_load_queue_head, "queue_head", $bits(queue_head), "u_clock_gate", gate_enable | scan_mode,
  core_reset | queue_pop)

`LOAD_GROUP(sie_stager_lane, clk, u_load_queue_tail, "queue_tail", $bits(queue_tail), "u_clock_gate", gate_enable | scan_mode,
  core_reset | queue_push)

`LOAD_GROUP(sie_stager_lane, clk, u_load_queue_count, "queue_count", $bits(queue_count), "u_clock_gate", gate_enable | scan_mode,
  core_reset | (queue_push != queue_pop))

`LOAD_GROUP(sie_stager_lane, clk, u_load_drain, "group_valid, read_count", $bits(group_valid) + $bits(read_count),
  "u_clock_gate", gate_enable | scan_mode,
  core_reset | (group_valid & queue_pop) | (!group_valid & read_enable))

`LOAD_GROUP(sie_stager_lane, clk, u_load_drained_key_0, "drained_key[0]", $bits(drained_key[0]), "u_clock_gate", gate_enable | scan_mode,
  !group_valid && read_enable && read_count == 2'd1)

`LOAD_GROUP(sie_stager_lane, clk, u_load_drained_key_1, "drained_key[1]", $bits(drained_key[1]), "u_clock_gate", gate_enable | scan_mode,
  !group_valid && read_enable && read_count == 2'd2)

`LOAD_GROUP(sie_stager_lane, clk, u_load_copy, "copy_key, copy_words, copy_complete, group_partition",
  $bits(copy_key) + $bits(copy_words) + $bits(copy_complete) + $bits(group_partition), "u_clock_gate", gate_enable | scan_mode,
  1'b1)

`LOAD_GROUP(sie_stager_lane, clk, u_load_flush_active, "flush_active", $bits(flush_active), "u_clock_gate", gate_enable | scan_mode,
  core_reset | (take & take_last) | flush_clear)

`LOAD_GROUP(sie_stager_lane, clk, u_load_ready, "ready", $bits(ready), "u_clock_gate", gate_enable | scan_mode,
  1'b1)

// spill arbiter

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_job, "base_path, level, spill_level", $bits(base_path) + $bits(level) + $bits(spill_level), "", 1'b1,
  job_start)

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_spill_side, "spill_side", $bits(spill_side), "", 1'b1,
  core_reset | job_start | marker_issue)

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_end_pending, "end_pending", $bits(end_pending), "", 1'b1,
  core_reset | side_end | marker_issue)

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_last_grant, "last_grant", $bits(last_grant), "", 1'b1,
  core_reset | (accept_ready && grant_any))

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_out_valid, "out_valid", $bits(out_valid), "", 1'b1,
  core_reset | out_load)

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_skid_valid, "skid_valid", $bits(skid_valid), "", 1'b1,
  core_reset | out_load | next_valid)

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_out, "out_key, out_keep, out_partition, spill_tuser, spill_tlast",
  $bits(out_key) + $bits(out_keep) + $bits(out_partition) + $bits(spill_tuser) + $bits(spill_tlast), "", 1'b1,
  out_load)

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_skid, "skid_key, skid_keep, skid_partition, skid_tuser, skid_last",
  $bits(skid_key) + $bits(skid_keep) + $bits(skid_partition) + $bits(skid_tuser) + $bits(skid_last), "", 1'b1,
  !out_load && next_valid)

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_events, "count_valid, stat_spill_beat, partition_pass_end, side_a_spilled",
  $bits(count_valid) + $bits(stat_spill_beat) + $bits(partition_pass_end) + $bits(side_a_spilled), "", 1'b1,
  1'b1)

`LOAD_GROUP(sie_spill_arbiter, clk, u_load_count, "count_side, count_partition, count_keys",
  $bits(count_side) + $bits(count_partition) + $bits(count_keys), "", 1'b1,
  handshake)

// dispatch, behind its clock gate

`LOAD_GATE(sie_dispatch, clk, u_load_gate, "u_clock_gate", 1,
  set_pass | core_reset | scan_mode)

`LOAD_GROUP(sie_dispatch, clk, u_load_discard, "discard", $bits(discard), "u_clock_gate", set_pass | core_reset | scan_mode,
  core_reset | pass_start | pass_overflow)

`LOAD_ENTRIES(sie_dispatch, clk, u_load_queue_entry, "queue_key, queue_set, queue_side [pipe][s]",
  $bits(queue_key[0][0]) + $bits(queue_set[0][0]) + $bits(queue_side[0][0]), PROBE_PIPELINES * QUEUE_DEPTH,
  "u_clock_gate", set_pass | core_reset | scan_mode,
  "take[pipe][lane] && slot[pipe][lane] == s, for any lane",
  load_share_pkg::dispatch_queue_entries(take, slot))

`LOAD_GROUP(sie_dispatch, clk, u_load_queue_pointers, "head, count", $bits(head) + $bits(count), "u_clock_gate", set_pass | core_reset | scan_mode,
  1'b1)

// the default arm reloads PHASE_IDLE at every edge in idle
`LOAD_GROUP(sie_dispatch, clk, u_load_phase, "phase", $bits(phase), "u_clock_gate", set_pass | core_reset | scan_mode,
  core_reset | pass_start
  | (((phase == PHASE_SIDE_A) | (phase == PHASE_SIDE_B)) & input_accept_last)
  | (((phase == PHASE_BARRIER) | (phase == PHASE_DRAIN)) & drained)
  | !(phase inside {PHASE_SIDE_A, PHASE_BARRIER, PHASE_SIDE_B, PHASE_DRAIN}))

`LOAD_GROUP(sie_dispatch, clk, u_load_pass_end, "pass_end", $bits(pass_end), "u_clock_gate", set_pass | core_reset | scan_mode,
  1'b1)

// probe pipelines, behind their clock gates

`LOAD_GATE(sie_probe_pipeline, clk, u_load_gate, "u_clock_gate", 1,
  set_pass | core_reset | scan_mode)

`LOAD_GROUP(sie_probe_pipeline, clk, u_load_read_valid, "read_valid", $bits(read_valid), "u_clock_gate", set_pass | core_reset | scan_mode,
  1'b1)

`LOAD_GROUP(sie_probe_pipeline, clk, u_load_read, "read_key, read_set, read_side, read_fresh_group, read_bypass",
  $bits(read_key) + $bits(read_set) + $bits(read_side) + $bits(read_fresh_group) + $bits(read_bypass),
  "u_clock_gate", set_pass | core_reset | scan_mode,
  issue_valid)

`LOAD_GROUP(sie_probe_pipeline, clk, u_load_bypass, "bypass_valid, bypass_side_b, bypass_key, bypass_fresh",
  $bits(bypass_valid) + $bits(bypass_side_b) + $bits(bypass_key) + $bits(bypass_fresh),
  "u_clock_gate", set_pass | core_reset | scan_mode,
  read_valid)

`LOAD_ENTRIES(sie_probe_pipeline, clk, u_load_fresh, "fresh[s]", $bits(fresh[0]), SETS,
  "u_clock_gate", set_pass | core_reset | scan_mode,
  "core_reset | pass_start | (read_valid & ~read_side & read_set == s)",
  load_share_pkg::probe_fresh(core_reset | pass_start, read_valid & ~read_side, read_set))

`LOAD_GROUP(sie_probe_pipeline, clk, u_load_overflow, "overflow", $bits(overflow), "u_clock_gate", set_pass | core_reset | scan_mode,
  core_reset | pass_start | (read_valid & ~read_side & ~hit_any & set_full))

`LOAD_GROUP(sie_probe_pipeline, clk, u_load_result_valid, "result_valid", $bits(result_valid), "u_clock_gate", set_pass | core_reset | scan_mode,
  1'b1)

`LOAD_GROUP(sie_probe_pipeline, clk, u_load_result_key, "result_key", $bits(result_key), "u_clock_gate", set_pass | core_reset | scan_mode,
  read_valid & read_side)

// result packer

`LOAD_GROUP(sie_result_packer, clk, u_load_out, "out_valid, out_last, out_used, stat_result_keys, set_pass_end, set_overflow",
  $bits(out_valid) + $bits(out_last) + $bits(out_used) + $bits(stat_result_keys) + $bits(set_pass_end) + $bits(set_overflow), "", 1'b1,
  1'b1)

`LOAD_GROUP(sie_result_packer, clk, u_load_out_key, "out_key", $bits(out_key), "", 1'b1,
  beat)

// pass controller

`LOAD_GROUP(sie_pass_controller, clk, u_load_update_valid, "update_valid", $bits(update_valid), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_pass_controller, clk, u_load_update_keys, "update_keys", $bits(update_keys), "", 1'b1,
  count_valid)

`LOAD_GROUP(sie_pass_controller, clk, u_load_update_select, "update_select", $bits(update_select), "", 1'b1,
  count_valid || state == STATE_SCAN_START || state == STATE_SCAN)

`LOAD_GATE(sie_pass_controller, clk, u_load_counter_gate, "gen_counter[k].u_clock_gate", COUNTERS,
  counter_enable | {COUNTERS{scan_mode}})

// each counter loads at every edge of its own gated clock
bind sie_pass_controller load_share_counter #(
  .UNIT("sie_pass_controller"),
  .CLOCK("clk"),
  .GROUP("gen_counter[k].counter"),
  .FLOPS($bits(working[0])),
  .COPIES(COUNTERS),
  .GATE("gen_counter[k].u_clock_gate"),
  .ENABLE("1'b1")
) u_load_counter (
  .clk    (clk),
  .gate   (counter_enable | {COUNTERS{scan_mode}}),
  .enable ({COUNTERS{1'b1}})
);

`LOAD_GROUP(sie_pass_controller, clk, u_load_count_read_data, "count_read_data", $bits(count_read_data), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_pass_controller, clk, u_load_capacity_latched, "capacity_latched", $bits(capacity_latched), "", 1'b1,
  state == STATE_PASS && partition_pass_end)

`LOAD_GROUP(sie_pass_controller, clk, u_load_scan_step, "scan_step", $bits(scan_step), "", 1'b1,
  state == STATE_SCAN_START || state == STATE_SCAN)

`LOAD_GROUP(sie_pass_controller, clk, u_load_side_a, "side_a_zero, side_a_fits", $bits(side_a_zero) + $bits(side_a_fits), "", 1'b1,
  state == STATE_SCAN && !scan_step[0])

`LOAD_ENTRIES(sie_pass_controller, clk, u_load_decision, "decision[level][p]", $bits(decision[0][0]), LEVELS * PARTITIONS,
  "", 1'b1,
  "(state == STATE_SCAN && scan_step[0] && table_index == level && scan_step[5:1] == p) || (state == STATE_SEARCH && search_found && pair_level == level + 1 && search_partition == p)",
  load_share_pkg::controller_decision(state == STATE_SCAN, scan_step, table_index, state == STATE_SEARCH, search_found, pair_level, search_partition))

// The job list block assigns each register in some arms of its case only, so
// each enable below is the reset or'ed with the arms that assign it. The
// default arm is the idle state.
`LOAD_GROUP(sie_pass_controller, clk, u_load_job_pulses, "job_start, unresolved_set", $bits(job_start) + $bits(unresolved_set), "", 1'b1,
  1'b1)

`LOAD_GROUP(sie_pass_controller, clk, u_load_state, "state", $bits(state), "", 1'b1,
  core_reset
  | ((state == STATE_PASS) & (((job_kind == JOB_PARTITION) & partition_pass_end) | ((job_kind == JOB_SET) & set_pass_end)))
  | (state == STATE_DRAIN) | (state == STATE_SCAN_START)
  | ((state == STATE_SCAN) & (scan_step == INDEX_BITS'(COUNTERS - 1)))
  | ((state == STATE_SEARCH) & ((pair_level == 2'd0) | search_found))
  | (state == STATE_ISSUE)
  | (!(state inside {STATE_PASS, STATE_DRAIN, STATE_SCAN_START, STATE_SCAN, STATE_SEARCH, STATE_ISSUE}) & start))

`LOAD_GROUP(sie_pass_controller, clk, u_load_job, "job_kind, job_level, job_path, job_slice_bits, job_slice_value",
  $bits(job_kind) + $bits(job_level) + $bits(job_path) + $bits(job_slice_bits) + $bits(job_slice_value), "", 1'b1,
  core_reset
  | ((state == STATE_SEARCH) & (pair_level == 2'd0))
  | (state == STATE_ISSUE)
  | (!(state inside {STATE_PASS, STATE_DRAIN, STATE_SCAN_START, STATE_SCAN, STATE_SEARCH, STATE_ISSUE}) & start))

`LOAD_GROUP(sie_pass_controller, clk, u_load_pass_count, "pass_count", $bits(pass_count), "", 1'b1,
  core_reset | ((state == STATE_SEARCH) & (pair_level == 2'd0)) | (state == STATE_ISSUE))

`LOAD_GROUP(sie_pass_controller, clk, u_load_last_pass, "last_pass", $bits(last_pass), "", 1'b1,
  core_reset
  | ((state == STATE_PASS) & (((job_kind == JOB_PARTITION) & partition_pass_end) | ((job_kind == JOB_SET) & set_pass_end))))

`LOAD_GROUP(sie_pass_controller, clk, u_load_pair_kind, "pair_kind", $bits(pair_kind), "", 1'b1,
  core_reset
  | ((state == STATE_PASS) & (job_kind == JOB_SET) & set_pass_end & (set_retry | set_split | slice_found))
  | ((state == STATE_SEARCH) & (pair_level != 2'd0) & search_found))

`LOAD_GROUP(sie_pass_controller, clk, u_load_pair_level, "pair_level", $bits(pair_level), "", 1'b1,
  core_reset
  | ((state == STATE_SCAN) & (scan_step == INDEX_BITS'(COUNTERS - 1)))
  | ((state == STATE_SEARCH) & (pair_level != 2'd0) & !search_found)
  | (!(state inside {STATE_PASS, STATE_DRAIN, STATE_SCAN_START, STATE_SCAN, STATE_SEARCH, STATE_ISSUE}) & start))

`LOAD_GROUP(sie_pass_controller, clk, u_load_pair_path, "pair_path", $bits(pair_path), "", 1'b1,
  core_reset
  | ((state == STATE_SEARCH) & (pair_level != 2'd0))
  | (!(state inside {STATE_PASS, STATE_DRAIN, STATE_SCAN_START, STATE_SCAN, STATE_SEARCH, STATE_ISSUE}) & start))

`LOAD_GROUP(sie_pass_controller, clk, u_load_slice, "slice_bits, slice_value", $bits(slice_bits) + $bits(slice_value), "", 1'b1,
  core_reset
  | ((state == STATE_PASS) & (job_kind == JOB_SET) & set_pass_end & !set_retry & (set_split | slice_found))
  | ((state == STATE_SEARCH) & (pair_level != 2'd0) & search_found))

// registers

`LOAD_GROUP(sie_registers, clk, u_load_request_sync, "u_request_sync: stage_1, stage_2", 2 * $bits(request_sync), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_registers, clk, u_load_access, "access_address, access_write, access_data",
  $bits(access_address) + $bits(access_write) + $bits(access_data), "", 1'b1,
  access_start)

`LOAD_GROUP(sie_registers, clk, u_load_stages, "stage_decode, stage_select", $bits(stage_decode) + $bits(stage_select), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_registers, clk, u_load_acknowledge, "bridge_acknowledge", $bits(bridge_acknowledge), "", 1'b1,
  core_reset | stage_select | ~request_sync)

`LOAD_GROUP(sie_registers, clk, u_load_error, "bridge_error", $bits(bridge_error), "", 1'b1,
  (core_reset & request_sync & ~bridge_acknowledge) | (~core_reset & stage_select))

`LOAD_GROUP(sie_registers, clk, u_load_read_data, "bridge_read_data", $bits(bridge_read_data), "", 1'b1,
  ~core_reset & stage_select)

`LOAD_GROUP(sie_registers, clk, u_load_start, "start", $bits(start), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_registers, clk, u_load_capacity, "capacity", $bits(capacity), "", 1'b1,
  core_reset | (write_enable & (access_address[3:0] == WORD_CAPACITY)))

`LOAD_GROUP(sie_registers, clk, u_load_error_bits, "error_bits", $bits(error_bits), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_registers, clk, u_load_unresolved, "unresolved_word", $bits(unresolved_word), "", 1'b1,
  core_reset | unresolved_set)

`LOAD_GROUP(sie_registers, clk, u_load_events, "keys_in_event, spill_beat_event, result_keys_event",
  $bits(keys_in_event) + $bits(spill_beat_event) + $bits(result_keys_event), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_registers, clk, u_load_statistics, "keys_in, spill_beats, results",
  $bits(keys_in) + $bits(spill_beats) + $bits(results), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_registers, clk, u_load_local_read, "local_read_data, count_selected, mapped_selected",
  $bits(local_read_data) + $bits(count_selected) + $bits(mapped_selected), "", 1'b1,
  stage_decode)

// AHB slave, on hclk

`LOAD_GROUP(sie_ahb_slave, hclk, u_load_acknowledge_sync, "u_acknowledge_sync: stage_1, stage_2", 2 * $bits(acknowledge_sync),
  "", 1'b1, 1'b1)

`LOAD_GROUP(sie_ahb_slave, hclk, u_load_phase, "phase_address, phase_write, phase_ok",
  $bits(phase_address) + $bits(phase_write) + $bits(phase_ok), "", 1'b1,
  accept)

`LOAD_GROUP(sie_ahb_slave, hclk, u_load_accept_history, "accept_history", $bits(accept_history), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_ahb_slave, hclk, u_load_state, "state, ready_out, error_out", $bits(state) + $bits(ready_out) + $bits(error_out), "", 1'b1, 1'b1)

`LOAD_GROUP(sie_ahb_slave, hclk, u_load_request, "bridge_request", $bits(bridge_request), "", 1'b1,
  ahb_reset | raise | answered)

`LOAD_GROUP(sie_ahb_slave, hclk, u_load_holding, "bridge_address, bridge_write, bridge_write_data",
  $bits(bridge_address) + $bits(bridge_write) + $bits(bridge_write_data), "", 1'b1,
  raise & ~ahb_reset)

`LOAD_GROUP(sie_ahb_slave, hclk, u_load_answer, "read_data_out, response_error", $bits(read_data_out) + $bits(response_error), "", 1'b1,
  answered)
