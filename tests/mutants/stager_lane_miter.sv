module stager_lane_miter
  import sie_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_mode,
  input  logic [1:0]            job_kind,
  input  logic                  take,
  input  logic                  take_last,
  input  logic                  key_valid,
  input  logic [KEY_BITS-1:0]   key,
  input  logic [PART_BITS-1:0]  partition,
  input  logic                  group_grant,
  input  logic                  flush_clear,
  input  logic [WORD_BITS-1:0]  read_data
);

  logic                            original_ready, mutant_ready;
  logic                            original_valid, mutant_valid;
  logic [LANES-1:0][KEY_BITS-1:0]  original_key, mutant_key;
  logic [LANES-1:0]                original_keep, mutant_keep;
  logic [PART_BITS-1:0]            original_partition, mutant_partition;
  logic                            original_done, mutant_done;

  // the top takes a key only while every lane is ready
  sie_stager_lane original (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_mode       (scan_mode),
    .job_kind        (job_kind),
    .take            (take & original_ready),
    .take_last       (take_last),
    .key_valid       (key_valid),
    .key             (key),
    .partition       (partition),
    .ready           (original_ready),
    .group_valid     (original_valid),
    .group_key       (original_key),
    .group_keep      (original_keep),
    .group_partition (original_partition),
    .group_grant     (group_grant),
    .flush_clear     (flush_clear),
    .done            (original_done)
  );

  sie_stager_lane_mutant mutant (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_mode       (scan_mode),
    .job_kind        (job_kind),
    .take            (take & mutant_ready),
    .take_last       (take_last),
    .key_valid       (key_valid),
    .key             (key),
    .partition       (partition),
    .ready           (mutant_ready),
    .group_valid     (mutant_valid),
    .group_key       (mutant_key),
    .group_keep      (mutant_keep),
    .group_partition (mutant_partition),
    .group_grant     (group_grant),
    .flush_clear     (flush_clear),
    .done            (mutant_done)
  );

  // two edges in reset, from a power-up that both copies share
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd2) begin
      assume (core_reset);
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

  // ports, and the register file's pins, with the read address only while it is read
  always_comb begin
    if (edges == 2'd2) begin
      assert (original_ready == mutant_ready);
      assert (original_valid == mutant_valid);
      assert (original_key == mutant_key);
      assert (original_keep == mutant_keep);
      assert (original_partition == mutant_partition);
      assert (original_done == mutant_done);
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
  // their group's word count.
  always_comb begin
    assert (original.free_map == mutant.free_map);
    assert (original.free_count == mutant.free_count);
    assert (original.freed_last == mutant.freed_last);
    assert (original.alloc_last == mutant.alloc_last);
    assert (original.staged_count == mutant.staged_count);
    assert (original.queue_key == mutant.queue_key);
    assert (original.queue_partition == mutant.queue_partition);
    assert (original.queue_words == mutant.queue_words);
    assert (original.queue_complete == mutant.queue_complete);
    assert (original.queue_head == mutant.queue_head);
    assert (original.queue_tail == mutant.queue_tail);
    assert (original.queue_count == mutant.queue_count);
    assert (original.group_valid == mutant.group_valid);
    assert (original.read_count == mutant.read_count);
    assert (original.drained_key == mutant.drained_key);
    assert (original.copy_key == mutant.copy_key);
    assert (original.copy_words == mutant.copy_words);
    assert (original.copy_complete == mutant.copy_complete);
    assert (original.group_partition == mutant.group_partition);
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
        assert (!queued(e) || original.queue_words[e] <= 2'(k) || original.queue_addr[e][k] == mutant.queue_addr[e][k]);
      end
    end

    // queue bookkeeping, from the first reset edge on
    if (edges != 2'd0) begin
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

  function automatic logic queued(input int entry);
    return {1'b0, 4'(4'(entry) - original.queue_head)} < original.queue_count;
  endfunction
`endif

  // a group leaves after a reset, while the next one is read
  always_comb begin
    if (edges == 2'd2) begin
      cover (original.queue_pop && original.read_enable);
    end
  end

endmodule
