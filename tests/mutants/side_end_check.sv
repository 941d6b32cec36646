// The input stage and the spill arbiter as the top connects them, with a
// second arbiter whose side end flag is set by the inverted term (mutant 12
// of the second draw). The second arbiter sees every signal of the first
// and drives nothing, and each of its outputs must equal the first's in
// every cycle, so that the block with the mutant runs as the original does.
// Each stager lane stands as its flush flag, clocked as in the lane, and
// done is that flag with a free term for an empty lane. The pass controller
// stands as any job source that keeps the contract of job_contract.sv. The
// dispatcher and the result packer are the real ones, so that a set pass ends
// only once the input and hash stages are empty, with the hash lanes' output
// and the probe pipelines' status free.
module side_end_check
  import sie_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       core_reset,

  input  logic [255:0]                               in_tdata,
  input  logic [31:0]                                in_tkeep,
  input  logic [TUSER_BITS-1:0]                      in_tuser,
  input  logic                                       in_tlast,
  input  logic                                       in_tvalid,

  input  logic                                       next_job_start,
  input  logic [1:0]                                 next_job_kind,
  input  logic [1:0]                                 job_level,
  input  logic [PATH_BITS-1:0]                       job_path,
  input  logic [SLICE_COUNT_BITS-1:0]                job_slice_bits,
  input  logic [SLICE_LEVELS-1:0]                    job_slice_value,
  input  logic                                       stager_ready,

  input  logic [LANES-1:0]                           hash_stage_key_valid,
  input  logic [LANES-1:0][KEY_BITS-1:0]             hash_stage_key,
  input  logic [LANES-1:0][HASH_BITS-1:0]            hash_stage_hash,
  input  logic [PROBE_PIPELINES-1:0]                 pipeline_busy,
  input  logic [PROBE_PIPELINES-1:0]                 pipeline_overflow,
  input  logic [PROBE_PIPELINES-1:0]                 result_valid,
  input  logic [PROBE_PIPELINES-1:0][KEY_BITS-1:0]   result_key,

  input  logic [LANES-1:0]                           group_valid,
  input  logic [LANES-1:0][LANES-1:0][KEY_BITS-1:0]  group_key,
  input  logic [LANES-1:0][LANES-1:0]                group_keep,
  input  logic [LANES-1:0][PART_BITS-1:0]            group_partition,
  input  logic [LANES-1:0]                           lane_empty,
  input  logic                                       spill_tready
);

  logic scan_mode;
  logic scan_en;

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;

  // job source
  logic       job_start;
  logic [1:0] job_kind;

  always_ff @(posedge clk) begin
    job_start <= next_job_start;
    job_kind <= next_job_kind;
  end

  logic in_pass;
  logic kept;
  logic partition_pass_end;
  logic set_pass_end;

  job_watch u_watch (.*);

  always_comb begin
    assume (kept);
  end

  // input stage
  logic                               in_tready;
  logic                               input_accept;
  logic                               input_accept_last;
  logic                               input_stage_valid;
  logic [LANES-1:0]                   input_stage_key_valid;
  logic [LANES-1:0][KEY_BITS-1:0]     input_stage_key;
  logic [LANES-1:0][SELECT_BITS-1:0]  input_stage_select;
  logic                               input_stage_side;
  logic                               input_stage_last;
  logic                               hash_load;
  logic                               hash_stage_valid;
  logic                               hash_stage_side;
  logic                               hash_stage_last;
  logic                               stager_take;
  logic [2:0]                         stat_keys_in;
  logic                               error_reserved;
  logic                               error_keep;
  logic                               error_tuser;
  logic                               side_a_spilled;
  logic                               set_admit;

  sie_input u_input (.*);

  // set pass end
  logic [PROBE_PIPELINES-1:0]                issue_valid;
  logic [PROBE_PIPELINES-1:0][KEY_BITS-1:0]  issue_key;
  logic [PROBE_PIPELINES-1:0][SET_BITS-1:0]  issue_set;
  logic [PROBE_PIPELINES-1:0]                issue_side;
  logic                                      pass_end;
  logic                                      pass_overflow;
  logic [LANES*WORD_BITS-1:0]                res_tdata;
  logic [LANES*8-1:0]                        res_tkeep;
  logic                                      res_tlast;
  logic                                      res_tvalid;
  logic [1:0]                                stat_result_keys;
  logic                                      set_overflow;

  sie_dispatch u_dispatch (.*);

  sie_result_packer u_result_packer (.*);

  // flush flag of the stager lanes, each alike
  logic gate_enable;
  logic gated_clk;
  logic flush_active;
  logic flush_clear;

  assign gate_enable = core_reset | (job_kind == JOB_PARTITION);

  sie_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      flush_active <= 1'b0;
    end else if (stager_take & hash_stage_last) begin
      flush_active <= 1'b1;
    end else if (flush_clear) begin
      flush_active <= 1'b0;
    end
  end

  logic [LANES-1:0] lane_done;

  assign lane_done = {LANES{flush_active}} & lane_empty;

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

  sie_spill_arbiter u_original (
    .*,
    .side_end           (stager_take & hash_stage_last),
    .group_grant        (original_ports.group_grant),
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

  sie_spill_arbiter u_mutant (
    .*,
`ifdef SIDE_END_STUCK_0
    .side_end           (1'b0),
`else
    .side_end           (~(stager_take & hash_stage_last)),
`endif
    .group_grant        (mutant_ports.group_grant),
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

  assign flush_clear = original_ports.flush_clear;
  assign partition_pass_end = original_ports.partition_pass_end;
  assign side_a_spilled = original_ports.side_a_spilled;

  // two edges in reset, from a power-up that both arbiters share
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
      assume (u_original.base_path == u_mutant.base_path);
      assume (u_original.level == u_mutant.level);
      assume (u_original.spill_level == u_mutant.spill_level);
      assume (u_original.spill_side == u_mutant.spill_side);
      assume (u_original.end_pending == u_mutant.end_pending);
      assume (u_original.last_grant == u_mutant.last_grant);
      assume (u_original.out_valid == u_mutant.out_valid);
      assume (u_original.skid_valid == u_mutant.skid_valid);
      assume (u_original.out_key == u_mutant.out_key);
      assume (u_original.out_keep == u_mutant.out_keep);
      assume (u_original.out_partition == u_mutant.out_partition);
      assume (u_original.skid_key == u_mutant.skid_key);
      assume (u_original.skid_keep == u_mutant.skid_keep);
      assume (u_original.skid_partition == u_mutant.skid_partition);
      assume (u_original.skid_tuser == u_mutant.skid_tuser);
      assume (u_original.skid_last == u_mutant.skid_last);
      assume (u_original.u_job_clock_gate.u_icg.enable_latched == u_mutant.u_job_clock_gate.u_icg.enable_latched);
      assume (u_original.u_skid_clock_gate.u_icg.enable_latched == u_mutant.u_skid_clock_gate.u_icg.enable_latched);
      assume (original_ports == mutant_ports);
    end
  end

  always_comb begin
    if (edges == 2'd2) begin
      assert (original_ports == mutant_ports);
    end
  end

  // a side A end marker leaves and is counted, and so does a side B one
  always_comb begin
    if (edges == 2'd2) begin
      cover (original_ports.side_a_spilled);
      cover (original_ports.partition_pass_end);
    end
  end

endmodule
