module stager_lane_miter
  import sie_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       next_core_reset,
  input  logic [1:0]                                 next_job_kind,
  input  logic                                       next_take,
  input  logic                                       next_take_last,
  input  logic                                       next_key_valid,
  input  logic [KEY_BITS-1:0]                        next_key,
  input  logic [PART_BITS-1:0]                       next_partition,
  input  logic                                       next_group_grant,
  input  logic                                       next_flush_clear,
  input  logic [WORD_BITS-1:0]                       next_read_data,

  // the spill arbiter's other inputs, with the miter's lane as lane 1
  input  logic                                       next_job_start,
  input  logic [1:0]                                 next_job_level,
  input  logic [PATH_BITS-1:0]                       next_job_path,
  input  logic                                       next_side_end,
  input  logic [LANES-1:0]                           next_group_valid,
  input  logic [LANES-1:0][LANES-1:0][KEY_BITS-1:0]  next_group_key,
  input  logic [LANES-1:0][LANES-1:0]                next_group_keep,
  input  logic [LANES-1:0][PART_BITS-1:0]            next_group_partition,
  input  logic [LANES-1:0]                           next_lane_done,
  input  logic                                       next_spill_tready
);

`ifdef MUTANT_PARTITION
  localparam int SLOT_PARTITION = `MUTANT_PARTITION;
  localparam int SLOT_WORD = `MUTANT_SLOT;
`else
  localparam int SLOT_PARTITION = -1;
  localparam int SLOT_WORD = -1;
`endif
`ifdef MUTANT_ENTRY
  localparam int ENTRY = `MUTANT_ENTRY;
`else
  localparam int ENTRY = -1;
