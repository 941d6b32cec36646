`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real AHB_PERIOD = 2.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int SIDE_BEATS = 12;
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

  // The slave is alone on the bus, so hready is its own hreadyout, in reset
  // as well.
  assign ahb_hready = ahb_hreadyout;

  // clocks, hclk at an offset phase
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  // checks
  int errors;
  int core_cycles;
  bit core_checked;
  bit ahb_checked;

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "XCHECK FAIL: stopped after %0d errors", errors);
    end
  endfunction

  task automatic check_core_outputs(string edge_name);
    if ($isunknown(in_tready)) fail({"in_tready unknown at ", edge_name});
    if ($isunknown(spill_tvalid)) fail({"spill_tvalid unknown at ", edge_name});
    if ($isunknown(spill_tlast)) fail({"spill_tlast unknown at ", edge_name});
    if ($isunknown(spill_tkeep)) fail({"spill_tkeep unknown at ", edge_name});
    if ($isunknown(res_tvalid)) fail({"res_tvalid unknown at ", edge_name});
    if ($isunknown(res_tlast)) fail({"res_tlast unknown at ", edge_name});
    if ($isunknown(res_tkeep)) fail({"res_tkeep unknown at ", edge_name});
    if ($isunknown(scan_out)) fail({"scan_out unknown at ", edge_name});
  endtask

  task automatic check_ahb_outputs(string edge_name);
    if ($isunknown(ahb_hreadyout)) fail({"ahb_hreadyout unknown at ", edge_name});
    if ($isunknown(ahb_hresp)) fail({"ahb_hresp unknown at ", edge_name});
  endtask

  always @(clk_core) begin
    if (core_checked) check_core_outputs(clk_core ? "clk_core rise" : "clk_core fall");
  end

  always @(hclk) begin
    if (ahb_checked) check_ahb_outputs(hclk ? "hclk rise" : "hclk fall");
  end

  always @(posedge clk_core) begin
    if (core_checked) core_cycles++;
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    ahb_hsize <= 3'd2;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? write_data : $urandom;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 200) begin
        fail($sformatf("access to 0x%03h never completed", address));
        break;
      end
    end while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail($sformatf("access to 0x%03h ended with hresp %b", address, ahb_hresp));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  // Spilled key beats are kept with their TUSER, so that a set pass offered
  // afterwards can be fed from them as software would.
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic [17:0]  user;
  } beat_t;

  beat_t spilled[$];
  int spilled_keys;
  int results;

  always @(posedge clk_core) begin
    if (spill_tvalid === 1'b1 && spill_tready === 1'b1 && spill_tkeep !== '0) begin
      spilled.push_back('{data: spill_tdata, keep: spill_tkeep, user: spill_tuser});
      spilled_keys += $countones(spill_tkeep) / 8;
    end
    if (res_tvalid === 1'b1) begin
      results += $countones(res_tkeep) / 8;
    end
  end

  always @(posedge clk_core) begin
    spill_tready <= ($urandom_range(3) != 0);
  end

  task automatic send_beat(input logic [255:0] data, input logic [31:0] keep, input logic [17:0] user,
                           input bit last);
    in_tdata <= data;
    in_tkeep <= keep;
    in_tuser <= user;
    in_tlast <= last;
    in_tvalid <= 1'b1;
    do @(posedge clk_core); while (in_tready !== 1'b1);
    in_tvalid <= 1'b0;
  endtask

  function automatic logic [255:0] random_keys();
    logic [255:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[64 * lane +: 64] = {$urandom, $urandom} & 64'h0FFF_FFFF_FFFF_FFFF;
    end
    return data;
  endfunction

  // Side B holds most keys of side A, a lane further on, and one new key in
  // each beat, so that the set passes have results.
  task automatic partition_pass();
    logic [255:0] side_a[SIDE_BEATS];
    logic [255:0] side_b;
    for (int beat = 0; beat < SIDE_BEATS; beat++) begin
      side_a[beat] = random_keys();
      send_beat(side_a[beat], '1, 18'd0, beat == SIDE_BEATS - 1);
    end
    for (int beat = 0; beat < SIDE_BEATS; beat++) begin
      side_b = {side_a[beat][191:0], random_keys()[63:0]};
      send_beat(side_b, '1, 18'd1, beat == SIDE_BEATS - 1);
    end
  endtask

  task automatic set_pass(input logic [31:0] job);
    logic [17:0] pair;
    beat_t side_beats[$];
    pair = {job[18:4], job[3:2], 1'b0};
    for (int side = 0; side < 2; side++) begin
      side_beats = spilled.find(item) with (item.user == (pair | 18'(side)));
      foreach (side_beats[index]) begin
        send_beat(side_beats[index].data, side_beats[index].keep, side_beats[index].user,
                  index == side_beats.size() - 1);
      end
    end
  endtask

  task automatic wait_passes(input int count);
    logic [31:0] passes;
    int polls;
    polls = 0;
    do begin
      register_read(12'h010, passes);
      polls++;
      if (polls > 50) begin
        fail($sformatf("PASS_COUNT stayed at %0d, expected %0d", passes, count));
        break;
      end
    end while (passes < count);
  endtask

  // stimulus
  initial begin
    logic [31:0] data;

    rst_core_n = 1'b0;
    hresetn = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tuser = '0;
    in_tlast = 1'b0;
    in_tvalid = 1'b0;
    spill_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // both resets at their minimum length
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        #(RESET_CYCLES * AHB_PERIOD);
        hresetn = 1'b1;
        ahb_checked = 1'b1;
      end
    join

    register_read(12'h000, data);
    if (data !== 32'h5349_4503) fail($sformatf("ID read 0x%08h", data));

    register_write(12'h004, 32'h1);
    partition_pass();
    wait_passes(1);

    register_read(12'h00C, data);
    if (data[1:0] == 2'd2) begin
      set_pass(data);
      wait_passes(2);
    end else begin
      fail($sformatf("JOB after the partition pass read 0x%08h, expected a set pass", data));
    end

    while (core_cycles < CHECK_CYCLES) @(posedge clk_core);
    $display("%0d clk_core cycles checked, %0d keys spilled, %0d result keys", core_cycles, spilled_keys,
             results);
    if (errors != 0) $fatal(1, "XCHECK FAIL: %0d unknown outputs", errors);
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(20 * CHECK_CYCLES * CORE_PERIOD);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
