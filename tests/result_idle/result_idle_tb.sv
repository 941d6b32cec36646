`timescale 1ns/1ps

module result_idle_tb;

  import sie_tb_pkg::*;

  localparam int WAIT_LIMIT = 400;
  localparam int POLL_LIMIT = 100;

  // run settings
  int seed;
  real core_period_ns;
  real hclk_period_ns;
  bit settings_ready = 1'b0;
  int error_count;

  // ports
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

  // the engine is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // reporting
  function automatic void fail(string message);
    error_count++;
    $display("RESULT_IDLE FAIL at %0.3f ns: %s", $realtime, message);
    $error("RESULT_IDLE FAIL: %s", message);
  endfunction

  function automatic void stop_run(string message);
    error_count++;
    $display("RESULT_IDLE FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "RESULT_IDLE FAIL: run stopped");
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    error_count = 0;
    seed = 1;
    core_period_ns = 0.833;
    hclk_period_ns = 2.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    random_seed(seed);
    settings_ready = 1'b1;
  end

  initial begin
    clk_core = 1'b0;
    wait (settings_ready);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (settings_ready);
    #(0.37);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    wait (settings_ready);
    #(100_000.0);
    stop_run("watchdog: the run took over 100 us");
  end

  // The result stream outside its beats. From the first edge at which the
  // core is in reset, res_tlast is low in every cycle in which res_tvalid is
  // low, and an end beat carries no key. res_tkeep is not judged there, since
  // a beat cut by a core reset leaves it standing. The edges after each core
  // reset ends are counted, so that a run shows that it judged them.
  bit watching;
  bit core_released;
  int edges_after_release;
  int release_edges_judged;
  int end_beats;
  int result_count[key_t];

  always @(posedge clk_core) begin
    if (watching) begin
      if ($isunknown({res_tvalid, res_tlast})) begin
        fail($sformatf("unknown result control: res_tvalid %b res_tlast %b", res_tvalid, res_tlast));
      end else if (!res_tvalid) begin
        if (res_tlast) begin
          fail($sformatf("res_tlast high while res_tvalid is low, %0d edges after the core reset pin rose",
                         edges_after_release));
        end
      end else if (res_tlast) begin
        if (res_tkeep != '0) begin
          fail($sformatf("end beat with res_tkeep 0x%08h", res_tkeep));
        end
        end_beats++;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (res_tkeep[8 * lane +: 8] == 8'hFF) begin
            result_count[key_t'(res_tdata[64 * lane +: 64])]++;
          end
        end
      end
      if (core_released && edges_after_release < 8) begin
        release_edges_judged++;
      end
    end
    edges_after_release <= core_released ? edges_after_release + 1 : 0;
  end

  // AHB-Lite master, 0.2 hclk periods after an edge
  task automatic bus_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > WAIT_LIMIT) begin
        stop_run($sformatf("address phase of 0x%03h held for %0d cycles", address, WAIT_LIMIT));
      end
    end while (ahb_hready !== 1'b1);
    #(0.2 * hclk_period_ns);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > WAIT_LIMIT) begin
        stop_run($sformatf("access to 0x%03h holds hreadyout low for %0d cycles", address, WAIT_LIMIT));
      end
    end while (ahb_hreadyout !== 1'b1);
    error = ahb_hresp !== 1'b0;
    rdata = ahb_hrdata;
    #(0.2 * hclk_period_ns);
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bus_access(address, 1'b1, value, unused, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with ERROR", value, address));
    end
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] value);
    bit error;
    bus_access(address, 1'b0, '0, value, error);
    if (error) begin
      fail($sformatf("read of 0x%03h ended with ERROR", address));
    end
  endtask

  task automatic wait_job(logic [1:0] kind, output job_t job);
    logic [31:0] word;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_word(REG_JOB, word);
      job = job_t'(word);
      if (job.kind == kind) begin
        return;
      end
    end
    stop_run($sformatf("no job of kind %0d after %0d reads of JOB", kind, POLL_LIMIT));
  endtask

  task automatic wait_idle();
    logic [31:0] word;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_word(REG_STATUS, word);
      if (!word[0]) begin
        return;
      end
    end
    stop_run($sformatf("BUSY still set after %0d reads of STATUS", POLL_LIMIT));
  endtask

  // beats of four keys, the last with in_tlast, stopping after limit beats
  task automatic send_side(key_list_t keys, logic [17:0] user, int limit);
    int next;
    int sent;
    int waits;
    next = 0;
    sent = 0;
    @(posedge clk_core);
    #(0.2 * core_period_ns);
    do begin
      in_tvalid = 1'b1;
      in_tdata = '0;
      in_tkeep = '0;
      in_tuser = user;
      for (int lane = 0; lane < LANES && next + lane < keys.size(); lane++) begin
        in_tdata[64 * lane +: 64] = keys[next + lane];
        in_tkeep[8 * lane +: 8] = 8'hFF;
      end
      next += LANES;
      in_tlast = next >= keys.size();
      waits = 0;
      do begin
        @(posedge clk_core);
        waits++;
        if (waits > WAIT_LIMIT) begin
          stop_run($sformatf("input beat held for %0d cycles", WAIT_LIMIT));
        end
      end while (in_tready !== 1'b1);
      sent++;
      #(0.2 * core_period_ns);
    end while (next < keys.size() && sent < limit);
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tkeep = '0;
  endtask

  // A pair in one partition: side A keys in distinct sets, so that its set
  // pass cannot overflow, and side B with some of them and some new keys.
  bit used_keys[key_t];
  key_list_t side_keys[2];
  key_list_t hits;

  function automatic key_t fresh_key(logic [31:0] mask, logic [31:0] value);
    key_t key;
    do begin
      key = steer(random_key(), mask, value);
    end while (used_keys.exists(key));
    used_keys[key] = 1'b1;
    return key;
  endfunction

  function automatic void new_pair(int pair);
    bit bucket_used[int];
    int bucket;
    key_t swap;
    int other;
    side_keys[0].delete();
    side_keys[1].delete();
    hits.delete();
    for (int i = 5 + random_below(8); i > 0; i--) begin
      do begin
        bucket = random_below(BUCKETS);
      end while (bucket_used.exists(bucket));
      bucket_used[bucket] = 1'b1;
      side_keys[0].push_back(fresh_key(32'h007F_801F, (32'(bucket) << 15) | 32'(pair)));
    end
    for (int i = 0; i < 3 + random_below(3); i++) begin
      hits.push_back(side_keys[0][i]);
      side_keys[1].push_back(side_keys[0][i]);
    end
    for (int i = 2 + random_below(3); i > 0; i--) begin
      side_keys[1].push_back(fresh_key(32'h1F, 32'(pair)));
    end
    for (int i = side_keys[1].size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      swap = side_keys[1][i];
      side_keys[1][i] = side_keys[1][other];
      side_keys[1][other] = swap;
    end
  endfunction

  // The partition pass at level 0 and the pair's set pass. With cut set, the
  // core reset falls after the first beat of the set pass's side B, while
  // results may be in flight.
  task automatic run_list(int pair, bit cut);
    job_t job;
    int ends_before;
    int waits;
    new_pair(pair);
    result_count.delete();
    ends_before = end_beats;
    write_word(REG_CTRL, 32'h1);

    wait_job(JOB_PARTITION, job);
    send_side(side_keys[0], tuser_of(job, 0), 1_000);
    send_side(side_keys[1], tuser_of(job, 1), 1_000);

    wait_job(JOB_SET, job);
    if (job.level != 2'd1 || job.path != 15'(pair)) begin
      fail($sformatf("set pass job %s, expected level 1 path %0d", job_text(job), pair));
    end
    send_side(side_keys[0], tuser_of(job, 0), 1_000);
    if (cut) begin
      send_side(side_keys[1], tuser_of(job, 1), 1);
      repeat (random_below(4)) @(posedge clk_core);
      core_reset_pulse();
      return;
    end
    send_side(side_keys[1], tuser_of(job, 1), 1_000);

    waits = 0;
    while (end_beats == ends_before) begin
      @(posedge clk_core);
      waits++;
      if (waits > WAIT_LIMIT) begin
        stop_run("no end beat after the set pass");
      end
    end
    wait_idle();
    if (end_beats != ends_before + 1) begin
      fail($sformatf("%0d end beats for one set pass", end_beats - ends_before));
    end
    foreach (hits[i]) begin
      if (!result_count.exists(hits[i]) || result_count[hits[i]] != 1) begin
        fail($sformatf("key 0x%016h left %0d times, expected once", hits[i],
                       result_count.exists(hits[i]) ? result_count[hits[i]] : 0));
      end
    end
    if (result_count.size() != hits.size()) begin
      fail($sformatf("%0d distinct result keys, expected %0d", result_count.size(), hits.size()));
    end
    note($sformatf("pair %0d: %0d side A keys, %0d side B keys, %0d results and the end beat", pair,
                   side_keys[0].size(), side_keys[1].size(), hits.size()));
  endtask

  // the core reset alone, 10 cycles long, and the job list gone after it
  task automatic core_reset_pulse();
    logic [31:0] word;
    #(0.1 * core_period_ns);
    rst_core_n = 1'b0;
    core_released = 1'b0;
    repeat (10) @(posedge clk_core);
    #(0.3 * core_period_ns);
    rst_core_n = 1'b1;
    core_released = 1'b1;
    repeat (6) @(posedge clk_core);
    read_word(REG_STATUS, word);
    if (word[0]) begin
      fail("BUSY set after a core reset");
    end
    note("core reset alone");
  endtask

  initial begin
    int pair;
    watching = 1'b0;
    core_released = 1'b0;
    release_edges_judged = 0;
    end_beats = 0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tuser = '0;
    in_tlast = 1'b0;
    spill_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    wait (settings_ready);
    if (!steer_init()) begin
      stop_run("hash basis is not of full rank");
    end
    note($sformatf("seed %0d, clk_core %0.3f ns, hclk %0.3f ns", seed, core_period_ns, hclk_period_ns));

    // both resets over 8 cycles of each clock, judged from the core's fourth edge in reset
    repeat (4) @(posedge clk_core);
    watching = 1'b1;
    #(12 * (core_period_ns > hclk_period_ns ? core_period_ns : hclk_period_ns) + 0.3);
    rst_core_n = 1'b1;
    core_released = 1'b1;
    #(1.1);
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);

    // At a slow clk_core the engine is still in reset after six hclk edges,
    // and the first access would end with ERROR. Wait out its four edges and
    // start the access off the hclk edge.
    repeat (4) @(posedge clk_core);
    @(posedge hclk);
    #(0.2 * hclk_period_ns);

    pair = random_below(PARTITIONS);
    run_list(pair, 1'b0);
    core_reset_pulse();
    run_list((pair + 1 + random_below(PARTITIONS - 1)) % PARTITIONS, 1'b1);
    run_list((pair + 7) % PARTITIONS, 1'b0);

    repeat (20) @(posedge clk_core);
    if (release_edges_judged < 24) begin
      fail($sformatf("only %0d edges judged right after a core reset", release_edges_judged));
    end
    if (end_beats != 2) begin
      fail($sformatf("%0d end beats in the run, expected 2", end_beats));
    end
    if (error_count != 0) begin
      $fatal(1, "RESULT_IDLE FAIL: %0d errors", error_count);
    end
    $display("RESULT_IDLE PASS");
    $display("BENCH PASS");
    $finish;
  end

endmodule