`endif

  // The top drives every lane input from flops of clk, and the register file
  // changes its read word only at a rising edge, so the inputs are taken
  // through flops here. A mutant that moves a write to the falling edge needs
  // that. The scan controls are low, as in functional operation, because a
  // test pin opens every entry's clock gate and rewrites the queue.
  logic                  core_reset;
  logic                  scan_mode;
  logic                  scan_en;
  logic [1:0]            job_kind;
  logic                  take;
  logic                  take_last;
  logic                  key_valid;
  logic [KEY_BITS-1:0]   key;
  logic [PART_BITS-1:0]  partition;
  logic                  free_grant;
  logic                  free_flush_clear;
  logic [WORD_BITS-1:0]  read_data;

  always_ff @(posedge clk) begin
    core_reset <= next_core_reset;
    job_kind <= next_job_kind;
    take <= next_take;
    take_last <= next_take_last;
    key_valid <= next_key_valid;
    key <= next_key;
    partition <= next_partition;
    free_grant <= next_group_grant;
    free_flush_clear <= next_flush_clear;
    read_data <= next_read_data;
  end

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;

  // memory test idle
  logic                  bist_select;
  logic                  bist_read_enable;
  logic [ADDR_BITS-1:0]  bist_read_addr;
  logic                  bist_write_enable;
  logic [ADDR_BITS-1:0]  bist_write_addr;
  logic [WORD_BITS-1:0]  bist_write_data;
  logic [WORD_BITS-1:0]  bist_expected_data;
  logic                  bist_compare;

  assign bist_select = 1'b0;
  assign bist_read_enable = 1'b0;
  assign bist_read_addr = '0;
  assign bist_write_enable = 1'b0;
  assign bist_write_addr = '0;
  assign bist_write_data = '0;
  assign bist_expected_data = '0;
  assign bist_compare = 1'b0;

  logic                            original_ready, mutant_ready;
  logic                            original_valid, mutant_valid;
  logic [LANES-1:0][KEY_BITS-1:0]  original_key, mutant_key;
  logic [LANES-1:0]                original_keep, mutant_keep;
  logic [PART_BITS-1:0]            original_partition, mutant_partition;
  logic                            original_done, mutant_done;
  logic                            original_grant, mutant_grant;
  logic                            original_flush_clear, mutant_flush_clear;

  // the top takes a key only while every lane is ready
  sie_stager_lane original (
    .*,
    .take            (take & original_ready),
    .ready           (original_ready),
    .group_valid     (original_valid),
    .group_key       (original_key),
    .group_keep      (original_keep),
    .group_partition (original_partition),
    .group_grant     (original_grant),
    .flush_clear     (original_flush_clear),
    .done            (original_done),
    .bist_fail       (),
    .bist_fail_bit   ()
  );

  sie_stager_lane_mutant mutant (
    .*,
    .take            (take & mutant_ready),
    .ready           (mutant_ready),
    .group_valid     (mutant_valid),
    .group_key       (mutant_key),
    .group_keep      (mutant_keep),
    .group_partition (mutant_partition),
    .group_grant     (mutant_grant),
    .flush_clear     (mutant_flush_clear),
    .done            (mutant_done),
    .bist_fail       (),
    .bist_fail_bit   ()
  );

`ifdef MUTANT_ENTRY
  // Each copy of the lane feeds a copy of the spill arbiter as lane 1, and
  // the ports compared are the arbiter's. The other lanes are free inputs.
  logic                                       job_start;
  logic [1:0]                                 job_level;
  logic [PATH_BITS-1:0]                       job_path;
  logic                                       side_end;
  logic [LANES-1:0]                           other_valid;
  logic [LANES-1:0][LANES-1:0][KEY_BITS-1:0]  other_key;
  logic [LANES-1:0][LANES-1:0]                other_keep;
  logic [LANES-1:0][PART_BITS-1:0]            other_partition;
  logic [LANES-1:0]                           other_done;
  logic                                       spill_tready;

  always_ff @(posedge clk) begin
    job_start <= next_job_start;
    job_level <= next_job_level;
    job_path <= next_job_path;
    side_end <= next_side_end;
    other_valid <= next_group_valid;
    other_key <= next_group_key;
    other_keep <= next_group_keep;
    other_partition <= next_group_partition;
    other_done <= next_lane_done;
    spill_tready <= next_spill_tready;
  end

  typedef struct packed {
    logic [LANES-1:0]       group_grant;
    logic                   flush_clear;
    logic [255:0]           spill_tdata;
    logic [31:0]            spill_tkeep;
    logic [TUSER_BITS-1:0]  spill_tuser;
    logic                   spill_tlast;
    logic                   spill_tvalid;
    logic                   count_valid;
    logic                   count_side;
    logic [PART_BITS-1:0]   count_partition;
    logic [2:0]             count_keys;
    logic                   partition_pass_end;
    logic                   stat_spill_beat;
    logic                   side_a_spilled;
  } arbiter_ports_t;

  arbiter_ports_t original_ports, mutant_ports;

  sie_spill_arbiter original_arbiter (
    .*,
    .group_valid        ({other_valid[3:2], original_valid, other_valid[0]}),
    .group_key          ({other_key[3:2], original_key, other_key[0]}),
    .group_keep         ({other_keep[3:2], original_keep, other_keep[0]}),
    .group_partition    ({other_partition[3:2], original_partition, other_partition[0]}),
    .group_grant        (original_ports.group_grant),
    .lane_done          ({other_done[3:2], original_done, other_done[0]}),
    .flush_clear        (original_ports.flush_clear),
    .spill_tdata        (original_ports.spill_tdata),
    .spill_tkeep        (original_ports.spill_tkeep),
    .spill_tuser        (original_ports.spill_tuser),
    .spill_tlast        (original_ports.spill_tlast),
    .spill_tvalid       (original_ports.spill_tvalid),
    .count_valid        (original_ports.count_valid),
    .count_side         (original_ports.count_side),
    .count_partition    (original_ports.count_partition),
    .count_keys         (original_ports.count_keys),
    .partition_pass_end (original_ports.partition_pass_end),
    .stat_spill_beat    (original_ports.stat_spill_beat),
    .side_a_spilled     (original_ports.side_a_spilled)
  );

  sie_spill_arbiter mutant_arbiter (
    .*,
    .group_valid        ({other_valid[3:2], mutant_valid, other_valid[0]}),
    .group_key          ({other_key[3:2], mutant_key, other_key[0]}),
    .group_keep         ({other_keep[3:2], mutant_keep, other_keep[0]}),
    .group_partition    ({other_partition[3:2], mutant_partition, other_partition[0]}),
    .group_grant        (mutant_ports.group_grant),
    .lane_done          ({other_done[3:2], mutant_done, other_done[0]}),
    .flush_clear        (mutant_ports.flush_clear),
    .spill_tdata        (mutant_ports.spill_tdata),
    .spill_tkeep        (mutant_ports.spill_tkeep),
    .spill_tuser        (mutant_ports.spill_tuser),
    .spill_tlast        (mutant_ports.spill_tlast),
    .spill_tvalid       (mutant_ports.spill_tvalid),
    .count_valid        (mutant_ports.count_valid),
    .count_side         (mutant_ports.count_side),
    .count_partition    (mutant_ports.count_partition),
    .count_keys         (mutant_ports.count_keys),
    .partition_pass_end (mutant_ports.partition_pass_end),
    .stat_spill_beat    (mutant_ports.stat_spill_beat),
    .side_a_spilled     (mutant_ports.side_a_spilled)
  );

  assign original_grant = original_ports.group_grant[1];
  assign mutant_grant = mutant_ports.group_grant[1];
  assign original_flush_clear = original_ports.flush_clear;
  assign mutant_flush_clear = mutant_ports.flush_clear;
