// The lane as the top drives it, for the equivalence checker, which takes no
// assumptions: the top takes a key only while every lane is ready, and the
// scan controls are low, since a test pin opens every queue entry's gate.
// The memory test is idle.
module stager_lane_env
  import sie_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_mode,
  input  logic [1:0]                      job_kind,
  input  logic                            take,
  input  logic                            take_last,
  input  logic                            key_valid,
  input  logic [KEY_BITS-1:0]             key,
  input  logic [PART_BITS-1:0]            partition,
  output logic                            ready,
  output logic                            group_valid,
  output logic [LANES-1:0][KEY_BITS-1:0]  group_key,
  output logic [LANES-1:0]                group_keep,
  output logic [PART_BITS-1:0]            group_partition,
  input  logic                            group_grant,
  input  logic                            flush_clear,
  output logic                            done
);

  sie_stager_lane u_lane (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .job_kind           (job_kind),
    .take               (take & ready),
    .take_last          (take_last),
    .key_valid          (key_valid),
    .key                (key),
    .partition          (partition),
    .ready              (ready),
    .group_valid        (group_valid),
    .group_key          (group_key),
    .group_keep         (group_keep),
    .group_partition    (group_partition),
    .group_grant        (group_grant),
    .flush_clear        (flush_clear),
    .done               (done),
    .bist_select        (1'b0),
    .bist_read_enable   (1'b0),
    .bist_read_addr     ('0),
    .bist_write_enable  (1'b0),
    .bist_write_addr    ('0),
    .bist_write_data    ('0),
    .bist_expected_data ('0),
    .bist_compare       (1'b0),
    .bist_fail          (),
    .bist_fail_bit      ()
  );

endmodule
