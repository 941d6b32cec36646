// The AHB slave and the core's register block as the top connects them, on
// two free clocks, with a second slave whose holding registers load on the
// raise alone (mutant 6 of the second draw: the reset term of their clock
// gate enable stuck at 0). The second slave sees every input of the first
// and drives nothing. Its outputs must equal the first's in every cycle, and
// its holding registers whenever the core takes them, which it does only as
// it starts an access. The block with the mutant then runs as the original.
//
// Each reset pin changes at an edge of its own clock, rst_core_n stays low
// for at least 8 clk_core cycles, and the bus shows no transfer while
// hresetn is low, as the specification requires. The engine's inputs to the
// register block are free.
module bridge_hold_check
  import sie_pkg::*;
(
  input  logic                        hclk,
  input  logic                        clk,
  input  logic                        next_hresetn,
  input  logic                        next_rst_core_n,

  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,

  input  logic [31:0]                 read_word,
  input  logic [31:0]                 count_read_data,
  input  logic                        busy,
  input  logic                        waiting,
  input  logic [1:0]                  job_kind,
  input  logic [1:0]                  job_level,
  input  logic [PATH_BITS-1:0]        job_path,
  input  logic [SLICE_COUNT_BITS-1:0] job_slice_bits,
  input  logic [SLICE_LEVELS-1:0]     job_slice_value,
  input  logic [31:0]                 pass_count,
  input  logic [1:0]                  last_pass,
  input  logic                        unresolved_set,
  input  logic [2:0]                  stat_keys_in,
  input  logic                        stat_spill_beat,
  input  logic [1:0]                  stat_result_keys,
  input  logic                        error_reserved,
  input  logic                        error_keep,
  input  logic                        error_tuser
);

  logic scan_mode;
  logic scan_en;

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;

  // reset pins and their lengths
  logic       hresetn = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [3:0] ahb_low_hclk = 4'd0;
  logic [3:0] ahb_low_clk = 4'd0;
  logic [3:0] core_low_clk = 4'd0;

  always_ff @(posedge hclk) begin
    hresetn <= next_hresetn;
    if (hresetn) begin
      ahb_low_hclk <= 4'd0;
    end else if (ahb_low_hclk != 4'd15) begin
      ahb_low_hclk <= ahb_low_hclk + 4'd1;
    end
  end

  // cleared by hresetn itself, which may rise and fall between two edges
  always_ff @(posedge clk or posedge hresetn) begin
    if (hresetn) begin
      ahb_low_clk <= 4'd0;
    end else if (ahb_low_clk != 4'd15) begin
      ahb_low_clk <= ahb_low_clk + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    rst_core_n <= next_rst_core_n;
    if (rst_core_n) begin
      core_low_clk <= 4'd0;
    end else if (core_low_clk != 4'd15) begin
      core_low_clk <= core_low_clk + 4'd1;
    end
  end

  // one slave on the bus
  logic ahb_hready;
  logic ahb_hreadyout;

  assign ahb_hready = ahb_hreadyout;

  always_comb begin
    if (!rst_core_n && next_rst_core_n) begin
      assume (core_low_clk >= 4'd8);
    end
    if (!hresetn) begin
      assume (!(ahb_hsel && ahb_htrans[1]));
    end
  end

  logic core_reset;
  logic ahb_reset;

  sie_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_core_n),
    .test_mode (scan_mode),
    .reset     (core_reset)
  );

  sie_reset_sync u_ahb_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (scan_mode),
    .reset     (ahb_reset)
  );

  // Edges of clk_core in the last span of the slave's reset, from the end of
  // its first hclk cycle, when the slave drops its request, and kept until
  // the next span starts. With both clocks steady, the specification's
  // minimum hresetn gives at least 6 of them, which SPAN_ONLY proves with the
  // clocks of bridge_hold_clocks.v. The other checks take that as given, on
  // free clocks, and need no more of the reset length.
  logic       ahb_reset_last = 1'b0;
  logic       span_begin;
  logic [2:0] span_clk = 3'd0;

  always_ff @(posedge hclk) begin
    ahb_reset_last <= ahb_reset;
  end

  assign span_begin = ahb_reset && !ahb_reset_last;

  always_ff @(posedge clk or posedge span_begin) begin
    if (span_begin) begin
      span_clk <= 3'd0;
    end else if (ahb_reset && span_clk != 3'd7) begin
      span_clk <= span_clk + 3'd1;
    end
  end

  // the minimum hresetn and span, lowered by a negative check to see it fail
`ifndef RESET_MIN
  `define RESET_MIN 8
`endif
`ifndef SPAN_MIN
  `define SPAN_MIN 6
`endif

`ifdef SPAN_ONLY
  always_comb begin
    if (!hresetn && next_hresetn) begin
      assume (ahb_low_hclk >= 4'(`RESET_MIN) && ahb_low_clk >= 4'(`RESET_MIN));
    end
    if (ahb_reset_last && !ahb_reset) begin
      assert (span_clk >= 3'(`SPAN_MIN));
    end
  end
`else
  always_comb begin
    if (ahb_reset_last && !ahb_reset) begin
      assume (span_clk >= 3'(`SPAN_MIN));
    end
  end
