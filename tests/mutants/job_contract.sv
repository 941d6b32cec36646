// What the spill arbiter's check takes from the pass controller. A job
// starts with a pulse of job_start and keeps its kind, with no new start,
// until its pass ends (partition_pass_end for a partition pass, set_pass_end
// for a set pass). Only a partition or set pass starts, and the kind changes
// only with a start or to none.
module job_watch
  import sie_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       job_start,
  input  logic [1:0] job_kind,
  input  logic       partition_pass_end,
  input  logic       set_pass_end,
  output logic       in_pass,
  output logic       kept
);

  logic [1:0] last_kind;

  always_ff @(posedge clk) begin
    if (core_reset || (job_kind == JOB_PARTITION && partition_pass_end) || (job_kind == JOB_SET && set_pass_end)) begin
      in_pass <= 1'b0;
    end else if (job_start) begin
      in_pass <= 1'b1;
    end
    last_kind <= job_kind;
  end

  assign kept = (!in_pass || (!job_start && job_kind == last_kind))
                && (!job_start || job_kind == JOB_PARTITION || job_kind == JOB_SET)
                && (job_kind == last_kind || job_start || job_kind == JOB_NONE)
                && job_kind != 2'd3;

endmodule

module job_contract
  import sie_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 start,
  input  logic [10:0]          capacity,
  input  logic [5:0]           count_read_index,
  input  logic                 count_valid,
  input  logic                 count_side,
  input  logic [PART_BITS-1:0] count_partition,
  input  logic [2:0]           count_keys,
  input  logic                 partition_pass_end,
  input  logic                 set_pass_end,
  input  logic                 set_overflow
);

  logic scan_mode;
  logic scan_en;

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;

  logic [31:0]                 count_read_data;
  logic                        job_start;
  logic [1:0]                  job_kind;
  logic [1:0]                  job_level;
  logic [PATH_BITS-1:0]        job_path;
  logic [SLICE_COUNT_BITS-1:0] job_slice_bits;
  logic [SLICE_LEVELS-1:0]     job_slice_value;
  logic                        busy;
  logic                        waiting;
  logic [31:0]                 pass_count;
  logic [1:0]                  last_pass;
  logic                        unresolved_set;

  sie_pass_controller u_pass_controller (.*);

  logic in_pass;
  logic kept;

  job_watch u_watch (.*);

  // two edges in reset first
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
  end

  // state codes, in the controller's enum order
  localparam logic [2:0] STATE_PASS = 3'd1;
  localparam logic [2:0] STATE_ISSUE = 3'd6;

  always_comb begin
    if (edges == 2'd2) begin
      assert (kept);
`ifndef CONTRACT_ONLY
      assert (!job_start || u_pass_controller.state == STATE_PASS);
      assert (!in_pass || u_pass_controller.state == STATE_PASS);
      assert (u_pass_controller.state != STATE_PASS || job_kind == JOB_PARTITION || job_kind == JOB_SET);
      assert (u_pass_controller.state != STATE_ISSUE || u_pass_controller.pair_kind == JOB_PARTITION
              || u_pass_controller.pair_kind == JOB_SET);
`endif
    end
  end

  // A partition pass ends. A set pass comes only after the scan of the
  // count bank, 64 cycles on, beyond the reach of a cover; with SET_PASS_END
  // its end is asserted never to come, which a deep bounded run must refute.
  always_comb begin
    if (edges == 2'd2) begin
      cover (in_pass && job_kind == JOB_PARTITION && partition_pass_end);
`ifdef SET_PASS_END
      assert (!(in_pass && job_kind == JOB_SET && set_pass_end));
`endif
    end
  end

endmodule