`else
  assign original_grant = free_grant;
  assign mutant_grant = free_grant;
  assign original_flush_clear = free_flush_clear;
  assign mutant_flush_clear = free_flush_clear;
`endif

  // three edges in reset, from a power-up that both copies share
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd3) begin
      assume (next_core_reset);
    end
    if (edges == 2'd0) begin
      assume (original.free_map == mutant.free_map);
      assume (original.free_count == mutant.free_count);
      assume (original.freed_last == mutant.freed_last);
      assume (original.alloc_last == mutant.alloc_last);
      assume (original.staged_count == mutant.staged_count);
      assume (original.staged_addr == mutant.staged_addr);
      assume (original.queue_key == mutant.queue_key);
      assume (original.queue_addr == mutant.queue_addr);
      assume (original.queue_partition == mutant.queue_partition);
      assume (original.queue_words == mutant.queue_words);
      assume (original.queue_complete == mutant.queue_complete);
      assume (original.queue_head == mutant.queue_head);
      assume (original.queue_tail == mutant.queue_tail);
      assume (original.queue_count == mutant.queue_count);
      assume (original.group_valid == mutant.group_valid);
      assume (original.read_count == mutant.read_count);
      assume (original.drained_key == mutant.drained_key);
      assume (original.copy_key == mutant.copy_key);
      assume (original.copy_words == mutant.copy_words);
      assume (original.copy_complete == mutant.copy_complete);
      assume (original.group_partition == mutant.group_partition);
      assume (original.flush_active == mutant.flush_active);
      assume (original.ready == mutant.ready);
      assume (original.u_clock_gate.u_icg.enable_latched == mutant.u_clock_gate.u_icg.enable_latched);
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_slot_latch
    for (genvar k = 0; k < LANES - 1; k++) begin : gen_word
      always_comb begin
        if (edges == 2'd0) begin
          assume (original.gen_staged[p].gen_slot[k].u_clock_gate.u_icg.enable_latched
                  == mutant.gen_staged[p].gen_slot[k].u_clock_gate.u_icg.enable_latched);
        end
      end
    end
  end

  for (genvar e = 0; e < GROUP_QUEUE_DEPTH; e++) begin : gen_entry_latch
    always_comb begin
      if (edges == 2'd0) begin
        assume (original.gen_entry[e].u_clock_gate.u_icg.enable_latched
                == mutant.gen_entry[e].u_clock_gate.u_icg.enable_latched);
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : gen_drained_latch
    always_comb begin
      if (edges == 2'd0) begin
        assume (original.gen_drained[w].u_clock_gate.u_icg.enable_latched
                == mutant.gen_drained[w].u_clock_gate.u_icg.enable_latched);
      end
    end
  end

`ifdef MUTANT_ENTRY
  always_comb begin
    if (edges == 2'd0) begin
      assume (original_arbiter.base_path == mutant_arbiter.base_path);
      assume (original_arbiter.level == mutant_arbiter.level);
      assume (original_arbiter.spill_level == mutant_arbiter.spill_level);
      assume (original_arbiter.spill_side == mutant_arbiter.spill_side);
      assume (original_arbiter.end_pending == mutant_arbiter.end_pending);
      assume (original_arbiter.last_grant == mutant_arbiter.last_grant);
      assume (original_arbiter.out_valid == mutant_arbiter.out_valid);
      assume (original_arbiter.skid_valid == mutant_arbiter.skid_valid);
      assume (original_arbiter.out_key == mutant_arbiter.out_key);
      assume (original_arbiter.out_keep == mutant_arbiter.out_keep);
      assume (original_arbiter.out_partition == mutant_arbiter.out_partition);
      assume (original_arbiter.spill_tuser == mutant_arbiter.spill_tuser);
      assume (original_arbiter.spill_tlast == mutant_arbiter.spill_tlast);
      assume (original_arbiter.skid_key == mutant_arbiter.skid_key);
      assume (original_arbiter.skid_keep == mutant_arbiter.skid_keep);
      assume (original_arbiter.skid_partition == mutant_arbiter.skid_partition);
      assume (original_arbiter.skid_tuser == mutant_arbiter.skid_tuser);
      assume (original_arbiter.skid_last == mutant_arbiter.skid_last);
      assume (original_arbiter.count_side == mutant_arbiter.count_side);
      assume (original_arbiter.count_partition == mutant_arbiter.count_partition);
      assume (original_arbiter.count_keys == mutant_arbiter.count_keys);
      assume (original_arbiter.u_job_clock_gate.u_icg.enable_latched == mutant_arbiter.u_job_clock_gate.u_icg.enable_latched);
      assume (original_arbiter.u_skid_clock_gate.u_icg.enable_latched == mutant_arbiter.u_skid_clock_gate.u_icg.enable_latched);
    end
  end
`endif

  // ports, and the register file's pins, with the read address only while it is read
  always_comb begin
    if (edges == 2'd3) begin
      assert (original_ready == mutant_ready);
      assert (original_done == mutant_done);
`ifdef MUTANT_ENTRY
      assert (original_ports == mutant_ports);
`else
      assert (original_valid == mutant_valid);
      assert (original_key == mutant_key);
      assert (original_keep == mutant_keep);
      assert (original_partition == mutant_partition);
`endif
      assert (original.u_sram.u_macro.ren_in == mutant.u_sram.u_macro.ren_in);
      assert (!original.u_sram.u_macro.ren_in || original.u_sram.u_macro.raddr_in == mutant.u_sram.u_macro.raddr_in);
      assert (original.u_sram.u_macro.wen_in == mutant.u_sram.u_macro.wen_in);
      assert (original.u_sram.u_macro.waddr_in == mutant.u_sram.u_macro.waddr_in);
      assert (original.u_sram.u_macro.wdata_in == mutant.u_sram.u_macro.wdata_in);
      assert (original.u_sram.u_macro.wmask_in == mutant.u_sram.u_macro.wmask_in);
    end
  end

`ifndef PORTS_ONLY
  // The invariant that makes the check inductive. The copies hold the same
  // registers but for the address slots at and above a partition's count, and
  // the address words of queue entries that are outside the queue or past
  // their group's word count. The latch of a mutated clock gate is left out.
  always_comb begin
    assert (original.free_map == mutant.free_map);
    assert (original.free_count == mutant.free_count);
    assert (original.freed_last == mutant.freed_last);
    assert (original.alloc_last == mutant.alloc_last);
    assert (original.staged_count == mutant.staged_count);
    assert (original.queue_head == mutant.queue_head);
    assert (original.queue_tail == mutant.queue_tail);
    assert (original.queue_count == mutant.queue_count);
    assert (original.group_valid == mutant.group_valid);
    assert (original.read_count == mutant.read_count);
    assert (original.drained_key == mutant.drained_key);
    assert (original.copy_key == mutant.copy_key || (ENTRY >= 0 && !original.group_valid));
    assert (original.copy_words == mutant.copy_words || (ENTRY >= 0 && !original.group_valid));
    assert (original.copy_complete == mutant.copy_complete || (ENTRY >= 0 && !original.group_valid));
    assert (original.group_partition == mutant.group_partition || (ENTRY >= 0 && !original.group_valid));
    assert (original.flush_active == mutant.flush_active);
    assert (original.ready == mutant.ready);
    assert (original.u_clock_gate.u_icg.enable_latched == mutant.u_clock_gate.u_icg.enable_latched);

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < LANES - 1; k++) begin
        assert (original.staged_count[p] <= 2'(k) || original.staged_addr[p][k] == mutant.staged_addr[p][k]);
      end
    end

    for (int e = 0; e < GROUP_QUEUE_DEPTH; e++) begin
      for (int k = 0; k < LANES - 1; k++) begin
        assert ((e == ENTRY && edges < 2'd2) || !queued(e) || original.queue_words[e] <= 2'(k)
                || original.queue_addr[e][k] == mutant.queue_addr[e][k]);
      end
    end

    // the reset flop loads 1 at the first two edges
    if (edges == 2'd1 || edges == 2'd2) begin
      assert (core_reset);
    end

    // queue bookkeeping, from the first reset edge on
    if (edges >= 2'd2) begin
      for (int e = 0; e < GROUP_QUEUE_DEPTH; e++) begin
        assert (!queued(e) || original.queue_words[e] != 2'd0);
      end
      assert (original.queue_count <= 5'd16);
      assert (!original.ready || original.queue_count <= 5'd15);
      assert ({1'b0, 4'(original.queue_tail - original.queue_head)} == (original.queue_count & 5'd15));
      assert (original.queue_count != 5'd0 || (!original.group_valid && original.read_count == 2'd0));
      assert (original.queue_count == 5'd0 || original.group_valid
              || original.read_count < original.queue_words[original.queue_head]);
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_slot_check
    for (genvar k = 0; k < LANES - 1; k++) begin : gen_word
      if (p != SLOT_PARTITION || k != SLOT_WORD) begin : gen_kept
        always_comb begin
          assert (original.gen_staged[p].gen_slot[k].u_clock_gate.u_icg.enable_latched
                  == mutant.gen_staged[p].gen_slot[k].u_clock_gate.u_icg.enable_latched);
        end
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : gen_drained_check
    always_comb begin
      assert (original.gen_drained[w].u_clock_gate.u_icg.enable_latched
              == mutant.gen_drained[w].u_clock_gate.u_icg.enable_latched);
    end
  end

  // A queue entry whose clock gate runs on the inverted clock takes its word
  // at the falling edge, half a cycle before the original, so it is alike
  // only while queued. In the low half of a cycle in which the original
  // will load it, it already holds what the original takes.
  for (genvar e = 0; e < GROUP_QUEUE_DEPTH; e++) begin : gen_entry_check
    if (e != ENTRY) begin : gen_kept
      always_comb begin
        assert (original.gen_entry[e].u_clock_gate.u_icg.enable_latched
                == mutant.gen_entry[e].u_clock_gate.u_icg.enable_latched);
        assert (original.queue_key[e] == mutant.queue_key[e]);
        assert (original.queue_partition[e] == mutant.queue_partition[e]);
        assert (original.queue_words[e] == mutant.queue_words[e]);
        assert (original.queue_complete[e] == mutant.queue_complete[e]);
      end
    end else begin : gen_early
      always_comb begin
        if (edges >= 2'd2 && queued(e)) begin
          assert (original.queue_key[e] == mutant.queue_key[e]);
          assert (original.queue_partition[e] == mutant.queue_partition[e]);
          assert (original.queue_words[e] == mutant.queue_words[e]);
          assert (original.queue_complete[e] == mutant.queue_complete[e]);
        end
        if (edges != 2'd0 && !clk && original.gen_entry[e].u_clock_gate.enable) begin
          assert (mutant.queue_key[e] == mutant.key);
          assert (mutant.queue_addr[e] == mutant.staged_addr[mutant.push_partition]);
          assert (mutant.queue_partition[e] == mutant.push_partition);
          assert (mutant.queue_words[e] == (mutant.flush_active ? mutant.staged_count[mutant.push_partition] : 2'd3));
          assert (mutant.queue_complete[e] == !mutant.flush_active);
        end
      end
    end
  end

`ifdef MUTANT_ENTRY
  always_comb begin
    assert (original_arbiter.base_path == mutant_arbiter.base_path);
    assert (original_arbiter.level == mutant_arbiter.level);
    assert (original_arbiter.spill_level == mutant_arbiter.spill_level);
    assert (original_arbiter.spill_side == mutant_arbiter.spill_side);
    assert (original_arbiter.end_pending == mutant_arbiter.end_pending);
    assert (original_arbiter.last_grant == mutant_arbiter.last_grant);
    assert (original_arbiter.out_valid == mutant_arbiter.out_valid);
    assert (original_arbiter.skid_valid == mutant_arbiter.skid_valid);
    assert (original_arbiter.out_key == mutant_arbiter.out_key);
    assert (original_arbiter.out_keep == mutant_arbiter.out_keep);
    assert (original_arbiter.out_partition == mutant_arbiter.out_partition);
    assert (original_arbiter.spill_tuser == mutant_arbiter.spill_tuser);
    assert (original_arbiter.spill_tlast == mutant_arbiter.spill_tlast);
    assert (original_arbiter.skid_key == mutant_arbiter.skid_key);
    assert (original_arbiter.skid_keep == mutant_arbiter.skid_keep);
    assert (original_arbiter.skid_partition == mutant_arbiter.skid_partition);
    assert (original_arbiter.skid_tuser == mutant_arbiter.skid_tuser);
    assert (original_arbiter.skid_last == mutant_arbiter.skid_last);
    assert (original_arbiter.count_side == mutant_arbiter.count_side);
    assert (original_arbiter.count_partition == mutant_arbiter.count_partition);
    assert (original_arbiter.count_keys == mutant_arbiter.count_keys);
    assert (original_arbiter.u_job_clock_gate.u_icg.enable_latched == mutant_arbiter.u_job_clock_gate.u_icg.enable_latched);
    assert (original_arbiter.u_skid_clock_gate.u_icg.enable_latched == mutant_arbiter.u_skid_clock_gate.u_icg.enable_latched);
    if (edges != 2'd0) begin
      assert (original_ports == mutant_ports);
    end
  end
`endif

  function automatic logic queued(input int entry);
    return {1'b0, 4'(4'(entry) - original.queue_head)} < original.queue_count;
  endfunction
`endif

  // a group leaves after a reset, while the next one is read
  always_comb begin
    if (edges == 2'd3) begin
      cover (original.queue_pop && original.read_enable);
    end
  end

endmodule