`endif

  typedef struct packed {
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        bridge_request;
  } slave_ports_t;

  typedef struct packed {
    logic [9:0]  bridge_address;
    logic        bridge_write;
    logic [10:0] bridge_write_data;
  } hold_t;

  slave_ports_t original_ports, mutant_ports;
  hold_t        original_hold, mutant_hold;
  logic         bridge_acknowledge;
  logic [31:0]  bridge_read_data;
  logic         bridge_error;

  // The slaves take a free read word rather than the register block's, which
  // keeps the counters and registers behind it out of the check. Both take
  // the same word at the same edges wherever their states agree.
  assign bridge_read_data = read_word;

  sie_ahb_slave u_original (
    .*,
    .ahb_hreadyout      (original_ports.ahb_hreadyout),
    .ahb_hresp          (original_ports.ahb_hresp),
    .ahb_hrdata         (original_ports.ahb_hrdata),
    .bridge_request     (original_ports.bridge_request),
    .bridge_address     (original_hold.bridge_address),
    .bridge_write       (original_hold.bridge_write),
    .bridge_write_data  (original_hold.bridge_write_data)
  );

  sie_ahb_slave_mutant u_mutant (
    .*,
    .ahb_hreadyout      (mutant_ports.ahb_hreadyout),
    .ahb_hresp          (mutant_ports.ahb_hresp),
    .ahb_hrdata         (mutant_ports.ahb_hrdata),
    .bridge_request     (mutant_ports.bridge_request),
    .bridge_address     (mutant_hold.bridge_address),
    .bridge_write       (mutant_hold.bridge_write),
    .bridge_write_data  (mutant_hold.bridge_write_data)
  );

  assign ahb_hreadyout = original_ports.ahb_hreadyout;

  logic                        start;
  logic [10:0]                 capacity;
  logic [5:0]                  count_read_index;

  sie_registers u_registers (
    .*,
    .bridge_read_data   (),
    .bridge_request     (original_ports.bridge_request),
    .bridge_address     (original_hold.bridge_address),
    .bridge_write       (original_hold.bridge_write),
    .bridge_write_data  (original_hold.bridge_write_data),
    .bist_group_select  (),
    .bist_read_enable   (),
    .bist_read_addr     (),
    .bist_write_enable  (),
    .bist_write_addr    (),
    .bist_write_data    (),
    .bist_expected_data (),
    .bist_compare       (),
    .bist_compare_fail  ('0),
    .bist_compare_bit   ('0)
  );

  // The register block takes the holding registers only as it starts an
  // access. One started in a core reset is answered with the error flag, and
  // what it took is never decoded, since the decode stage stays clear in
  // reset and the next access takes the registers again.
  logic taken;

  assign taken = u_registers.access_start & ~core_reset;

  // from a power-up that both slaves share, and once both resets have acted
  logic [1:0] hclk_edges = 2'd0;
  logic [1:0] clk_edges = 2'd0;

  always_ff @(posedge hclk) begin
    if (hclk_edges != 2'd3) begin
      hclk_edges <= hclk_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  always_comb begin
    if (hclk_edges == 2'd0 && clk_edges == 2'd0) begin
      assume (u_original.state == u_mutant.state);
      assume (u_original.ready_out == u_mutant.ready_out);
      assume (u_original.error_out == u_mutant.error_out);
      assume (u_original.read_data_out == u_mutant.read_data_out);
      assume (u_original.response_error == u_mutant.response_error);
      assume (u_original.phase_address == u_mutant.phase_address);
      assume (u_original.phase_write == u_mutant.phase_write);
      assume (u_original.phase_ok == u_mutant.phase_ok);
      assume (u_original.accept_history == u_mutant.accept_history);
      assume (u_original.bridge_request == u_mutant.bridge_request);
      assume (u_original.u_acknowledge_sync.stage_1 == u_mutant.u_acknowledge_sync.stage_1);
      assume (u_original.u_acknowledge_sync.stage_2 == u_mutant.u_acknowledge_sync.stage_2);
      assume (original_hold == mutant_hold);
      assume (u_original.u_phase_clock_gate.u_icg.enable_latched == u_mutant.u_phase_clock_gate.u_icg.enable_latched);
      assume (u_original.u_hold_clock_gate.u_icg.enable_latched == u_mutant.u_hold_clock_gate.u_icg.enable_latched);
      assume (u_original.u_answer_clock_gate.u_icg.enable_latched == u_mutant.u_answer_clock_gate.u_icg.enable_latched);
    end
    if (hclk_edges != 2'd3) begin
      assume (!next_hresetn);
    end
    if (clk_edges != 2'd3) begin
      assume (!next_rst_core_n);
    end
  end

  // The two halves of the handshake start idle. The mutant's holding
  // registers load where the original's do not only as the slave's reset
  // meets a raise, and the lemma below, proved on its own with
  // CORE_CLEAR_ONLY, says that the core then holds no request that it could
  // still take.
  logic core_clear;

  assign core_clear = !u_registers.u_request_sync.stage_1 && !u_registers.u_request_sync.stage_2;

  always_comb begin
    if (hclk_edges == 2'd0 && clk_edges == 2'd0) begin
      assume (u_original.state == 3'd0);
      assume (!u_original.bridge_request);
      assume (!u_original.u_acknowledge_sync.stage_1 && !u_original.u_acknowledge_sync.stage_2);
      assume (core_clear);
      assume (!u_registers.bridge_acknowledge && !u_registers.stage_decode && !u_registers.stage_select);
      assume (!ahb_reset && !u_ahb_reset_sync.timed_1 && !core_reset && !u_core_reset_sync.timed_1);
    end
`ifdef SPAN_ONLY
`elsif CORE_CLEAR_ONLY
    if (u_original.raise && ahb_reset) begin
      assert (core_clear);
    end
`else
    if (u_original.raise && ahb_reset) begin
      assume (core_clear);
    end
    assert (original_ports == mutant_ports);
    assert (!taken || original_hold == mutant_hold);
`endif
  end

  // an access ends with OKAY, and the mutant's holding registers load where
  // the original's do not
`ifndef SPAN_ONLY
  always_comb begin
    cover (original_ports.ahb_hreadyout && u_original.state == 3'd6);
    cover (u_mutant.u_hold_clock_gate.enable && !u_original.u_hold_clock_gate.enable);
  end
`endif

endmodule
