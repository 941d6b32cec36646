`timescale 1ns/1ps

module start_clear_tb;

  import sie_tb_pkg::*;

  localparam int LISTS = 16;
  localparam int WAIT_LIMIT = 400;
  localparam longint NEAR_PS = 200;

  // how a job list ends
  localparam int KIND_SPILL = 0;
  localparam int KIND_RESULT = 1;
  localparam int KIND_KEYS = 2;

  localparam int STAT_KEYS_IN = 0;
  localparam int STAT_SPILL_BEATS = 1;
  localparam int STAT_RESULTS = 2;

  localparam logic [31:0] WORD_START_CLEAR = 32'h3;
  localparam logic [31:0] BUCKET_MASK = 32'h007F_801F;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic [17:0]  user;
    logic         last;
    bit           held;
    int           list;
  } stream_beat_t;

  typedef struct {
    int          sample;
    int          perform;
    bit          near;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          error;
  } access_t;

  // run settings
  string timing_name;
  int seed;
  real core_period_ns;
  real hclk_period_ns;
  real hclk_phase_ns;
  longint core_period_ps;
  longint hclk_period_ps;
  longint core_first_ps;
  longint hclk_first_ps;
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

  // reporting
  function automatic void fail(string message);
    error_count++;
    $display("START_CLEAR FAIL at %0.3f ns: %s", $realtime, message);
    $error("START_CLEAR FAIL: %s", message);
  endfunction

  function automatic void stop_run(string message);
    error_count++;
    $display("START_CLEAR FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "START_CLEAR FAIL: run stopped");
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string kind_text(int kind);
    case (kind)
      KIND_SPILL: return "partition pass alone";
      KIND_RESULT: return "partition and set pass, hits last";
      default: return "partition and set pass, no hit";
    endcase
  endfunction

  function automatic string counter_text(int counter);
    case (counter)
      STAT_KEYS_IN: return "KEYS_IN";
      STAT_SPILL_BEATS: return "SPILL_BEATS";
      default: return "RESULTS";
    endcase
  endfunction

  // clock edges, numbered from 0 by each clock
  int core_count;
  int hclk_count;

  // through a real variable, since Verilator takes $realtime in a product as whole units
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint core_time_ps(int edge_index);
    return core_first_ps + longint'(edge_index) * core_period_ps;
  endfunction

  function automatic longint hclk_time_ps(int edge_index);
    return hclk_first_ps + longint'(edge_index) * hclk_period_ps;
  endfunction

  // The access sampled at hclk edge sample is passed on at sample + 2 and performed
  // at the fourth clk_core edge strictly after that edge, as in any simulation without
  // cell delays. Near marks a clk_core edge within 0.2 ns of the hclk edge, where
  // silicon may move the perform edge by one, and the summary names such writes.
  function automatic int first_core_edge_after(longint time_ps);
    if (time_ps < core_first_ps) begin
      return 0;
    end
    return int'((time_ps - core_first_ps) / core_period_ps) + 1;
  endfunction

  function automatic int perform_edge(int sample);
    return first_core_edge_after(hclk_time_ps(sample + 2)) + 3;
  endfunction

  function automatic bit perform_near(int sample);
    longint request;
    int first;
    request = hclk_time_ps(sample + 2);
    first = first_core_edge_after(request);
    return core_time_ps(first) - request <= NEAR_PS || (first > 0 && request - core_time_ps(first - 1) <= NEAR_PS);
  endfunction

  // job lists
  int list_total;
  int list_kind[LISTS];
  int list_partition[LISTS];
  int list_start[LISTS];
  int list_first_accept[LISTS];
  int list_final_output[LISTS];
  int list_end_beat[LISTS];
  int list_passes[LISTS];
  bit list_hold[LISTS];
  int list_held_accept[LISTS];
  int list_expected_results[LISTS];
  int list_results[LISTS];
  int list_spilled[LISTS][2];
  int list_end_markers[LISTS][2];
  key_list_t list_column[LISTS][2];
  key_list_t list_pair[LISTS][2];
  int key_owner[key_t];
  int key_sides[key_t];
  bit key_expected[key_t];
  bit key_emitted[key_t];
  bit used_keys[key_t];

  // counted events, each at its counting edge
  typedef struct {
    int counter;
    int edge_index;
    int amount;
    int list;
  } event_t;

  event_t events[$];

  function automatic void add_event(int counter, int edge_index, int amount, int list);
    event_t counted;
    counted.counter = counter;
    counted.edge_index = edge_index;
    counted.amount = amount;
    counted.list = list;
    events.push_back(counted);
  endfunction

  // streams
  stream_beat_t input_queue[$];
  stream_beat_t presented;
  bit presenting;
  int spill_ready_percent;
  bit watching;
  int spill_owner;
  int set_owner;
  int arm_after;
  int arm_next;
  int expected_passes;
  int held_release;

  // AHB master
  bit bus_data_phase;
  access_t status_reads[$];

  assign ahb_hready = bus_data_phase ? ahb_hreadyout : 1'b1;

  // BUSY of the engine, for timing alone
  int busy_clear_edges[$];
  logic busy_before;

  // data
  function automatic key_t fresh_key(logic [31:0] mask, logic [31:0] value);
    key_t key;
    do begin
      key = steer(random_key(), mask, value);
    end while (used_keys.exists(key));
    used_keys[key] = 1'b1;
    return key;
  endfunction

  function automatic key_list_t shuffled(key_list_t keys);
    key_t swap;
    int other;
    for (int i = keys.size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      swap = keys[i];
      keys[i] = keys[other];
      keys[other] = swap;
    end
    return keys;
  endfunction

  // partitions that only one side uses, so that their pairs are empty
  function automatic int lone_partition(int side, int pair);
    int partition;
    do begin
      partition = 16 * side + random_below(16);
    end while (partition == pair);
    return partition;
  endfunction

  function automatic void own_keys(int list);
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < list_column[list][side].size(); i++) begin
        key_owner[list_column[list][side][i]] = list;
        key_sides[list_column[list][side][i]] = (key_sides.exists(list_column[list][side][i]) ?
                                                 key_sides[list_column[list][side][i]] : 0) | (1 << side);
      end
    end
  endfunction

  function automatic int open_list(int kind);
    int list;
    if (list_total >= LISTS) begin
      stop_run("too many job lists for the bench's tables");
    end
    list = list_total;
    list_total++;
    list_kind[list] = kind;
    list_partition[list] = -1;
    list_start[list] = -1;
    list_first_accept[list] = -1;
    list_final_output[list] = -1;
    list_end_beat[list] = -1;
    list_passes[list] = kind == KIND_SPILL ? 1 : 2;
    list_hold[list] = 1'b0;
    list_held_accept[list] = -1;
    list_expected_results[list] = 0;
    list_results[list] = 0;
    for (int side = 0; side < 2; side++) begin
      list_spilled[list][side] = 0;
      list_end_markers[list][side] = 0;
      list_column[list][side].delete();
      list_pair[list][side].delete();
    end
    return list;
  endfunction

  // A spill list puts side A in partitions 0 to 15 and side B in 16 to 31, so every
  // pair is empty and the list ends with the partition pass. A set list adds one pair
  // whose side A keys take distinct sets, so that its set pass cannot overflow, and
  // sends the matching side B keys last, so that the last keys decided are hits.
  function automatic int new_list(int kind);
    int list;
    int pair;
    int side_a;
    int hits;
    int misses;
    bit bucket_used[int];
    int bucket;
    key_list_t copies;
    key_list_t extra;
    list = open_list(kind);
    if (kind == KIND_SPILL) begin
      side_a = 1 + random_below(12);
      for (int i = 0; i < side_a; i++) begin
        list_column[list][0].push_back(fresh_key(32'h1F, 32'(random_below(16))));
      end
      for (int i = 1 + random_below(12); i > 0; i--) begin
        list_column[list][1].push_back(fresh_key(32'h1F, 32'(16 + random_below(16))));
      end
    end else begin
      pair = random_below(32);
      list_partition[list] = pair;
      side_a = 4 + random_below(13);
      for (int i = 0; i < side_a; i++) begin
        do begin
          bucket = random_below(BUCKETS);
        end while (bucket_used.exists(bucket));
        bucket_used[bucket] = 1'b1;
        list_pair[list][0].push_back(fresh_key(BUCKET_MASK, (32'(bucket) << 15) | 32'(pair)));
      end
      if (kind == KIND_RESULT) begin
        hits = 4 + random_below((side_a < 8 ? side_a : 8) - 3);
        misses = random_below(7);
      end else begin
        hits = 0;
        misses = 4 + random_below(7);
      end
      for (int i = 0; i < misses; i++) begin
        list_pair[list][1].push_back(fresh_key(32'h1F, 32'(pair)));
      end
      list_pair[list][1] = shuffled(list_pair[list][1]);
      copies = list_pair[list][0];
      copies = shuffled(copies);
      for (int i = 0; i < hits; i++) begin
        list_pair[list][1].push_back(copies[i]);
        key_expected[copies[i]] = 1'b1;
      end
      list_expected_results[list] = hits;
      for (int side = 0; side < 2; side++) begin
        extra = list_pair[list][side];
        for (int i = random_below(9); i > 0; i--) begin
          extra.push_back(fresh_key(32'h1F, 32'(lone_partition(side, pair))));
        end
        extra = shuffled(extra);
        list_column[list][side] = extra;
      end
      list_pair[list][0] = shuffled(list_pair[list][0]);
    end
    own_keys(list);
    return list;
  endfunction

  // The copy of a list has every key moved by a key whose hash is that of zero. The
  // hash is affine, so every key keeps its partition, set and pipeline, and the last
  // pass of the copy runs from the release of its held beat as the original's did.
  function automatic int copy_list(int original, key_t move);
    int list;
    key_t key;
    list = open_list(list_kind[original]);
    list_partition[list] = list_partition[original];
    list_expected_results[list] = list_expected_results[original];
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < list_column[original][side].size(); i++) begin
        key = list_column[original][side][i] ^ move;
        if (used_keys.exists(key) && key_owner[key] != list) begin
          stop_run($sformatf("moved key 0x%016h is in use", key));
        end
        used_keys[key] = 1'b1;
        key_owner[key] = list;
        list_column[list][side].push_back(key);
      end
      for (int i = 0; i < list_pair[original][side].size(); i++) begin
        list_pair[list][side].push_back(list_pair[original][side][i] ^ move);
        if (side == 1 && key_expected.exists(list_pair[original][side][i])) begin
          key_expected[list_pair[original][side][i] ^ move] = 1'b1;
        end
      end
    end
    own_keys(list);
    return list;
  endfunction

  // with hold_last, the side's last beat waits for the edge held_release
  function automatic void queue_keys(key_list_t keys, logic [17:0] user, int list, bit hold_last);
    stream_beat_t beat;
    int lane;
    int next;
    next = 0;
    do begin
      beat.data = '0;
      beat.keep = '0;
      beat.user = user;
      beat.list = list;
      for (lane = 0; lane < LANES && next < keys.size(); lane++) begin
        beat.data[64 * lane +: 64] = keys[next];
        beat.keep[8 * lane +: 8] = 8'hFF;
        next++;
      end
      beat.last = next >= keys.size();
      beat.held = beat.last && hold_last;
      input_queue.push_back(beat);
    end while (next < keys.size());
  endfunction

  function automatic void queue_columns(int list);
    for (int side = 0; side < 2; side++) begin
      queue_keys(list_column[list][side], tuser_of(make_job(JOB_PARTITION, 0, '0, 0, 0), side), list,
                 side == 1 && list_hold[list] && list_kind[list] == KIND_SPILL);
    end
  endfunction

  function automatic void queue_pair(int list);
    for (int side = 0; side < 2; side++) begin
      queue_keys(list_pair[list][side], tuser_of(make_job(JOB_SET, 1, 15'(list_partition[list]), 0, 0), side), list,
                 side == 1 && list_hold[list]);
    end
  endfunction

  // the next list's data waits on the input from the last output of the list before
  function automatic void final_output(int list, int edge_index);
    list_final_output[list] = edge_index;
    if (arm_after == list) begin
      queue_columns(arm_next);
      arm_after = -1;
    end
  endfunction

  function automatic int keys_of_keep(logic [31:0] keep, int most, string stream);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (keep[8 * lane +: 8] == 8'hFF && count == lane) begin
        count++;
      end else if (keep[8 * lane +: 8] != 8'h00) begin
        fail($sformatf("%s beat with keep 0x%08h, not whole lanes from lane 0", stream, keep));
      end
    end
    if (count > most) begin
      fail($sformatf("%s beat with %0d keys", stream, count));
    end
    return count;
  endfunction

  // stream monitors
  function automatic void input_accepted(int edge_index);
    int count;
    count = keys_of_keep(presented.keep, LANES, "input");
    if (list_first_accept[presented.list] < 0) begin
      list_first_accept[presented.list] = edge_index;
    end
    if (presented.held) begin
      list_held_accept[presented.list] = edge_index;
    end
    add_event(STAT_KEYS_IN, edge_index + 1, count, presented.list);
  endfunction

  function automatic void spill_taken(int edge_index);
    int count;
    int side;
    int owner;
    key_t key;
    count = keys_of_keep(spill_tkeep, LANES, "spill");
    side = spill_tuser[0];
    if (count == 0) begin
      owner = spill_owner;
      if (owner < 0 || spill_tlast !== 1'b1) begin
        fail($sformatf("spill beat at edge %0d without keys and %s", edge_index, owner < 0 ? "before any key" : "without tlast"));
        return;
      end
      if (spill_tuser !== tuser_of(make_job(JOB_PARTITION, 1, '0, 0, 0), side)) begin
        fail($sformatf("spill end marker with tuser 0x%05h", spill_tuser));
      end
      list_end_markers[owner][side]++;
      if (side == 1) begin
        if (list_kind[owner] == KIND_SPILL) begin
          final_output(owner, edge_index);
        end else begin
          queue_pair(owner);
          set_owner = owner;
        end
      end
    end else begin
      key = spill_tdata[63:0];
      if (!key_owner.exists(key)) begin
        fail($sformatf("spill key 0x%016h was never sent", key));
        return;
      end
      owner = key_owner[key];
      for (int lane = 0; lane < count; lane++) begin
        key = spill_tdata[64 * lane +: 64];
        if (!key_sides.exists(key) || key_owner[key] != owner || !key_sides[key][side]) begin
          fail($sformatf("spill key 0x%016h is not a side %0d key of job list %0d", key, side, owner));
        end else if (spill_tuser !== tuser_of(make_job(JOB_PARTITION, 1, 15'(partition_of(key_hash(key), 0)), 0, 0), side)) begin
          fail($sformatf("spill key 0x%016h with tuser 0x%05h", key, spill_tuser));
        end
      end
      if (list_end_markers[owner][side] != 0 || list_end_markers[owner][1] != 0 || (side == 1 && list_end_markers[owner][0] == 0)) begin
        fail($sformatf("spill keys of side %0d out of order with the end markers", side));
      end
      list_spilled[owner][side] += count;
      spill_owner = owner;
    end
    add_event(STAT_SPILL_BEATS, edge_index + 2, 1, owner);
  endfunction

  function automatic void result_sampled(int edge_index);
    int count;
    int owner;
    key_t key;
    count = keys_of_keep(res_tkeep, PIPELINES, "result");
    if (count == 0) begin
      owner = set_owner;
      if (res_tlast !== 1'b1 || owner < 0) begin
        fail($sformatf("result beat at edge %0d without keys and without tlast", edge_index));
        return;
      end
      list_end_beat[owner] = edge_index;
      final_output(owner, edge_index);
    end else begin
      owner = set_owner;
      if (res_tlast !== 1'b0) begin
        fail("result beat with keys and tlast");
      end
      for (int lane = 0; lane < count; lane++) begin
        key = res_tdata[64 * lane +: 64];
        if (!key_expected.exists(key)) begin
          fail($sformatf("result 0x%016h is in no pair's intersection", key));
        end else if (key_emitted.exists(key)) begin
          fail($sformatf("result 0x%016h left twice", key));
        end else begin
          key_emitted[key] = 1'b1;
          owner = key_owner[key];
          list_results[owner]++;
        end
      end
    end
    add_event(STAT_RESULTS, edge_index + 1, count, owner);
  endfunction

  // settings
  initial begin
    error_count = 0;
    timing_name = "bus";
    seed = 1;
    core_period_ns = 0.833;
    hclk_period_ns = 2.0;
    void'($value$plusargs("timing=%s", timing_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    random_seed(seed);
    core_period_ps = longint'(core_period_ns * 1000.0);
    hclk_period_ps = longint'(hclk_period_ns * 1000.0);
    hclk_phase_ns = real'(longint'(1000.0 * (0.05 + 1.9 * ((0.6180339887 * (seed + 1)) - $floor(0.6180339887 * (seed + 1)))))) /
                    1000.0;
    core_first_ps = core_period_ps - core_period_ps / 2;
    hclk_first_ps = longint'(hclk_phase_ns * 1000.0) + hclk_period_ps - hclk_period_ps / 2;
    settings_ready = 1'b1;
  end

  // clocks on whole picoseconds, so that every edge falls where the arithmetic above puts it
  initial begin
    clk_core = 1'b0;
    wait (settings_ready);
    forever begin
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (settings_ready);
    #(hclk_phase_ns);
    forever begin
      #(real'(hclk_period_ps - hclk_period_ps / 2) / 1000.0);
      hclk = 1'b1;
      #(real'(hclk_period_ps / 2) / 1000.0);
      hclk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(200_000.0);
    stop_run("watchdog: the run took over 200 us");
  end

  always @(posedge hclk) begin
    if (now_ps() != hclk_time_ps(hclk_count)) begin
      stop_run($sformatf("hclk edge %0d at %0d ps, expected at %0d ps", hclk_count, now_ps(), hclk_time_ps(hclk_count)));
    end
    hclk_count <= hclk_count + 1;
  end

  always @(posedge clk_core) begin
    int edge_index;
    edge_index = core_count;
    core_count <= core_count + 1;
    if (now_ps() != core_time_ps(edge_index)) begin
      stop_run($sformatf("clk_core edge %0d at %0d ps, expected at %0d ps", edge_index, now_ps(), core_time_ps(edge_index)));
    end

`ifdef START_CLEAR_BUSY_PROBE
    // The engine's own BUSY is read for timing alone. It places the write at the first
    // edge that can take START and tells whether the write met that edge. No outcome
    // of the engine is judged from it.
    if (busy_before === 1'b1 && dut.busy === 1'b0) begin
      busy_clear_edges.push_back(edge_index);
    end
    busy_before = dut.busy;
