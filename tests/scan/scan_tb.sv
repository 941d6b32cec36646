`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int CODE_BITS = $clog2(LONGEST + 1);
  localparam int SKIPS = 8;
  localparam int ERROR_LIMIT = 20;

  logic         clk_core;
  logic         hclk;
  logic         rst_core_n;
  logic         hresetn;
  logic [255:0] in_tdata;
  logic [31:0]  in_tkeep;
  logic [17:0]  in_tuser;
  logic         in_tlast;
  logic         in_tvalid;
  logic         in_tready;
  logic [255:0] spill_tdata;
  logic [31:0]  spill_tkeep;
  logic [17:0]  spill_tuser;
  logic         spill_tlast;
  logic         spill_tvalid;
  logic         spill_tready;
  logic [255:0] res_tdata;
  logic [31:0]  res_tkeep;
  logic         res_tlast;
  logic         res_tvalid;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sie dut (.*);

  // every bit that each chain has taken in, by edge of its clock
  bit history [CHAINS][$];
  int edges [CHAINS];
  int errors;

  function automatic void fail(string message);
    errors++;
    $error("%0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "SCAN FAIL: stopped after %0d errors", errors);
    end
  endfunction

  // Each stage inverts, so the flop with index m (from 1 at scan_in) shows the
  // bit taken m edges ago, inverted when m is odd. A flop that has not yet
  // seen a known bit must still be unknown.
  function automatic logic expected(int chain, int flop);
    if (edges[chain] < flop) begin
      return 1'bx;
    end
    return history[chain][edges[chain] - flop] ^ flop[0];
  endfunction

  function automatic void check_stage(int chain, int position, int flop, logic value);
    logic want;
    want = expected(chain, flop);
    if (value !== want) begin
      fail($sformatf("chain %0d position %0d (flop %0d) is %b, expected %b after %0d edges", chain, position, flop,
                     value, want, edges[chain]));
    end
  endfunction

  task automatic check_stages();
    `include "stages.svh"
  endtask

  task automatic check_outputs();
    logic want;
    for (int chain = 0; chain < CHAINS; chain++) begin
      want = expected(chain, FLOPS[chain]);
      if (scan_out[chain] !== want) begin
        fail($sformatf("scan_out[%0d] is %b, expected %b after %0d edges of %s", chain, scan_out[chain], want,
                       edges[chain], ON_HCLK[chain] ? "hclk" : "clk_core"));
      end
    end
  endtask

  // One load gives each clock LONGEST edges in LONGEST + SKIPS cycles, with
  // the pauses of the two clocks drawn apart, so that a flop on the wrong
  // clock falls out of step. After load k the flop with index m holds bit k
  // of m, inverted for the whole chain at random, so that every flop of a
  // chain is told apart from the others after all loads.
  task automatic load(int code_bit);
    bit pulse [2][];
    bit invert [CHAINS];
    int skipped;
    int cycle;
    int flop;
    bit value;

    for (int clock = 0; clock < 2; clock++) begin
      pulse[clock] = new[LONGEST + SKIPS];
      for (int index = 0; index < LONGEST + SKIPS; index++) pulse[clock][index] = 1'b1;
      skipped = 0;
      while (skipped < SKIPS) begin
        cycle = $urandom_range(LONGEST + SKIPS - 1);
        if (pulse[clock][cycle]) begin
          pulse[clock][cycle] = 1'b0;
          skipped++;
        end
      end
    end
    foreach (invert[chain]) invert[chain] = $urandom_range(1);

    // scan_in moves a tenth into the cycle, scan_out is checked a fifth in,
    // and the clocks rise at half
    for (cycle = 0; cycle < LONGEST + SKIPS; cycle++) begin
      clk_core = 1'b0;
      hclk = 1'b0;
      #(PERIOD / 10);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pulse[ON_HCLK[chain]][cycle]) begin
          flop = LONGEST - (edges[chain] % LONGEST);
          value = (flop <= FLOPS[chain]) ? ((flop >> code_bit) & 1) ^ invert[chain] ^ flop[0] : $urandom_range(1);
          scan_in[chain] = value;
        end
      end
      #(PERIOD / 10);
      check_outputs();
      #(3 * PERIOD / 10);
      clk_core = pulse[0][cycle];
      hclk = pulse[1][cycle];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pulse[ON_HCLK[chain]][cycle]) begin
          history[chain].push_back(scan_in[chain]);
          edges[chain]++;
        end
      end
      #(PERIOD / 2);
    end
    clk_core = 1'b0;
    hclk = 1'b0;
    #(PERIOD / 10);
    check_stages();
  endtask

  // Shift mode. Every functional input, the resets included, is left unknown
  // to show that shifting depends on none of them.
  initial begin
    clk_core = 1'b0;
    hclk = 1'b0;
    rst_core_n = 1'bx;
    hresetn = 1'bx;
    in_tdata = 'x;
    in_tkeep = 'x;
    in_tuser = 'x;
    in_tlast = 1'bx;
    in_tvalid = 1'bx;
    spill_tready = 1'bx;
    ahb_hsel = 1'bx;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'bx;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #PERIOD;

    for (int code_bit = 0; code_bit < CODE_BITS; code_bit++) begin
      load(code_bit);
      $display("load %0d of %0d: %0d stages checked, %0d errors", code_bit + 1, CODE_BITS, STAGES, errors);
    end

    if (errors != 0) $fatal(1, "SCAN FAIL: %0d errors", errors);
    $display("%0d chains, longest %0d flops, %0d stages and %0d edges of each clock checked", CHAINS, LONGEST,
             STAGES, CODE_BITS * LONGEST);
    $display("SCAN PASS");
    $finish;
  end

endmodule
