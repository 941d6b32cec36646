// The pass controller with the update select of mutant 107 of the first
// draw beside its own. The mutant's condition for loading the select is held
// at 1, so it loads in every cycle from the same index. Where the controller
// reads its select (a count update, or the scan of the bank), the two must
// agree. The mutant's registers are then the controller's but for that
// select, and it runs as the controller does. This is a miter of the two
// with their common registers merged, which a miter of two whole copies
// could not finish in 15 minutes.
module update_select_check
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

  localparam int COUNTERS = 2 * PARTITIONS;
  // state codes, in the controller's enum order
  localparam logic [2:0] STATE_SCAN_START = 3'd3;
  localparam logic [2:0] STATE_SCAN = 3'd4;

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

  sie_pass_controller u_controller (.*);

  logic [COUNTERS-1:0] mutant_select;

  // with SELECT_UNCOUNTED, loaded only for the scan, which must fail
  always_ff @(posedge clk) begin
`ifdef SELECT_UNCOUNTED
    if (u_controller.state == STATE_SCAN_START || u_controller.state == STATE_SCAN) begin
`else
    begin
`endif
      for (int k = 0; k < COUNTERS; k++) begin
        mutant_select[k] <= (u_controller.update_index == 6'(k));
      end
    end
  end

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
      assume (mutant_select == u_controller.update_select);
    end
    if (u_controller.update_valid || u_controller.state == STATE_SCAN) begin
      assert (mutant_select == u_controller.update_select);
    end
  end

  // the selects differ, and the scan of the bank follows a partition pass
  always_comb begin
    if (edges == 2'd2) begin
      cover (mutant_select != u_controller.update_select);
      cover (u_controller.state == STATE_SCAN && u_controller.scan_step == 6'd3);
    end
  end

endmodule
