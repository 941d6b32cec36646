`timescale 1ns/1ps

module mbist_tb;

  import sie_tb_pkg::*;
  import mbist_fault_pkg::*;

  localparam int ACCESSES = BACKGROUNDS * 5 * WORDS;

  // ends of a test that the reads straddle
  localparam int AIM_LAST_BUSY = 0;
  localparam int AIM_FIRST_DONE = 1;

  // what a test meets while it runs
  localparam int MEET_NONE = 0;
  localparam int MEET_REQUESTS = 1;
  localparam int MEET_AHB_RESET = 2;

  string test_name;
  int seed;
  int fault_limit;
  int error_count;
  real core_period_ns;
  real hclk_period_ns;
  real hclk_phase_ns;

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

  assign ahb_hready = ahb_hreadyout;

  function automatic void fail(string message);
    error_count++;
    $display("MBIST FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void stop(string message);
    $display("MBIST FAIL %s", message);
    $fatal(1, "run stopped");
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // clocks, with edge indices as the value of the counter at the edge
  int core_cycle;
  int hclk_cycle;
  real core_edge_ns;
  real hclk_edge_ns;

  // high times in whole picoseconds, so that the periods are exact and future
  // edges can be computed from the last one
  function automatic real high_time(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    clk_core = 1'b0;
    #(0.5);
    forever begin
      #(core_period_ns - high_time(core_period_ns));
      clk_core = 1'b1;
      #(high_time(core_period_ns));
      clk_core = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns - high_time(hclk_period_ns));
      hclk = 1'b1;
      #(high_time(hclk_period_ns));
      hclk = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_ns <= $realtime;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    hclk_edge_ns <= $realtime;
  end

  always @(negedge clk_core) begin
    access_edge = core_cycle;
  end

  // The perform edge of an access sampled at hclk edge sample: the fourth clk_core
  // edge strictly after the hclk edge two later, or -1 where a clk_core edge lies
  // within 50 ps of it. Edges fall on whole picoseconds, so the limit is set half a
  // picosecond inside to keep rounding from deciding a gap of exactly 50 ps.
  function automatic int perform_of(int sample);
    real since;
    real phase;
    int whole;
    since = hclk_edge_ns + (sample + 3 - hclk_cycle) * hclk_period_ns - core_edge_ns;
    whole = int'($floor(since / core_period_ns));
    phase = since - whole * core_period_ns;
    if (phase < 0.0495 || core_period_ns - phase < 0.0495) begin
      return -1;
    end
    return core_cycle + whole + 3;
  endfunction

  // the first hclk edge from the next one on whose perform edge is known
  function automatic int next_sample();
    int sample;
    sample = hclk_cycle + 1;
    while (perform_of(sample) < 0) begin
      sample++;
    end
    return sample;
  endfunction

  // AHB-Lite master, one transfer at a time
  int sample_edge;
  int perform_edge;

  task automatic ahb_access(logic [11:0] address, bit write, logic [31:0] wdata, int sample, output logic [31:0] rdata,
                            output bit error);
    int waits;
    if (sample < 0) begin
      @(posedge hclk);
      #(0.1);
      sample = next_sample();
    end
    while (hclk_cycle < sample) begin
      @(posedge hclk);
      #(0.1);
    end
    if (hclk_cycle != sample) begin
      fail($sformatf("access to 0x%03h for hclk edge %0d came too late", address, sample));
    end
    sample_edge = sample;
    perform_edge = perform_of(sample);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("hreadyout %b at the address phase of 0x%03h", ahb_hreadyout, address));
    end
    #(0.1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 400) begin
        stop($sformatf("access to 0x%03h holds hreadyout low", address));
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    #(0.1);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(address, 1'b0, '0, -1, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h ended with ERROR", address));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(address, 1'b1, data, -1, unused, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with ERROR", data, address));
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  // resets
  int core_reset_edge;

  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(0.3 * core_period_ns);
    rst_core_n = 1'b0;
    core_reset_edge = core_cycle;
    repeat (cycles) @(posedge clk_core);
    #(0.3 * core_period_ns);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
    repeat (4) @(posedge hclk);
  endtask

  task automatic ahb_reset(int cycles);
    @(posedge hclk);
    #(0.3 * hclk_period_ns);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(0.3 * hclk_period_ns);
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
  endtask

  // streams
  beat_t input_queue[$];
  beat_t presented;
  bit presenting;
  bit bist_window;
  int window_first;
  int window_last;
  key_list_t spilled[2][PARTITIONS];
  int list_passes;
  int list_keys;
  bit list_done;
  int spill_markers[2];
  bit results[key_t];
  int result_repeats;
  int end_beats;

  always @(posedge clk_core) begin
    int edge_index;
    edge_index = core_cycle;
    if (bist_window && edge_index >= window_first && edge_index <= window_last &&
        (spill_tvalid !== 1'b0 || res_tvalid !== 1'b0 || (in_tvalid && in_tready !== 1'b0))) begin
      fail($sformatf("stream activity at edge %0d of a memory test", edge_index - window_first));
    end
    if (in_tvalid && in_tready === 1'b1) begin
      presenting = 1'b0;
    end
    if (spill_tvalid === 1'b1 && spill_tready) begin
      take_spill();
    end
    if (res_tvalid === 1'b1) begin
      take_result();
    end
    #(0.2 * core_period_ns);
    if (!presenting && input_queue.size() > 0) begin
      presented = input_queue.pop_front();
      presenting = 1'b1;
    end
    in_tvalid = presenting;
    if (presenting) begin
      in_tdata = presented.data;
      in_tkeep = presented.keep;
      in_tuser = presented.user;
      in_tlast = presented.last;
    end
  end

  function automatic void take_spill();
    int side;
    int partition;
    key_t key;
    side = spill_tuser[0];
    partition = spill_tuser[7:3];
    if (spill_tkeep == '0) begin
      spill_markers[side]++;
      return;
    end
    if (spill_tuser[2:1] != 2'd1) begin
      fail($sformatf("spill beat at level %0d", spill_tuser[2:1]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (spill_tkeep[8 * lane +: 8] == 8'hFF) begin
        key = spill_tdata[64 * lane +: 64];
        if (partition_of(key_hash(key), 0) != partition) begin
          fail($sformatf("key 0x%015h spilled to partition %0d", key, partition));
        end
        spilled[side][partition].push_back(key);
      end
    end
  endfunction

  function automatic void take_result();
    key_t key;
    if (res_tlast === 1'b1 && res_tkeep == '0) begin
      end_beats++;
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_tkeep[8 * lane +: 8] == 8'hFF) begin
        key = res_tdata[64 * lane +: 64];
        if (results.exists(key)) begin
          result_repeats++;
        end
        results[key] = 1'b1;
      end
    end
  endfunction

  function automatic void queue_side(key_list_t keys, logic [17:0] user);
    beat_t beat;
    int count;
    count = 0;
    beat.data = '0;
    beat.keep = '0;
    beat.user = user;
    beat.last = 1'b0;
    beat.gap = 0;
    foreach (keys[i]) begin
      beat.data[64 * count +: 64] = keys[i];
      beat.keep[8 * count +: 8] = 8'hFF;
      count++;
      if (count == LANES || i == keys.size() - 1) begin
        beat.last = i == keys.size() - 1;
        input_queue.push_back(beat);
        beat.data = '0;
        beat.keep = '0;
        count = 0;
      end
    end
    if (keys.size() == 0) begin
      beat.last = 1'b1;
      input_queue.push_back(beat);
    end
  endfunction

  task automatic wait_pass(int passes);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      repeat (20) @(posedge clk_core);
      reg_read(REG_PASS_COUNT, value);
      tries++;
      if (tries > 400) begin
        stop($sformatf("PASS_COUNT reads %0d, pass %0d did not end", value, passes));
      end
    end while (value != 32'(passes));
  endtask

  // A job list of one partition pass and a set pass for each pair, with every result
  // checked, and a BIST_CTRL.START while the first job waits when asked.
  task automatic run_job_list(int size_a, int size_b, int shared, bit bist_start, logic [31:0] bist_status);
    key_list_t column[2];
    bit keys[key_t];
    bit expected[key_t];
    key_t key;
    int passes;
    logic [31:0] job;
    logic [31:0] error;
    logic [31:0] base;
    int total;
    int streamed;
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        spilled[side][p].delete();
      end
      spill_markers[side] = 0;
    end
    results.delete();
    result_repeats = 0;
    end_beats = 0;
    while (column[0].size() < size_a) begin
      key = random_key();
      if (!keys.exists(key)) begin
        keys[key] = 1'b1;
        column[0].push_back(key);
      end
    end
    for (int i = 0; i < shared; i++) begin
      column[1].push_back(column[0][i]);
      expected[column[0][i]] = 1'b1;
    end
    while (column[1].size() < size_b) begin
      key = random_key();
      if (!keys.exists(key)) begin
        keys[key] = 1'b1;
        column[1].push_back(key);
      end
    end

    reg_read(REG_PASS_COUNT, base);
    reg_write(REG_CTRL, 32'h3);
    read_expect(REG_STATUS, 32'h3, "STATUS with the first job waiting");
    read_expect(REG_JOB, 32'h1, "JOB of the first pass");
    if (bist_start) begin
      reg_write(REG_BIST_CTRL, 32'h1);
      reg_read(REG_ERROR, error);
      if (error !== 32'h1 << ERROR_BIST) begin
        fail($sformatf("ERROR reads 0x%08h after BIST_CTRL.START in a job list", error));
      end
      read_expect(REG_BIST_STATUS, bist_status, "BIST_STATUS after BIST_CTRL.START in a job list");
      read_expect(REG_STATUS, 32'h3, "STATUS after BIST_CTRL.START in a job list");
      reg_write(REG_ERROR, 32'h1 << ERROR_BIST);
    end
    queue_side(column[0], 18'h0);
    queue_side(column[1], 18'h1);
    wait_pass(int'(base) + 1);
    passes = 1;
    streamed = size_a + size_b;
    for (int side = 0; side < 2; side++) begin
      total = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        total += spilled[side][p].size();
      end
      if (spill_markers[side] != 1 || total != column[side].size()) begin
        fail($sformatf("side %0d of the partition pass spilled %0d of %0d keys and %0d end markers", side, total,
                       column[side].size(), spill_markers[side]));
      end
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      if (spilled[0][p].size() == 0 || spilled[1][p].size() == 0) begin
        continue;
      end
      reg_read(REG_JOB, job);
      if (job !== (32'h6 | (32'(p) << 4))) begin
        fail($sformatf("JOB reads 0x%08h, expected the set pass of partition %0d", job, p));
      end
      queue_side(spilled[0][p], 18'(18'h2 | (p << 3)));
      queue_side(spilled[1][p], 18'(18'h3 | (p << 3)));
      streamed += spilled[0][p].size() + spilled[1][p].size();
      passes++;
      wait_pass(int'(base) + passes);
    end
    read_expect(REG_JOB, 32'h0, "JOB after the job list");
    read_expect(REG_STATUS, 32'h4, "STATUS after the job list");

    foreach (expected[key]) begin
      if (!results.exists(key)) begin
        fail($sformatf("key 0x%015h of both sides never left", key));
      end
    end
    foreach (results[key]) begin
      if (!expected.exists(key)) begin
        fail($sformatf("result 0x%015h is not on both sides", key));
      end
    end
    if (result_repeats != 0 || end_beats != passes - 1) begin
      fail($sformatf("%0d results repeated, %0d end beats in %0d set passes", result_repeats, end_beats, passes - 1));
    end
    read_expect(REG_KEYS_IN, 32'(streamed), "KEYS_IN after the job list");
    read_expect(REG_RESULTS, 32'(shared), "RESULTS after the job list");
    list_passes = passes;
    list_done = 1'b1;
    list_keys = streamed;
    note($sformatf("job list of %0d passes gave %0d results", passes, results.num()));
  endtask

  // The interface's March test on one file holding fault, to its first failing
  // compare: background, element, address and lowest failing bit. Each word is
  // read before it is written, and after the write of the word before it.
  typedef struct {
    bit found;
    int address;
    int bit_index;
    int background;
    int element;
    int order;
  } failure_t;

  logic [63:0] cells[WORDS];

  function automatic logic [63:0] march_read(fault_t fault, int address);
    return read_word(fault, cells[read_target(fault, address)]);
  endfunction

  function automatic void march_write(fault_t fault, int address, logic [63:0] data);
    logic [63:0] old;
    logic [63:0] word;
    logic [63:0] victim;
    old = cells[address];
    word = written_word(fault, address, data, old);
    if (couples(fault, address, old, word)) begin
      victim = cells[address + 1];
      victim[fault.bit_index] = coupled_bit(fault, victim[fault.bit_index]);
      cells[address + 1] = victim;
    end
    cells[address] = word;
    if (fault.kind == FAULT_ALIAS_WRITE && address == fault.word) begin
      cells[fault.other] = written_word(fault, fault.other, data, cells[fault.other]);
    end
  endfunction

  function automatic failure_t first_failure(fault_t fault);
    failure_t failure;
    logic [63:0] pattern;
    logic [63:0] read_data;
    logic [63:0] expected;
    logic [63:0] difference;
    int address;
    failure = '{found: 1'b0, address: 0, bit_index: 0, background: 0, element: 0, order: 0};
    foreach (cells[i]) begin
      cells[i] = '0;
    end
    if (fault.kind == FAULT_STUCK) begin
      cells[fault.word][fault.bit_index] = 1'(fault.value);
    end
    for (int background = 0; background < BACKGROUNDS; background++) begin
      pattern = BACKGROUND[background];
      for (int element = 0; element < ELEMENTS; element++) begin
        for (int step = 0; step < WORDS; step++) begin
          address = element_falling(element) ? WORDS - 1 - step : step;
          if (element_reads(element)) begin
            read_data = march_read(fault, address);
            expected = element_read_one(element) ? ~pattern : pattern;
            difference = read_data ^ expected;
            if (difference != '0 && !failure.found) begin
              failure.found = 1'b1;
              failure.address = address;
              failure.background = background;
              failure.element = element;
              failure.order = (background * ELEMENTS + element) * WORDS + step;
              for (int b = 63; b >= 0; b--) begin
                if (difference[b]) begin
                  failure.bit_index = b;
                end
              end
            end
          end
          if (element_writes(element)) begin
            march_write(fault, address, element_write_one(element) ? ~pattern : pattern);
          end
        end
      end
    end
    return failure;
  endfunction

  function automatic logic [31:0] fail_word(failure_t failure, int file);
    if (!failure.found) begin
      return '0;
    end
    return 32'h8000_0000 | (32'(failure.element) << 24) | (32'(failure.background) << 20) | (32'(file) << 16) |
           (32'(failure.bit_index) << 8) | 32'(failure.address);
  endfunction

  // a BIST_STATUS read at a chosen hclk edge, checked against its perform edge
  task automatic status_at(int sample, int start, logic [31:0] busy_status, logic [31:0] final_status,
                           output int perform);
    logic [31:0] value;
    logic [31:0] expected;
    bit error;
    ahb_access(REG_BIST_STATUS, 1'b0, '0, sample, value, error);
    perform = perform_edge;
    expected = perform - 1 <= start + BIST_EDGES ? busy_status : final_status;
    if (error || value !== expected) begin
      fail($sformatf("BIST_STATUS reads 0x%08h at start + %0d edges, expected 0x%08h", value, perform - start,
                     expected));
    end
  endtask

  // A start edge from which the aimed end edge is some access's perform edge. The
  // clock ratio can leave the aimed edge out of reach of every start (the first
  // DONE edge at 0.833 ns), and the access then moves outwards to the nearest edge
  // that can be reached.
  task automatic find_start(int aim, output int sample, output int offset);
    int first;
    int guess;
    @(posedge hclk);
    #(0.1);
    first = next_sample();
    sample = -1;
    for (int shift = 0; shift < 4 && sample < 0; shift++) begin
      offset = BIST_EDGES + 1 + aim + (aim == AIM_FIRST_DONE ? shift : -shift);
      for (int h = first; h < first + 40 && sample < 0; h++) begin
        guess = h + int'(offset * core_period_ns / hclk_period_ns);
        for (int later = guess - 3; later <= guess + 3; later++) begin
          if (perform_of(h) >= 0 && perform_of(later) == perform_of(h) + offset) begin
            sample = h;
          end
        end
      end
    end
    if (sample < 0) begin
      stop("no start edge gives an access near the end of the memory test");
    end
    if (offset != BIST_EDGES + 1 + aim) begin
      note($sformatf("no start reaches an access at start + %0d at this clock ratio, access at start + %0d",
                     BIST_EDGES + 1 + aim, offset));
    end
  endtask

  // a write performed at start + offset
  task automatic access_at(int start, int offset, logic [11:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    int target;
    int sample;
    target = start + offset;
    while (core_cycle < target - 80) begin
      @(posedge clk_core);
    end
    @(posedge hclk);
    #(0.1);
    sample = next_sample();
    while (perform_of(sample) != target && sample < hclk_cycle + 64) begin
      sample++;
    end
    ahb_access(address, 1'b1, data, sample, unused, error);
    if (perform_edge != target) begin
      fail($sformatf("write aimed at start + %0d performed at start + %0d", offset, perform_edge - start));
    end
  endtask

  // A START of either kind at the last edge that reads BUSY, which ignores it,
  // or at the first that reads DONE, which takes it.
  task automatic start_at_end(bit job_list, int aim);
    logic [31:0] unused;
    logic [31:0] base;
    key_list_t none;
    bit error;
    int sample;
    int offset;
    int start;
    bit taken;
    string name;
    name = job_list ? "CTRL.START" : "BIST_CTRL.START";
    reg_read(REG_PASS_COUNT, base);
    find_start(aim, sample, offset);
    ahb_access(REG_BIST_CTRL, 1'b1, 32'h1, sample, unused, error);
    start = perform_edge;
    access_at(start, offset, job_list ? REG_CTRL : REG_BIST_CTRL, job_list ? 32'h3 : 32'h1, error);
    taken = offset > BIST_EDGES + 1;
    if (error) begin
      fail($sformatf("%s at start + %0d ended with ERROR", name, offset));
    end
    read_expect(REG_ERROR, taken ? 32'h0 : 32'h1 << (job_list ? ERROR_START : ERROR_BIST),
                $sformatf("ERROR after %s at start + %0d", name, offset));
    read_expect(REG_BIST_STATUS, taken && !job_list ? 32'h1 : 32'h2,
                $sformatf("BIST_STATUS after %s at start + %0d", name, offset));
    read_expect(REG_STATUS, taken && job_list ? 32'h3 : (list_done ? 32'h4 : 32'h0),
                $sformatf("STATUS after %s at start + %0d", name, offset));
    note($sformatf("%s at start + %0d %s", name, offset, taken ? "taken" : "ignored"));
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    if (taken && job_list) begin
      queue_side(none, 18'h0);
      queue_side(none, 18'h1);
      wait_pass(int'(base) + 1);
      read_expect(REG_STATUS, 32'h4, "STATUS after an empty job list");
      read_expect(REG_KEYS_IN, 32'h0, "KEYS_IN after an empty job list");
      list_done = 1'b1;
    end else if (taken) begin
      while (core_cycle < start + offset + BIST_EDGES + 40) begin
        @(posedge clk_core);
      end
      read_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after the second test");
    end
  endtask

  // One memory test through the AHB with fault planted, checked against the
  // expected first failure, and the reads at its end aimed at the last edge that
  // shows BUSY or the first that shows DONE.
  bit wrong_expectation;

  task automatic run_bist(fault_t fault, int aim, int meeting);
    failure_t failure;
    logic [31:0] final_status;
    logic [31:0] final_fail;
    logic [31:0] unused;
    bit error;
    int sample;
    int start;
    int perform;
    int target;
    int offset;
    int first_edge;
    failure_t second;
    int recorded;
    logic [11:0] failed;
    plant(fault);
    failure = first_failure(fault_of_file(fault, fault.file));
    if (fault.kind != FAULT_NONE && !failure.found) begin
      fail($sformatf("%s: no compare of the interface's March order fails, so BIST_STATUS.FAIL cannot be set",
                   fault_text(fault)));
    end
    recorded = fault.file;
    failed = failure.found ? 12'(1 << fault.file) : '0;

    // of two files failing at one compare, the lower number is recorded
    if (fault.second_file >= 0 && fault.kind != FAULT_NONE) begin
      second = first_failure(fault_of_file(fault, fault.second_file));
      if (second.found) begin
        failed[fault.second_file] = 1'b1;
        if (!failure.found || second.order < failure.order ||
            (second.order == failure.order && fault.second_file < fault.file)) begin
          failure = second;
          recorded = fault.second_file;
        end
      end
    end
    if (wrong_expectation) begin
      failure.bit_index = (failure.bit_index + 1) % 64;
    end
    final_status = 32'h2 | (failure.found ? 32'h4 | (32'(failed) << 16) : 32'h0);
    final_fail = fail_word(failure, recorded);

    find_start(aim, sample, offset);
    clear_access_counts();
    schedule_check = 1'b1;
    ahb_access(REG_BIST_CTRL, 1'b1, 32'h1, sample, unused, error);
    start = perform_edge;
    if (error) begin
      fail("BIST_CTRL.START ended with ERROR");
    end
    window_first = start + 1;
    window_last = start + BIST_EDGES;
    bist_window = 1'b1;
    @(posedge hclk);
    #(0.1);
    status_at(next_sample(), start, 32'h1, final_status, perform);
    read_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL as the test starts");

    if (meeting == MEET_REQUESTS) begin
      reg_write(REG_CTRL, 32'h1);
      read_expect(REG_ERROR, 32'h1 << ERROR_START, "ERROR after CTRL.START in a memory test");
      read_expect(REG_STATUS, list_done ? 32'h4 : 32'h0, "STATUS after CTRL.START in a memory test");
      read_expect(REG_JOB, 32'h0, "JOB after CTRL.START in a memory test");
      reg_write(REG_BIST_CTRL, 32'h1);
      read_expect(REG_ERROR, 32'h1 << ERROR_START | 32'h1 << ERROR_BIST,
                  "ERROR after BIST_CTRL.START in a memory test");
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
      reg_write(REG_CTRL, 32'h2);
      read_expect(REG_KEYS_IN, 32'h0, "KEYS_IN after CTRL.CLEAR in a memory test");
      read_expect(REG_SPILL_BEATS, 32'h0, "SPILL_BEATS after CTRL.CLEAR in a memory test");
      read_expect(REG_RESULTS, 32'h0, "RESULTS after CTRL.CLEAR in a memory test");
      read_expect(REG_ERROR, 32'h0, "ERROR after CTRL.CLEAR in a memory test");
      @(posedge hclk);
      #(0.1);
      status_at(next_sample(), start, 32'h1, final_status, perform);
    end else if (meeting == MEET_AHB_RESET) begin
      while (core_cycle < start + 7000) begin
        @(posedge clk_core);
      end
      ahb_reset(10);
      @(posedge hclk);
      #(0.1);
      status_at(next_sample(), start, 32'h1, final_status, perform);
    end

    // the reads at the end
    target = start + offset;
    while (core_cycle < target - 80) begin
      @(posedge clk_core);
    end
    @(posedge hclk);
    #(0.1);
    sample = next_sample();
    while (perform_of(sample) != target && sample < hclk_cycle + 64) begin
      sample++;
    end
    status_at(sample, start, final_status ^ 32'h3, final_status, perform);
    if (perform != target) begin
      fail($sformatf("read aimed at start + %0d performed at start + %0d", target - start, perform - start));
    end
    @(posedge hclk);
    #(0.1);
    status_at(next_sample(), start, final_status ^ 32'h3, final_status, perform);
    bist_window = 1'b0;
    schedule_check = 1'b0;
    read_expect(REG_BIST_FAIL, final_fail, "BIST_FAIL after the test");

    // every word written and read at every file, the groups one after another
    first_edge = first_access[0];
    for (int file = 0; file < FILES; file++) begin
      if (collisions[file] != 0) begin
        fail($sformatf("file %0d: %0d reads of a word at the edge that writes it", file, collisions[file]));
      end
      if (schedule_errors[file] != 0) begin
        fail($sformatf("file %0d: %0d accesses off the schedule, the first a %s", file, schedule_errors[file],
                       schedule_first[file]));
      end
      if (reads[file] != ACCESSES || writes[file] != ACCESSES) begin
        fail($sformatf("file %0d: %0d reads and %0d writes in the test, expected %0d each", file, reads[file],
                       writes[file], ACCESSES));
      end
      if (first_access[file] != first_edge + GROUP_EDGES * (file / 4)) begin
        fail($sformatf("file %0d first accessed at start + %0d, group 0 at start + %0d", file,
                       first_access[file] - start, first_edge - start));
      end
      if (first_access[file] <= start || last_access[file] > start + 1 + BIST_EDGES) begin
        fail($sformatf("file %0d accessed from start + %0d to start + %0d", file, first_access[file] - start,
                       last_access[file] - start));
      end
    end
    note($sformatf("memory test, %s: BIST_STATUS 0x%08h, BIST_FAIL 0x%08h expected, first access at start + %0d",
                   fault_text(fault), final_status, final_fail, first_edge - start));
    plant(no_fault());
  endtask

  // a core reset in a test whose first group has failed
  task automatic bist_core_reset(fault_t fault);
    failure_t failure;
    logic [31:0] unused;
    bit error;
    int start;
    plant(fault);
    failure = first_failure(fault);
    clear_access_counts();
    schedule_check = 1'b1;
    ahb_access(REG_BIST_CTRL, 1'b1, 32'h1, -1, unused, error);
    start = perform_edge;
    while (core_cycle < start + GROUP_EDGES + 200) begin
      @(posedge clk_core);
    end
    read_expect(REG_BIST_STATUS, 32'h5 | (32'h1 << (16 + fault.file)), "BIST_STATUS after a failing group");
    read_expect(REG_BIST_FAIL, fail_word(failure, fault.file), "BIST_FAIL after a failing group");
    core_reset(10);
    list_done = 1'b0;
    schedule_check = 1'b0;
    for (int file = 0; file < FILES; file++) begin
      if (schedule_errors[file] != 0) begin
        fail($sformatf("file %0d: %0d accesses off the schedule before the core reset, the first a %s", file,
                       schedule_errors[file], schedule_first[file]));
      end
    end
    clear_access_counts();
    read_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset in a memory test");
    read_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a core reset in a memory test");
    read_expect(REG_ERROR, 32'h0, "ERROR after a core reset in a memory test");
    read_expect(REG_STATUS, 32'h0, "STATUS after a core reset in a memory test");
    repeat (2 * GROUP_EDGES) @(posedge clk_core);
    for (int file = 0; file < FILES; file++) begin
      if (reads[file] != 0 || writes[file] != 0) begin
        fail($sformatf("file %0d accessed %0d times after the core reset", file, reads[file] + writes[file]));
      end
    end
    read_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS long after a core reset in a memory test");
    plant(no_fault());
  endtask

  function automatic fault_t no_fault();
    return '{kind: FAULT_NONE, file: -1, word: 0, bit_index: 0, value: 0, other: 0, rising: 1'b0, second_file: -1,
              second_word: 0, second_bit: 0};
  endfunction

  // a fault of the given kind at a random place of file
  function automatic fault_t draw_fault(fault_kind_t kind, int file);
    fault_t fault;
    fault = no_fault();
    fault.kind = kind;
    fault.file = file;
    fault.word = random_below(WORDS);
    fault.bit_index = random_below(64);
    fault.value = random_below(2);
    fault.rising = random_below(2);
    case (kind)
      FAULT_ALIAS_WRITE, FAULT_ALIAS_READ: begin
        do begin
          fault.other = random_below(WORDS);
        end while (fault.other == fault.word);
      end
      FAULT_COUPLING: begin
        fault.word = random_below(WORDS - 1);
        fault.value = random_below(3);
      end
      default: begin
      end
    endcase
    return fault;
  endfunction

  // a fault given by plusargs
  function automatic fault_t plusarg_fault();
    fault_t fault;
    string kind;
    fault = no_fault();
    kind = "stuck";
    void'($value$plusargs("fault=%s", kind));
    void'($value$plusargs("file=%d", fault.file));
    void'($value$plusargs("word=%d", fault.word));
    void'($value$plusargs("bit=%d", fault.bit_index));
    void'($value$plusargs("value=%d", fault.value));
    void'($value$plusargs("other=%d", fault.other));
    void'($value$plusargs("rising=%d", fault.rising));
    case (kind)
      "stuck": fault.kind = FAULT_STUCK;
      "transition": fault.kind = FAULT_TRANSITION;
      "alias_write": fault.kind = FAULT_ALIAS_WRITE;
      "alias_read": fault.kind = FAULT_ALIAS_READ;
      "coupling": fault.kind = FAULT_COUPLING;
      "read_port": fault.kind = FAULT_READ_PORT;
      "write_port": fault.kind = FAULT_WRITE_PORT;
      default: stop($sformatf("no fault kind %s", kind));
    endcase
    return fault;
  endfunction

  // Two files of one group failing together: at one compare, with the lower
  // number's failing bit above the other's, and the higher number failing first.
  task automatic test_several();
    fault_t fault;
    fault = draw_fault(FAULT_READ_PORT, 6);
    fault.bit_index = 40;
    fault.value = 1;
    fault.second_file = 5;
    fault.second_bit = 52;
    run_bist(fault, AIM_LAST_BUSY, MEET_NONE);
    fault = draw_fault(FAULT_WRITE_PORT, 10);
    fault.bit_index = 3;
    fault.value = 0;
    fault.second_file = 9;
    fault.second_bit = 60;
    run_bist(fault, AIM_FIRST_DONE, MEET_NONE);
    fault = draw_fault(FAULT_STUCK, 2);
    fault.word = 70;
    fault.bit_index = 33;
    fault.value = 1;
    fault.second_file = 1;
    fault.second_word = 71;
    fault.second_bit = 8;
    run_bist(fault, AIM_LAST_BUSY, MEET_NONE);
  endtask

  // tests
  task automatic test_clean();
    read_expect(REG_ID, 32'h5349_4503, "ID");
    read_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL at reset");
    read_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS at reset");
    read_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL at reset");
    run_bist(no_fault(), AIM_LAST_BUSY, MEET_NONE);
    run_bist(no_fault(), AIM_FIRST_DONE, MEET_NONE);
    read_expect(REG_ERROR, 32'h0, "ERROR after the tests");
    run_job_list(60, 60, 30, 1'b0, 32'h2);
  endtask

  // every kind of fault, each on a file drawn from a stager lane, pipeline 0 and
  // pipeline 1 in turn
  task automatic test_faults();
    fault_kind_t kinds[$] = '{FAULT_STUCK, FAULT_TRANSITION, FAULT_ALIAS_WRITE, FAULT_ALIAS_READ, FAULT_COUPLING,
                             FAULT_READ_PORT, FAULT_WRITE_PORT};
    fault_t fault;
    int file;
    test_several();
    for (int i = 0; i < fault_limit; i++) begin
      file = 4 * ((seed + i) % 3) + random_below(4);
      fault = draw_fault(kinds[(seed + i) % kinds.size()], file);
      run_bist(fault, i % 2, MEET_NONE);
    end
    run_job_list(60, 60, 30, 1'b0, 32'h2 | 32'h4 | (32'h1 << (16 + file)));
  endtask

  // the force and inversion faults of a word on the word above, both transitions,
  // and decoders that reach a neighbour as well or instead
  task automatic test_coupling();
    fault_t fault;
    for (int i = 0; i < 6; i++) begin
      fault = draw_fault(FAULT_COUPLING, (3 + 5 * i) % FILES);
      fault.value = i % 3;
      fault.rising = i / 3;
      run_bist(fault, i % 2, MEET_NONE);
    end
    for (int i = 0; i < 4; i++) begin
      fault = draw_fault(i < 2 ? FAULT_ALIAS_WRITE : FAULT_ALIAS_READ, (1 + 5 * i) % FILES);
      fault.word = 1 + random_below(WORDS - 2);
      fault.other = i % 2 == 0 ? fault.word + 1 : fault.word - 1;
      run_bist(fault, i % 2, MEET_NONE);
    end
  endtask

  task automatic test_meetings();
    fault_t fault;
    run_job_list(40, 40, 20, 1'b1, 32'h0);
    run_bist(no_fault(), AIM_FIRST_DONE, MEET_AHB_RESET);
    read_expect(REG_PASS_COUNT, 32'(list_passes), "PASS_COUNT after a memory test");
    read_expect(REG_KEYS_IN, 32'(list_keys), "KEYS_IN after a memory test");
    read_expect(REG_RESULTS, 32'd20, "RESULTS after a memory test");
    run_bist(no_fault(), AIM_LAST_BUSY, MEET_REQUESTS);
    run_job_list(60, 60, 30, 1'b1, 32'h2);
    start_at_end(1'b0, AIM_LAST_BUSY);
    start_at_end(1'b0, AIM_FIRST_DONE);
    start_at_end(1'b1, AIM_LAST_BUSY);
    start_at_end(1'b1, AIM_FIRST_DONE);
    fault = draw_fault(FAULT_STUCK, 1);
    fault.word = 5;
    fault.value = 1;
    bist_core_reset(fault);
    run_job_list(60, 60, 30, 1'b0, 32'h0);
    run_bist(no_fault(), AIM_LAST_BUSY, MEET_NONE);
  endtask

  task automatic test_selfcheck();
    fault_t fault;
    fault = draw_fault(FAULT_STUCK, 6);
    wrong_expectation = 1'b1;
    run_bist(fault, AIM_LAST_BUSY, MEET_NONE);
  endtask

  initial begin
    error_count = 0;
    test_name = "clean";
    seed = 1;
    fault_limit = 21;
    core_period_ns = 0.943;
    hclk_period_ns = 2.0;
    wrong_expectation = 1'b0;
    list_done = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("faults=%d", fault_limit));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_seed(seed);
    hclk_phase_ns = 0.05 + 1.9 * ((0.6180339887 * (seed + 1)) - $floor(0.6180339887 * (seed + 1)));
    core_cycle = 0;
    hclk_cycle = 0;
    core_edge_ns = 0.0;
    hclk_edge_ns = 0.0;
    clear_access_counts();
    bist_window = 1'b0;
    presenting = 1'b0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tuser = '0;
    in_tlast = 1'b0;
    spill_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, hclk phase %0.3f ns", test_name, seed, core_period_ns,
                   hclk_phase_ns));

    #(12 * hclk_period_ns);
    rst_core_n = 1'b1;
    #(1.1);
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    for (int file = 0; file < FILES; file++) begin
      if (file_claims[file] != 1) begin
        stop($sformatf("%0d register file models took number %0d", file_claims[file], file));
      end
      note($sformatf("register file %0d is %s", file, file_paths[file]));
    end

    case (test_name)
      "clean": test_clean();
      "faults": test_faults();
      "coupling": test_coupling();
      "meetings": test_meetings();
      "selfcheck": test_selfcheck();
      "fault": run_bist(plusarg_fault(), AIM_LAST_BUSY, MEET_NONE);
      default: stop($sformatf("no test named %s", test_name));
    endcase

    // the sign-off bench check takes BENCH PASS alone as the last line
    if (error_count == 0) begin
      $display("MBIST PASS");
      $display("BENCH PASS");
    end else begin
      $display("MBIST FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    stop("watchdog");
  end

endmodule