`endif

    if (watching) begin
      if ($isunknown({in_tready, spill_tvalid, res_tvalid})) begin
        fail($sformatf("unknown stream control: in_tready %b spill_tvalid %b res_tvalid %b", in_tready, spill_tvalid,
                       res_tvalid));
      end
      if (in_tvalid && in_tready === 1'b1) begin
        input_accepted(edge_index);
        presenting = 1'b0;
      end
      if (spill_tvalid === 1'b1 && spill_tready) begin
        spill_taken(edge_index);
      end
      if (res_tvalid === 1'b1) begin
        result_sampled(edge_index);
      end
    end

    #(0.2 * core_period_ns);

    if (!presenting && input_queue.size() > 0 && (!input_queue[0].held || edge_index + 1 >= held_release)) begin
      presented = input_queue.pop_front();
      presenting = 1'b1;
    end
    in_tvalid = presenting;
    in_tdata = presenting ? presented.data : '0;
    in_tkeep = presenting ? presented.keep : '0;
    in_tuser = presenting ? presented.user : '0;
    in_tlast = presenting ? presented.last : 1'b0;
    spill_tready = traffic_percent(spill_ready_percent);
  end

  // AHB-Lite master. Every task starts and ends 0.2 hclk periods after an edge. An
  // access shown while a data phase is in its last cycle is sampled at the edge that
  // ends it, back to back.
  task automatic bus_access(input logic [11:0] address, input bit write, input logic [31:0] wdata, output access_t access);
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
    access.sample = hclk_count;
    access.perform = perform_edge(access.sample);
    access.near = perform_near(access.sample);
    access.write = write;
    access.address = address;
    #(0.2 * hclk_period_ns);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    bus_data_phase = 1'b1;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
      #(0.2 * hclk_period_ns);
      waits++;
      if (waits > WAIT_LIMIT) begin
        stop_run($sformatf("access to 0x%03h holds hreadyout low for %0d cycles", address, WAIT_LIMIT));
      end
    end
    access.error = ahb_hresp !== 1'b0;
    access.data = write ? wdata : ahb_hrdata;
    if (!write && !access.error && $isunknown(ahb_hrdata)) begin
      fail($sformatf("read of 0x%03h returned 0x%08h", address, ahb_hrdata));
    end
  endtask

  task automatic bus_end();
    @(posedge hclk);
    #(0.2 * hclk_period_ns);
    bus_data_phase = 1'b0;
  endtask

  // returns where an address shown now is sampled at hclk edge sample
  task automatic bus_wait_for(int sample);
    if (hclk_count > sample) begin
      stop_run($sformatf("hclk edge %0d passed before its access", sample));
    end
    while (hclk_count < sample) begin
      @(posedge hclk);
      #(0.2 * hclk_period_ns);
    end
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] value);
    access_t access;
    bus_access(address, 1'b0, '0, access);
    if (access.error) begin
      fail($sformatf("read of 0x%03h ended with ERROR", address));
    end
    value = access.data;
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] value, output access_t access);
    bus_access(address, 1'b1, value, access);
    if (access.error) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with ERROR", value, address));
    end
  endtask

  // Back-to-back STATUS reads until one returns BUSY clear after the list's last
  // output. With start_next, CTRL = START | CLEAR follows that read back to back.
  task automatic poll_status(int list, bit start_next, output access_t write);
    access_t read;
    forever begin
      bus_access(REG_STATUS, 1'b0, '0, read);
      if (read.error) begin
        fail("STATUS read ended with ERROR");
      end
      status_reads.push_back(read);
      if (read.data[0] === 1'b0) begin
        if (list_final_output[list] < 0) begin
          fail($sformatf("STATUS reads 0x%08h at edge %0d while job list %0d has output to come", read.data, read.perform,
                         list));
        end
        break;
      end
    end
    if (start_next) begin
      write_word(REG_CTRL, WORD_START_CLEAR, write);
    end
  endtask

  // counting
  function automatic int last_event_edge(int list, output int counter);
    int last;
    last = -1;
    counter = -1;
    foreach (events[i]) begin
      if (events[i].list == list && events[i].amount > 0 && events[i].edge_index > last) begin
        last = events[i].edge_index;
        counter = events[i].counter;
      end
    end
    return last;
  endfunction

  // every STATUS read performed from the first accepted beat to two edges past the
  // last counted event or to the last output must see BUSY set
  function automatic void check_busy_reads(int list);
    int counter;
    int bound;
    bound = last_event_edge(list, counter);
    bound += 2;
    if (list_final_output[list] > bound) begin
      bound = list_final_output[list];
    end
    foreach (status_reads[i]) begin
      if (status_reads[i].perform > list_first_accept[list] && status_reads[i].perform <= bound &&
          status_reads[i].data[0] !== 1'b1) begin
        fail($sformatf("STATUS read performed at edge %0d returns BUSY clear, within job list %0d (edges %0d to %0d)",
                       status_reads[i].perform, list, list_first_accept[list], bound));
      end
    end
  endfunction

  function automatic void check_streams(int list);
    for (int side = 0; side < 2; side++) begin
      if (list_spilled[list][side] != list_column[list][side].size() || list_end_markers[list][side] != 1) begin
        fail($sformatf("job list %0d side %0d: %0d of %0d keys spilled, %0d end markers", list, side,
                       list_spilled[list][side], list_column[list][side].size(), list_end_markers[list][side]));
      end
    end
    if (list_results[list] != list_expected_results[list]) begin
      fail($sformatf("job list %0d gave %0d results, expected %0d", list, list_results[list], list_expected_results[list]));
    end
    if ((list_kind[list] != KIND_SPILL) != (list_end_beat[list] >= 0)) begin
      fail($sformatf("job list %0d (%s) %s a result end beat", list, kind_text(list_kind[list]),
                     list_end_beat[list] >= 0 ? "sent" : "did not send"));
    end
  endfunction

  // After the list that START | CLEAR started at edge clear_edge, each counter must
  // hold exactly that list's events, which all count after the edge, and no event of
  // an earlier list may count after it.
  task automatic check_counters(int list, int clear_edge);
    logic [31:0] value;
    logic [31:0] error_bits;
    logic [31:0] passes;
    logic [31:0] last_pass;
    logic [11:0] address[3];
    int own;
    int after;
    int stale;
    int lost;
    int latest;
    access_t read;
    address = '{REG_KEYS_IN, REG_SPILL_BEATS, REG_RESULTS};
    for (int c = 0; c < 3; c++) begin
      own = 0;
      after = 0;
      stale = 0;
      lost = 0;
      latest = -1;
      foreach (events[i]) begin
        if (events[i].counter == c) begin
          if (events[i].edge_index > clear_edge) begin
            after += events[i].amount;
            if (events[i].list != list) begin
              stale += events[i].amount;
            end
          end
          if (events[i].list == list) begin
            own += events[i].amount;
            if (events[i].edge_index <= clear_edge) begin
              lost += events[i].amount;
            end
          end
          if (events[i].edge_index > latest) begin
            latest = events[i].edge_index;
          end
        end
      end
      bus_access(address[c], 1'b0, '0, read);
      value = read.data;
      if (read.error) begin
        fail($sformatf("%s read ended with ERROR", counter_text(c)));
      end else if (latest >= read.perform) begin
        fail($sformatf("%s read at edge %0d before the event counted at edge %0d", counter_text(c), read.perform, latest));
      end
      if (stale != 0) begin
        fail($sformatf("%0d events of an earlier job list count in %s after the START | CLEAR edge %0d", stale,
                       counter_text(c), clear_edge));
      end
      if (lost != 0) begin
        fail($sformatf("%0d events of job list %0d count in %s at or before its own START edge %0d", lost, list,
                       counter_text(c), clear_edge));
      end
      if (value !== 32'(after)) begin
        fail($sformatf("%s reads %0d, while %0d events count after the clear at edge %0d", counter_text(c), value, after,
                       clear_edge));
      end
      if (value !== 32'(own)) begin
        fail($sformatf("%s reads %0d after job list %0d, whose own events are %0d", counter_text(c), value, list, own));
      end
    end
    read_word(REG_ERROR, error_bits);
    read_word(REG_PASS_COUNT, passes);
    read_word(REG_LAST_PASS, last_pass);
    if (error_bits !== 32'h0) begin
      fail($sformatf("ERROR reads 0x%08h after job list %0d%s", error_bits, list,
                     error_bits[ERROR_START] ? ": START was refused" : ""));
    end
    if (passes !== 32'(expected_passes)) begin
      fail($sformatf("PASS_COUNT reads %0d, expected %0d", passes, expected_passes));
    end
    if (last_pass !== ((list_kind[list] == KIND_SPILL) ? 32'h0 : 32'h1)) begin
      fail($sformatf("LAST_PASS reads 0x%08h after a %s", last_pass, kind_text(list_kind[list])));
    end
  endtask

  // The counting edge of the list's last event against the perform edge of the write
  // that starts the next one. BUSY clears at least two edges after that counting edge
  // and START is taken only while BUSY is clear, so a START taken at edge E has the
  // event at E - 3 or earlier.
  function automatic string judge_gap(string timing, int list, access_t write);
    int counter;
    int last;
    string text;
    last = last_event_edge(list, counter);
    text = $sformatf("%s, %s: last event %s counted at edge %0d, START | CLEAR performed at edge %0d, gap %0d edges",
                     timing, kind_text(list_kind[list]), counter_text(counter), last, write.perform, write.perform - last);
    if (list_end_beat[list] >= 0) begin
      text = {text, $sformatf(" (end beat counted at edge %0d)", list_end_beat[list] + 1)};
    end
    if (write.near) begin
      text = {text, ", perform edge within 0.2 ns of the request"};
    end
    foreach (busy_clear_edges[i]) begin
      if (busy_clear_edges[i] >= last) begin
        text = {text, $sformatf(", BUSY sampled clear from edge %0d, %0d edges after the event", busy_clear_edges[i],
                                busy_clear_edges[i] - last)};
        break;
      end
    end
    if (write.perform < last + 3) begin
      fail($sformatf("START was taken at edge %0d, %0d edges after the counting edge %0d of job list %0d's last event",
                     write.perform, write.perform - last, last, list));
    end
    return text;
  endfunction

  string summary[$];

  // the start of a list that the case does not judge
  task automatic start_list(int list);
    access_t write;
    queue_columns(list);
    write_word(REG_CTRL, WORD_START_CLEAR, write);
    list_start[list] = write.perform;
    expected_passes += list_passes[list];
  endtask

  task automatic finish_list(int list, int clear_edge);
    access_t unused;
    poll_status(list, 1'b0, unused);
    check_streams(list);
    check_busy_reads(list);
    check_counters(list, clear_edge);
    bus_end();
  endtask

  // Software polls STATUS and writes START | CLEAR back to back after the first read
  // that returns BUSY clear.
  task automatic bus_case(int previous_kind, int next_kind);
    int previous;
    int next;
    access_t write;
    logic [31:0] error_bits;
    previous = new_list(previous_kind);
    next = new_list(next_kind);
    spill_ready_percent = 90;
    start_list(previous);
    arm_after = previous;
    arm_next = next;
    poll_status(previous, 1'b1, write);
    list_start[next] = write.perform;
    expected_passes += list_passes[next];
    read_word(REG_ERROR, error_bits);
    if (error_bits[ERROR_START]) begin
      fail($sformatf("START | CLEAR after BUSY read clear was refused (edge %0d)", write.perform));
    end
    check_streams(previous);
    check_busy_reads(previous);
    finish_list(next, write.perform);
    summary.push_back(judge_gap("bus", previous, write));
  endtask

  localparam int SETTLE = 20;
  localparam int NEVER = 1_000_000_000;

  function automatic int busy_clear_after(int edge_index);
    foreach (busy_clear_edges[i]) begin
      if (busy_clear_edges[i] > edge_index) begin
        return busy_clear_edges[i];
      end
    end
    return -1;
  endfunction

  // returns 0.2 clk_core periods after the edge at which only the list's held beat
  // is left, with its edge
  task automatic wait_for_held(int list, output int edge_index);
    do begin
      @(posedge clk_core);
    end while (!(input_queue.size() == 1 && input_queue[0].held && input_queue[0].list == list && !presenting));
    edge_index = core_count;
    #(0.2 * core_period_ns);
  endtask

  // The release edge of the held beat, from earliest, and the hclk edge whose access
  // is performed offset edges after it. hclk is over twice as slow as clk_core, so a
  // given perform edge is met by no hclk edge about half the time, and the release
  // moves by a few edges to find one away from a clk_core edge.
  function automatic bit choose_release(int earliest, int offset, int from, output int opening, output int sample);
    int target;
    for (int apart = 1; apart >= 0; apart--) begin
      for (int shift = 0; shift < 16; shift++) begin
        opening = earliest + shift;
        target = opening + offset;
        for (sample = from; perform_edge(sample) <= target; sample++) begin
          if (perform_edge(sample) == target && !(apart && perform_near(sample))) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // A rehearsal holds the last input beat of its last pass until the engine has
  // settled, and gives its last event's counting edge C, counted from that beat's
  // release. A copy is then run with its last beat released so that an access is
  // performed at a chosen edge. With probe that access is the next START | CLEAR, at
  // the first edge from which the engine's BUSY reads clear. Without it, it is a
  // STATUS read at C + 2, which must find BUSY set, followed back to back by the
  // polling of the bus case. The copy must run as the rehearsal did, or the case has
  // tested nothing, so the run stops where it does not.
  task automatic timed_case(int previous_kind, int next_kind, bit probe);
    int rehearsal;
    int copy;
    int next;
    int settled;
    int offset;
    int opening;
    int sample;
    int counter;
    int last;
    int busy_clear;
    bit found;
    int timing[2][2];
    access_t write;
    access_t read;
    logic [31:0] error_bits;
    key_t move;
    spill_ready_percent = 100;
    rehearsal = new_list(previous_kind);
    do begin
      move = steer(random_key(), 32'hFFFF_FFFF, CRC_OF_ZERO);
    end while (move == 0);
    copy = copy_list(rehearsal, move);
    next = new_list(next_kind);
    list_hold[rehearsal] = 1'b1;
    list_hold[copy] = 1'b1;

    // rehearsal
    held_release = NEVER;
    start_list(rehearsal);
    bus_end();
    wait_for_held(rehearsal, settled);
    held_release = settled + SETTLE;
    @(posedge hclk);
    #(0.2 * hclk_period_ns);
    finish_list(rehearsal, list_start[rehearsal]);
    // computed apart, since a call inside an assignment pattern loses its output argument in Verilator
    last = last_event_edge(rehearsal, counter);
    busy_clear = busy_clear_after(held_release);
    if (list_held_accept[rehearsal] != held_release || (probe && busy_clear < 0)) begin
      stop_run($sformatf("the rehearsal's held beat was taken at edge %0d for %0d, or its BUSY never fell",
                         list_held_accept[rehearsal], held_release));
    end
    offset = probe ? busy_clear - held_release : last + 2 - held_release;
    timing[0] = '{list_final_output[rehearsal] - held_release, last - held_release};

    // copy, with the access at its chosen edge
    held_release = NEVER;
    start_list(copy);
    bus_end();
    arm_after = copy;
    arm_next = next;
    wait_for_held(copy, settled);
    found = choose_release(settled + SETTLE, offset, hclk_count + 1, opening, sample);
    if (!found) begin
      stop_run($sformatf("no hclk edge performs an access %0d edges after the release", offset));
    end
    held_release = opening;
    bus_wait_for(sample);
    if (probe) begin
      write_word(REG_CTRL, WORD_START_CLEAR, write);
      read = write;
    end else begin
      bus_access(REG_STATUS, 1'b0, '0, read);
      status_reads.push_back(read);
      if (read.error || read.data[0] !== 1'b1) begin
        fail($sformatf("STATUS read performed at edge %0d, two edges after the counting edge of job list %0d's last event, returns 0x%08h",
                       read.perform, copy, read.data));
      end
      poll_status(copy, 1'b1, write);
    end
    if (read.sample != sample || read.perform != opening + offset) begin
      stop_run($sformatf("the access was sampled at hclk edge %0d for %0d", read.sample, sample));
    end
    list_start[next] = write.perform;
    expected_passes += list_passes[next];
    read_word(REG_ERROR, error_bits);
    if (error_bits[ERROR_START]) begin
      fail($sformatf("START | CLEAR at edge %0d was refused", write.perform));
    end
    finish_list(next, write.perform);

    // last output and last event, from the release of the held beat
    last = last_event_edge(copy, counter);
    timing[1] = '{list_final_output[copy] - opening, last - opening};
    busy_clear = busy_clear_after(opening);
    if (list_held_accept[copy] != opening || timing[0] != timing[1] || (probe && busy_clear != write.perform)) begin
      stop_run($sformatf("the copy of job list %0d did not run as the rehearsal: held beat taken at %0d for %0d, %p against %p, BUSY clear from %0d",
                         rehearsal, list_held_accept[copy], opening, timing[1], timing[0], busy_clear));
    end
    check_streams(copy);
    check_busy_reads(copy);
    summary.push_back(judge_gap(probe ? "probe" : "read", copy, write));
  endtask

  // run
  initial begin
    int order[3];
    int next_kind;
    wait (settings_ready);
    core_count = 0;
    hclk_count = 0;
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
    spill_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    bus_data_phase = 1'b0;
    presenting = 1'b0;
    spill_ready_percent = 100;
    watching = 1'b0;
    spill_owner = -1;
    set_owner = -1;
    arm_after = -1;
    arm_next = -1;
    expected_passes = 0;
    held_release = 1_000_000_000;
    list_total = 0;
    busy_before = 1'b0;
    if (!steer_init()) begin
      stop_run("hash basis is not of full rank");
    end
    note($sformatf("timing %s, seed %0d, clk_core %0.3f ns, hclk %0.3f ns, hclk phase %0.3f ns", timing_name, seed,
                   core_period_ns, hclk_period_ns, hclk_phase_ns));

    // both resets over 8 cycles of each clock
    #(12 * (core_period_ns > hclk_period_ns ? core_period_ns : hclk_period_ns) + 0.3);
    rst_core_n = 1'b1;
    #(1.1);
    hresetn = 1'b1;
    repeat (6) @(posedge clk_core);
    repeat (6) @(posedge hclk);
    watching = 1'b1;
    #(0.2 * hclk_period_ns);

    // each ending once, the next list's kind turned by the seed
    order = '{KIND_SPILL, KIND_RESULT, KIND_KEYS};
    foreach (order[i]) begin
      next_kind = (order[i] + 1 + seed) % 3;
      if (timing_name == "bus") begin
        bus_case(order[i], next_kind);
      end else if (timing_name == "read") begin
        timed_case(order[i], next_kind, 1'b0);
      end else if (timing_name == "probe") begin
`ifndef START_CLEAR_BUSY_PROBE
        stop_run("timing=probe needs the bench built with START_CLEAR_BUSY_PROBE defined");
`endif
        timed_case(order[i], next_kind, 1'b1);
      end else begin
        stop_run($sformatf("no timing named %s", timing_name));
      end
    end

    repeat (20) @(posedge clk_core);
    foreach (summary[i]) begin
      note(summary[i]);
    end
    if (error_count != 0) begin
      $fatal(1, "START_CLEAR FAIL: %0d errors", error_count);
    end
    // the sign-off bench check takes BENCH PASS alone as the last line
    $display("START_CLEAR PASS");
    $display("BENCH PASS");
    $finish;
  end

endmodule
