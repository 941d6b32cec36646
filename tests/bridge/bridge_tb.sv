`timescale 1ns/1ps

module bridge_tb;

  import sie_pkg::*;

  localparam real AHB_PERIOD = 2.0;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int STREAM_LENGTH = 300;
  localparam int NEVER = 1_000_000_000;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PASS_COUNT = 12'h010;
  localparam logic [11:0] REG_CAPACITY = 12'h014;
  localparam logic [11:0] REG_ERROR = 12'h018;
  localparam logic [11:0] REG_BIST_CTRL = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS = 12'h044;
  localparam logic [11:0] REG_COUNT_A = 12'h100;
  localparam logic [11:0] REG_COUNT_B = 12'h180;

  localparam logic [31:0] ID_VALUE = 32'h5349_4503;
  localparam logic [31:0] JOB_VALUE = 32'hB4D2_A5C9;
  localparam logic [1:0] LAST_PASS_VALUE = 2'b10;
  localparam int ERROR_START = 3;
  localparam int ERROR_BIST = 5;

  // BIST_STATUS.BUSY stays set this many clk_core edges
  localparam int BIST_EDGES = 26902;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_START = 2;

  localparam int LIST_ENDED = 0;
  localparam int LIST_RUNNING = 1;
  localparam int LIST_NONE = 2;

  // settings
  real core_period;
  int seed;
  bit hclk_only;
  bit settings_ready;
  int errors;

  // clocks
  logic clk_core;
  logic hclk;
  real core_high;
  real core_stretch;
  real core_edge_ns;
  real hclk_edge_ns;
  int core_edges;
  int hclk_edges;

  // bridge and its neighbours
  logic        rst_core_n;
  logic        hresetn;
  logic        core_reset;
  logic        ahb_reset;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        bridge_request;
  logic [9:0]  bridge_address;
  logic        bridge_write;
  logic [10:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic        bridge_error;
  logic        start;
  logic [10:0] capacity;
  logic [5:0]  count_read_index;
  logic [31:0] count_read_data;
  logic        busy;
  logic        busy_release;
  logic [15:0] tag;
  logic [31:0] pass_count;

  sie_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (1'b0),
    .reset     (core_reset)
  );

  sie_reset_sync u_ahb_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (1'b0),
    .reset     (ahb_reset)
  );

  // alone on the bus, so hready is the slave's own hreadyout
  sie_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .ahb_reset          (ahb_reset),
    .scan_en            (1'b0),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error)
  );

  sie_registers u_registers (
    .clk                (clk_core),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .start              (start),
    .capacity           (capacity),
    .count_read_index   (count_read_index),
    .count_read_data    (count_read_data),
    .busy               (busy),
    .waiting            (1'b0),
    .job_kind           (JOB_VALUE[1:0]),
    .job_level          (JOB_VALUE[3:2]),
    .job_path           (JOB_VALUE[18:4]),
    .job_slice_bits     (JOB_VALUE[22:19]),
    .job_slice_value    (JOB_VALUE[31:23]),
    .pass_count         (pass_count),
    .last_pass          (LAST_PASS_VALUE),
    .unresolved_set     (1'b0),
    .stat_keys_in       (3'd0),
    .stat_spill_beat    (1'b0),
    .stat_result_keys   (2'd0),
    .error_reserved     (1'b0),
    .error_keep         (1'b0),
    .error_tuser        (1'b0),
    .bist_group_select  (),
    .bist_read_enable   (),
    .bist_read_addr     (),
    .bist_write_enable  (),
    .bist_write_addr    (),
    .bist_write_data    (),
    .bist_expected_data (),
    .bist_compare       (),
    .bist_compare_fail  (12'd0),
    .bist_compare_bit   ('0)
  );

  // The counts and PASS_COUNT carry a tag that changes with every trial, so
  // that a response left over from an earlier access never matches.
  function automatic logic [31:0] count_value(logic [5:0] index);
    return {8'hC4, tag, 2'b00, index};
  endfunction

  assign count_read_data = count_value(count_read_index);
  assign pass_count = {tag, 16'hA55A};

  // a job list runs from START until the bench releases it
  always @(posedge clk_core) begin
    if (core_reset === 1'b1) begin
      busy <= 1'b0;
    end else if (start === 1'b1) begin
      busy <= 1'b1;
    end else if (busy_release) begin
      busy <= 1'b0;
    end
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BRIDGE FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "BRIDGE FAIL: stopped after %0d errors", errors);
    end
  endfunction

  function automatic void stop_run(string message);
    $display("BRIDGE FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "BRIDGE FAIL: run stopped");
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // xorshift, so that a seed gives the same run in any simulator
  logic [63:0] random_state;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'({1'b0, random_state[62:32]} % 32'(limit));
  endfunction

  function automatic logic [31:0] random32();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // clocks
  initial begin
    hclk = 1'b0;
    hclk_edges = 0;
    wait (settings_ready);
    #(0.05 + random_below(1900) / 1000.0);
    forever begin
      #(AHB_PERIOD / 2);
      hclk = 1'b1;
      #(AHB_PERIOD / 2);
      hclk = 1'b0;
    end
  end

  // A stretch lengthens one low phase of clk_core, which moves its phase
  // against hclk between trials.
  initial begin
    clk_core = 1'b0;
    core_edges = 0;
    wait (settings_ready);
    #(random_below(int'(core_period * 1000.0)) / 1000.0);
    forever begin
      #(core_period - core_high + core_stretch);
      core_stretch = 0.0;
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  // resets, in edges of their own clock
  int fall_edge;
  int rise_edge;
  real fall_ns;
  bit reset_watch;
  int core_fall_edge;
  int core_rise_edge;
  real core_reset_start_ns;
  real core_reset_end_ns;

  // the request of the access under test, as seen at clk_core edges
  bit watch_request;
  bit request_taken;
  bit request_passed;
  bit request_raised;
  int start_count;

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_ns = $realtime;
    if (watch_request && bridge_request === 1'b1) begin
      request_taken = 1'b1;
      if (hresetn === 1'b1) begin
        request_passed = 1'b1;
      end
    end
    if (start === 1'b1) begin
      start_count++;
    end
    if (core_edges == core_fall_edge + 3) begin
      core_reset_start_ns = $realtime;
    end
    if (core_edges == core_rise_edge + 4) begin
      core_reset_end_ns = $realtime;
    end
  end

  // AHB-Lite master
  typedef struct {
    int          id;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } request_t;

  typedef struct {
    bit          done;
    bit          aborted;
    bit          error;
    logic [31:0] rdata;
    int          sample_edge;
    real         sample_ns;
    int          end_edge;
    real         end_ns;
  } result_t;

  request_t queue[$];
  result_t results[int];
  int next_id;
  bit address_valid;
  request_t address_phase;
  bit data_valid;
  request_t data_phase;
  int data_waits;
  bit error_first;
  bit bus_checked;
  logic [10:0] late_data[1:2];

  function automatic request_t word(logic [11:0] address, bit write, logic [31:0] wdata);
    request_t request;
    request.id = 0;
    request.trans = HTRANS_NONSEQ;
    request.write = write;
    request.address = address;
    request.size = 3'd2;
    request.wdata = wdata;
    return request;
  endfunction

  function automatic int issue(request_t request);
    request.id = next_id;
    next_id++;
    results[request.id] = '{done: 1'b0, aborted: 1'b0, error: 1'b0, rdata: '0, sample_edge: -1,
                            sample_ns: -1.0, end_edge: -1, end_ns: -1.0};
    queue.push_back(request);
    return request.id;
  endfunction

  function automatic void drive_bus();
    if (hresetn !== 1'b1) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwdata = random32();
      return;
    end
    if (address_valid) begin
      ahb_hsel = 1'b1;
      ahb_htrans = address_phase.trans;
      ahb_haddr = address_phase.address;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = 12'(random32());
      ahb_hwrite = 1'(random32());
      ahb_hsize = 3'(random32());
    end
    if (data_valid && data_phase.write && data_phase.trans[1]) begin
      ahb_hwdata = data_phase.wdata;
    end else begin
      ahb_hwdata = random32();
    end
  endfunction

  // drives the next request at once, so that the next edge samples it
  function automatic int present(request_t request);
    int id;
    id = issue(request);
    address_phase = queue.pop_back();
    address_valid = 1'b1;
    drive_bus();
    return id;
  endfunction

  // The master drops its transfers as hresetn falls and shows none while it
  // is low. New data on hwdata at every edge shows which edge a write cut by
  // the reset took its data at.
  function automatic void abandon();
    if (data_valid) begin
      results[data_phase.id].done = 1'b1;
      results[data_phase.id].aborted = 1'b1;
    end
    if (address_valid) begin
      results[address_phase.id].done = 1'b1;
      results[address_phase.id].aborted = 1'b1;
    end
    foreach (queue[i]) begin
      results[queue[i].id].done = 1'b1;
      results[queue[i].id].aborted = 1'b1;
    end
    queue.delete();
    data_valid = 1'b0;
    address_valid = 1'b0;
    data_waits = 0;
    error_first = 1'b0;
    drive_bus();
  endfunction

  function automatic void complete();
    if (ahb_hresp === 1'b1 && !error_first) begin
      fail($sformatf("ERROR response to 0x%03h without its first cycle", data_phase.address));
    end else if (ahb_hresp === 1'b0 && error_first) begin
      fail($sformatf("ERROR response to 0x%03h ended with OKAY", data_phase.address));
    end
    if (!data_phase.trans[1] && (data_waits != 0 || ahb_hresp !== 1'b0)) begin
      fail("IDLE or BUSY transfer without a zero-wait OKAY");
    end
    results[data_phase.id].done = 1'b1;
    results[data_phase.id].error = ahb_hresp === 1'b1;
    results[data_phase.id].rdata = ahb_hrdata;
    results[data_phase.id].end_edge = hclk_edges;
    results[data_phase.id].end_ns = $realtime;
  endfunction

  always @(posedge hclk) begin
    hclk_edges++;
    hclk_edge_ns = $realtime;

    if (bus_checked && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (hresetn !== 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
      fail("the master shows a transfer while hresetn is low");
    end

    if (hclk_edges == fall_edge + 1 || hclk_edges == fall_edge + 2) begin
      late_data[hclk_edges - fall_edge] = ahb_hwdata[10:0];
    end

    // slave in reset, up to the edge that samples the first transfer after it
    if (reset_watch && hclk_edges >= fall_edge + 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("hreadyout %b hresp %b at edge %0d after hresetn fell", ahb_hreadyout, ahb_hresp,
                     hclk_edges - fall_edge));
    end

    if (hresetn === 1'b1 && bus_checked) begin
      if (ahb_hreadyout === 1'b1) begin
        if (data_valid) begin
          complete();
        end
        data_valid = address_valid;
        data_phase = address_phase;
        if (address_valid) begin
          results[address_phase.id].sample_edge = hclk_edges;
          results[address_phase.id].sample_ns = $realtime;
          if (hclk_edges > rise_edge) begin
            reset_watch = 1'b0;
          end
        end
        address_valid = 1'b0;
        data_waits = 0;
        error_first = 1'b0;
        if (queue.size() > 0) begin
          address_phase = queue.pop_front();
          address_valid = 1'b1;
        end
      end else if (ahb_hreadyout === 1'b0) begin
        if (!data_valid) begin
          if (hclk_edges > fall_edge + 3) begin
            fail("hreadyout low with no transfer in its data phase");
          end
        end else begin
          data_waits++;
          if (ahb_hresp === 1'b1) begin
            if (error_first) begin
              fail("ERROR response longer than two cycles");
            end
            error_first = 1'b1;
          end else if (error_first) begin
            fail("ERROR response cut after its first cycle");
          end
          if (data_waits > WAIT_LIMIT) begin
            stop_run($sformatf("time-out: access to 0x%03h holds hreadyout low for %0d cycles",
                               data_phase.address, WAIT_LIMIT));
          end
        end
      end
    end

    #(0.4);
    drive_bus();
  end

  // pins move at least 20 ps clear of every clock edge, so that the edge
  // counts are exact
  task automatic clear_of_edges();
    for (int i = 0; i < 4; i++) begin
      if ($realtime - hclk_edge_ns < 0.02 || hclk_edge_ns + AHB_PERIOD - $realtime < 0.02 ||
          $realtime - core_edge_ns < 0.02 || core_edge_ns + core_period - $realtime < 0.02) begin
        #(0.04);
      end
    end
  endtask

  task automatic ahb_reset_pin(bit level);
    clear_of_edges();
    if (!level) begin
      hresetn = 1'b0;
      fall_edge = hclk_edges;
      rise_edge = NEVER;
      fall_ns = $realtime;
      reset_watch = 1'b1;
      if (watch_request && bridge_request === 1'b1) begin
        request_raised = 1'b1;
      end
      abandon();
    end else begin
      hresetn = 1'b1;
      rise_edge = hclk_edges;
    end
  endtask

  task automatic core_reset_pin(bit level);
    clear_of_edges();
    if (!level) begin
      rst_core_n = 1'b0;
      core_fall_edge = core_edges;
      core_rise_edge = NEVER;
      core_reset_start_ns = -1.0;
      core_reset_end_ns = -1.0;
    end else begin
      rst_core_n = 1'b1;
      core_rise_edge = core_edges;
    end
  endtask

  // The minimum covers the handshake on both clocks. The plusarg keeps the
  // older minimum of 8 hclk cycles, which a slow clk_core does not meet.
  function automatic real ahb_reset_length();
    if (hclk_only || RESET_CYCLES * core_period < RESET_CYCLES * AHB_PERIOD) begin
      return RESET_CYCLES * AHB_PERIOD;
    end
    return RESET_CYCLES * core_period;
  endfunction

  task automatic wait_hclk_edge(int edge_number);
    while (hclk_edges < edge_number) begin
      @(posedge hclk);
      #(0.1);
    end
  endtask

  task automatic wait_done(int ids[$]);
    int cycles;
    foreach (ids[i]) begin
      cycles = 0;
      while (!results[ids[i]].done) begin
        @(posedge hclk);
        cycles++;
        if (cycles > 20 * WAIT_LIMIT) begin
          stop_run("time-out: accesses did not complete");
        end
      end
    end
  endtask

  task automatic wait_one(int id);
    int ids[$];
    ids.push_back(id);
    wait_done(ids);
  endtask

  task automatic transfer(request_t request, output result_t result);
    int id;
    id = issue(request);
    wait_one(id);
    result = results[id];
    results.delete(id);
  endtask

  // bus and handshake at rest, then clk_core moved to a new phase
  task automatic settle();
    int cycles;
    cycles = 0;
    while (queue.size() > 0 || address_valid || data_valid || bridge_request !== 1'b0 ||
           bridge_acknowledge !== 1'b0) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 20 * WAIT_LIMIT) begin
        stop_run("time-out: the handshake does not come to rest");
      end
    end
    core_stretch = random_below(int'(core_period * 1000.0)) / 1000.0;
    repeat (3) @(posedge clk_core);

    // a random wait, so that a trial starts at any point of the clk_core cycle
    #(random_below(int'(core_period * 1000.0)) / 1000.0);
    repeat (2) @(posedge hclk);
    #(0.1);
  endtask

  // register model
  logic [10:0] capacity_model;
  logic [5:0] error_model;
  bit busy_model;
  bit done_model;
  bit bist_busy_model;
  bit bist_done_model;
  real bist_end_ns;
  int bist_starts;

  function automatic bit word_access(request_t request);
    return request.trans[1] && request.size == 3'd2 && request.address[1:0] == 2'd0;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    logic [9:0] index;
    index = address[11:2];
    return (index[9:4] == 6'd0 && index[3:0] <= 4'hB) || (index >= 10'h010 && index <= 10'h012) || index[9:6] == 4'd1;
  endfunction

  function automatic logic [31:0] expected_read(logic [11:0] address);
    logic [9:0] index;
    index = address[11:2];
    if (index[9:6] == 4'd1) begin
      return count_value(index[5:0]);
    end
    if (index == 10'h011) begin
      return {30'd0, bist_done_model, bist_busy_model};
    end
    if (index[9:4] != 6'd0) begin
      return 32'd0;
    end
    case (index[3:0])
      4'h0: return ID_VALUE;
      4'h2: return {29'd0, done_model, 1'b0, busy_model};
      4'h3: return JOB_VALUE;
      4'h4: return pass_count;
      4'h5: return {21'd0, capacity_model};
      4'h6: return {26'd0, error_model};
      4'hB: return {30'd0, LAST_PASS_VALUE};
      default: return 32'd0;
    endcase
  endfunction

  // the outcome of one access to an engine out of reset, in bus order
  function automatic void check_model(request_t request, result_t result, string name);
    logic [11:0] offset;
    if (!result.done || result.aborted) begin
      fail($sformatf("%s to 0x%03h was not completed", name, request.address));
      return;
    end
    if (!request.trans[1]) begin
      return;
    end
    if (!word_access(request) || !mapped(request.address)) begin
      if (!result.error) begin
        fail($sformatf("%s to 0x%03h size %0d ended with OKAY, expected ERROR", name, request.address,
                       request.size));
      end
      return;
    end
    if (result.error) begin
      fail($sformatf("%s to 0x%03h ended with ERROR", name, request.address));
      return;
    end
    offset = request.address;

    // The model has no edge of its own for the end of a memory test, so an access
    // near it cannot be judged: traffic waits for the end before going on.
    if (bist_busy_model && result.end_ns > bist_end_ns - 4.0 * core_period) begin
      stop_run($sformatf("%s to 0x%03h ended within reach of the end of a memory test", name, offset));
    end
    if (!request.write) begin
      if (result.rdata !== expected_read(offset)) begin
        fail($sformatf("%s of 0x%03h returned 0x%08h, expected 0x%08h", name, offset, result.rdata,
                       expected_read(offset)));
      end
    end else if (offset == REG_CAPACITY) begin
      capacity_model = request.wdata[10:0];
    end else if (offset == REG_ERROR) begin
      error_model = error_model & ~request.wdata[5:0];
    end else if (offset == REG_CTRL && request.wdata[0]) begin
      if (busy_model || bist_busy_model) begin
        error_model[ERROR_START] = 1'b1;
      end else begin
        done_model = 1'b0;
        busy_model = 1'b1;
      end
    end else if (offset == REG_BIST_CTRL && request.wdata[0]) begin
      if (busy_model || bist_busy_model) begin
        error_model[ERROR_BIST] = 1'b1;
      end else begin
        bist_busy_model = 1'b1;
        bist_done_model = 1'b0;
        bist_end_ns = result.sample_ns + BIST_EDGES * core_period;
        bist_starts++;
      end
    end
  endfunction

  function automatic logic [10:0] fresh_capacity(logic [10:0] old);
    logic [10:0] value;
    value = 11'(random_below(2048));
    if (value == old || value == 11'(CAPACITY_DEFAULT)) begin
      value = value ^ 11'h2A5;
    end
    return value;
  endfunction

  // the list ends as busy falls, and STATUS shows DONE from then on
  task automatic release_busy();
    request_t request;
    result_t result;
    if (busy === 1'b1) begin
      done_model = 1'b1;
    end
    busy_release = 1'b1;
    repeat (2) @(posedge clk_core);
    busy_release = 1'b0;
    busy_model = 1'b0;
    request = word(REG_STATUS, 1'b0, random32());
    transfer(request, result);
    check_model(request, result, "STATUS read at the end of a job list");
  endtask

  task automatic clear_errors();
    result_t result;
    transfer(word(REG_ERROR, 1'b1, 32'h3F), result);
    error_model = 6'd0;
  endtask

  // a memory test started by the traffic, read as it ends
  task automatic finish_bist();
    request_t request;
    result_t result;
    while ($realtime < bist_end_ns + 20.0 * core_period) begin
      @(posedge clk_core);
    end
    bist_busy_model = 1'b0;
    bist_done_model = 1'b1;
    request = word(REG_BIST_STATUS, 1'b0, random32());
    transfer(request, result);
    check_model(request, result, "BIST_STATUS read after a memory test");
  endtask

  function automatic request_t random_request();
    request_t request;
    int choice;
    choice = random_below(100);
    request = word(12'(4 * random_below(12)), 1'b0, random32());
    if (random_below(4) == 0) begin
      request.trans = HTRANS_SEQ;
    end
    if (choice < 15) begin
      request.address = (random_below(2) == 0 ? REG_COUNT_A : REG_COUNT_B) + 12'(4 * random_below(32));
    end else if (choice < 35) begin
      request.address = REG_CAPACITY;
      request.write = 1'b1;
    end else if (choice < 40) begin
      request.address = REG_ERROR;
      request.write = 1'b1;
    end else if (choice < 43) begin
      request.address = REG_CTRL;
      request.write = 1'b1;
    end else if (choice < 48) begin
      request.write = 1'b1;
      request.address = random_below(2) == 0 ? REG_ID : REG_COUNT_B + 12'(4 * random_below(32));
    end else if (choice < 56) begin
      request.write = random_below(2) == 1;
      if (random_below(2) == 0) begin
        request.address = 12'h030 + 12'(4 * random_below(52));
      end else begin
        request.address = 12'h200 + 12'(4 * random_below(896));
      end
    end else if (choice < 63) begin
      request.write = random_below(2) == 1;
      if (random_below(2) == 0) begin
        request.size = 3'(random_below(2));
      end else begin
        request.address = request.address | 12'(1 + random_below(3));
      end
    end else if (choice < 68) begin
      request.trans = random_below(2) == 0 ? HTRANS_IDLE : HTRANS_BUSY;
    end else if (choice < 73) begin
      request.address = REG_BIST_CTRL + 12'(4 * random_below(3));
      request.write = random_below(2) == 1;
    end
    return request;
  endfunction

  // back-to-back accesses, each checked in bus order
  task automatic traffic(int length, string name);
    request_t requests[$];
    int ids[$];
    requests.delete();
    for (int i = 0; i < length; i++) begin
      requests.push_back(random_request());
      ids.push_back(issue(requests[i]));
    end
    wait_done(ids);
    foreach (ids[i]) begin
      check_model(requests[i], results[ids[i]], name);
      results.delete(ids[i]);
    end
    if (busy_model) begin
      settle();
      release_busy();
    end
    if (bist_busy_model) begin
      finish_bist();
    end
    if (error_model != 6'd0) begin
      clear_errors();
    end
  endtask

  // hclk cycles from the edge before an access is driven to the edge that ends it
  task automatic access_cycles(request_t request, output int cycles);
    int id;
    int base;
    settle();
    base = hclk_edges;
    #(0.4);
    id = present(request);
    wait_one(id);
    cycles = results[id].end_edge - base;
    check_model(request, results[id], "timed access");
    results.delete(id);
    if (busy_model) begin
      settle();
      release_busy();
    end
    if (bist_busy_model) begin
      finish_bist();
    end
  endtask

  // rst_core_n at its minimum, with the bus at rest
  task automatic core_reset_alone();
    settle();
    core_reset_pin(1'b0);
    #(RESET_CYCLES * core_period);
    core_reset_pin(1'b1);
    while (core_edges < core_rise_edge + 5) begin
      @(posedge clk_core);
    end
    capacity_model = 11'(CAPACITY_DEFAULT);
    busy_model = 1'b0;
    done_model = 1'b0;
    bist_busy_model = 1'b0;
    bist_done_model = 1'b0;
    error_model = 6'd0;
  endtask

  // the job list that a trial meets: ended, running, or none since a core reset
  task automatic prepare_list(int list);
    result_t result;
    request_t request;
    if (list == LIST_NONE) begin
      core_reset_alone();
      return;
    end
    if (!busy_model) begin
      request = word(REG_CTRL, 1'b1, 32'h1);
      transfer(request, result);
      check_model(request, result, "START");
    end
    if (list == LIST_ENDED) begin
      settle();
      release_busy();
    end
  endtask

  // statistics of the AHB reset sweep
  int cut_writes;
  int cut_passed;
  int cut_performed;
  int cut_late;
  int raised_not_passed;
  int raised_not_passed_performed;
  int held_exits[7];

  // An access is met by hresetn at its minimum length offset ns after its
  // address is driven, and further accesses follow at once, the first with
  // its address phase at edge exit_edge after hresetn rises.
  task automatic ahb_reset_trial(int kind, real offset, int exit_edge, int list);
    request_t request;
    request_t follow[$];
    int under_id;
    int ids[$];
    result_t under;
    result_t after[$];
    logic [10:0] old_capacity;
    logic [10:0] value;
    logic [10:0] rewrite;
    logic [10:0] seen;
    bit completed;
    bit performed;
    bit late;
    string name;

    prepare_list(list);
    settle();
    tag = tag + 16'd1;
    old_capacity = capacity_model;
    value = fresh_capacity(old_capacity);
    rewrite = fresh_capacity(value);
    case (kind)
      KIND_READ: begin
        request = word(REG_CAPACITY, 1'b0, random32());
        name = "read";
      end
      KIND_WRITE: begin
        request = word(REG_CAPACITY, 1'b1, {21'(random32()), value});
        name = "write";
      end
      default: begin
        request = word(REG_CTRL, 1'b1, {31'(random32()), 1'b1});
        name = "START";
      end
    endcase

    request_taken = 1'b0;
    request_passed = 1'b0;
    request_raised = 1'b0;
    start_count = 0;
    watch_request = 1'b1;
    #(0.4);
    under_id = present(request);
    #(offset);
    ahb_reset_pin(1'b0);
    #(ahb_reset_length());
    ahb_reset_pin(1'b1);
    watch_request = 1'b0;

    // further accesses, the first sampled while the slave leaves reset
    follow.delete();
    if (tag[0]) begin
      follow.push_back(word(REG_PASS_COUNT, 1'b0, random32()));
    end else begin
      follow.push_back(word(REG_COUNT_B + 12'(4 * tag[4:0]), 1'b0, random32()));
    end
    follow.push_back(word(REG_CAPACITY, 1'b0, random32()));
    follow.push_back(word(REG_CAPACITY, 1'b1, {21'(random32()), rewrite}));
    follow.push_back(word(REG_CAPACITY, 1'b0, random32()));
    follow.push_back(word(REG_ERROR, 1'b0, random32()));
    follow.push_back(word(REG_STATUS, 1'b0, random32()));
    wait_hclk_edge(rise_edge + exit_edge - 1);
    #(0.3);
    ids.delete();
    ids.push_back(present(follow[0]));
    for (int i = 1; i < follow.size(); i++) begin
      ids.push_back(issue(follow[i]));
    end
    wait_done(ids);
    under = results[under_id];
    results.delete(under_id);
    after.delete();
    foreach (ids[i]) begin
      after.push_back(results[ids[i]]);
      results.delete(ids[i]);
    end
    if (after[0].sample_edge - rise_edge >= 1 && after[0].sample_edge - rise_edge <= 6) begin
      held_exits[after[0].sample_edge - rise_edge]++;
    end

    // every access after the reset has its own response
    foreach (after[i]) begin
      if (after[i].aborted || after[i].error) begin
        fail($sformatf("access %0d after an AHB reset (%s cut at %0.2f ns) to 0x%03h %s", i + 1, name, offset,
                       follow[i].address, after[i].aborted ? "was cut" : "ended with ERROR"));
      end
    end
    if (!after[0].error && after[0].rdata !== expected_read(follow[0].address)) begin
      fail($sformatf("read of 0x%03h at edge %0d after an AHB reset (%s cut at %0.2f ns) gave 0x%08h, expected 0x%08h",
                     follow[0].address, after[0].sample_edge - rise_edge, name, offset, after[0].rdata,
                     expected_read(follow[0].address)));
    end

    // the access under test: its own response, or cut and performed at most once
    completed = under.done && !under.aborted;
    if (completed && under.error) begin
      fail($sformatf("%s that ended before the AHB reset has ERROR", name));
    end
    if (completed && kind == KIND_READ && under.rdata !== {21'd0, old_capacity}) begin
      fail($sformatf("read that ended before the AHB reset returned 0x%08h, expected 0x%08h", under.rdata,
                     {21'd0, old_capacity}));
    end
    seen = after[1].rdata[10:0];
    if (after[1].rdata[31:11] !== 21'd0) begin
      fail($sformatf("CAPACITY reads 0x%08h after an AHB reset", after[1].rdata));
    end else if (kind == KIND_WRITE) begin
      performed = seen !== old_capacity;
      late = !request_raised && (seen === late_data[1] || seen === late_data[2]);
      if (seen !== value && seen !== old_capacity && !late) begin
        fail($sformatf("write of 0x%03h cut at %0.2f ns leaves CAPACITY at 0x%03h, expected it or 0x%03h%s", value,
                       offset, seen, old_capacity, request_raised ? "" :
                       $sformatf(" or 0x%03h or 0x%03h from the bus", late_data[1], late_data[2])));
      end else if ((completed || request_passed) && seen !== value) begin
        fail($sformatf("write of 0x%03h %s before the AHB reset leaves CAPACITY at 0x%03h", value,
                       completed ? "that ended" : "passed to the engine", seen));
      end else if (!request_taken && performed) begin
        fail($sformatf("write of 0x%03h performed though its request never reached the engine", value));
      end
    end else if (seen !== old_capacity) begin
      fail($sformatf("CAPACITY reads 0x%03h after a %s met an AHB reset, expected 0x%03h", seen, name,
                     old_capacity));
    end
    if (kind == KIND_START) begin
      performed = start_count > 0;
      if (start_count > 1) begin
        fail($sformatf("START cut at %0.2f ns performed %0d times", offset, start_count));
      end else if ((completed || request_passed) && start_count != 1) begin
        fail($sformatf("START %s before the AHB reset was not performed",
                       completed ? "ended" : "passed to the engine"));
      end else if (!request_taken && start_count != 0) begin
        fail("START performed though its request never reached the engine");
      end
    end
    if (after[3].rdata !== {21'd0, rewrite}) begin
      fail($sformatf("CAPACITY reads 0x%08h after writing 0x%03h behind an AHB reset", after[3].rdata, rewrite));
    end
    if (after[4].rdata !== 32'd0) begin
      fail($sformatf("ERROR reads 0x%08h after a %s met an AHB reset", after[4].rdata, name));
    end
    if (start_count > 0) begin
      busy_model = 1'b1;
      done_model = 1'b0;
    end
    if (after[5].rdata !== expected_read(REG_STATUS)) begin
      fail($sformatf("STATUS reads 0x%08h after a %s met an AHB reset, %0d START pulses, expected 0x%08h", after[5].rdata,
                     name, start_count, expected_read(REG_STATUS)));
    end

    if (kind != KIND_READ && !completed) begin
      cut_writes++;
      cut_passed += request_passed;
      cut_performed += performed;
      cut_late += kind == KIND_WRITE && late && seen !== value;
      if (request_raised && !request_passed) begin
        raised_not_passed++;
        raised_not_passed_performed += performed;
        if (!performed) begin
          note($sformatf("%s raised before hresetn fell at %0.3f ns was dropped before a clk_core edge took it", name,
                         fall_ns));
        end
      end
    end
    capacity_model = rewrite;
    if (start_count > 0) begin
      settle();
      release_busy();
    end
  endtask

  task automatic ahb_reset_sweep();
    int cycles[3];
    int trials;
    access_cycles(word(REG_CAPACITY, 1'b0, '0), cycles[KIND_READ]);
    access_cycles(word(REG_CAPACITY, 1'b1, 32'h123), cycles[KIND_WRITE]);
    cycles[KIND_START] = cycles[KIND_WRITE];
    note($sformatf("a CAPACITY read takes %0d hclk cycles and a write %0d; hresetn is held %0.3f ns",
                   cycles[KIND_READ], cycles[KIND_WRITE], ahb_reset_length()));
    cut_writes = 0;
    cut_passed = 0;
    cut_performed = 0;
    cut_late = 0;
    raised_not_passed = 0;
    raised_not_passed_performed = 0;
    held_exits = '{default: 0};
    trials = 0;
    for (int kind = KIND_READ; kind <= KIND_START; kind++) begin
      for (int cycle = 0; cycle <= cycles[kind] + 1; cycle++) begin
        // a START trial never meets a running list, which would ignore it
        for (int half = 0; half < 2; half++) begin
          ahb_reset_trial(kind, cycle * AHB_PERIOD + half * 0.95 + 0.05 + random_below(900) / 1000.0,
                          1 + trials % 6, kind == KIND_START && trials % 3 == LIST_RUNNING ? LIST_ENDED : trials % 3);
          trials++;
        end
      end
    end
    note($sformatf("AHB reset: %0d trials, %0d writes cut, %0d passed to the engine before hresetn fell, %0d performed",
                   trials, cut_writes, cut_passed, cut_performed));
    note($sformatf("AHB reset: %0d cut writes performed with bus data of the two edges after hresetn fell", cut_late));
    note($sformatf("AHB reset: %0d writes raised before hresetn fell and not yet taken by the engine, %0d performed",
                   raised_not_passed, raised_not_passed_performed));
    note($sformatf("AHB reset: first access after the rise sampled at edges 1 to 6: %0d %0d %0d %0d %0d %0d",
                   held_exits[1], held_exits[2], held_exits[3], held_exits[4], held_exits[5], held_exits[6]));
    if (cut_writes == 0 || cut_passed == 0) begin
      fail("no write was cut by the AHB reset after it reached the engine");
    end
  endtask

  // rst_core_n at its minimum from offset ns after an access is driven, with
  // a second access behind it and more at once after the pin rises
  int core_errors;
  int core_inside;

  task automatic core_reset_trial(bit write, real offset, int list);
    request_t requests[$];
    result_t outcome[$];
    int ids[$];
    logic [10:0] old_capacity;
    logic [10:0] value;
    logic [10:0] rewrite;
    logic [31:0] final_value;
    bit written;
    bit pre;
    bit post;
    result_t result;
    string name;

    prepare_list(list);
    settle();
    tag = tag + 16'd1;
    old_capacity = capacity_model;
    value = fresh_capacity(old_capacity);
    rewrite = fresh_capacity(value);
    name = write ? "write" : "read";
    requests.delete();
    requests.push_back(word(REG_CAPACITY, write, {21'(random32()), value}));
    requests.push_back(word(REG_ID, 1'b0, random32()));
    #(0.4);
    ids.delete();
    ids.push_back(present(requests[0]));
    ids.push_back(issue(requests[1]));
    #(offset);
    core_reset_pin(1'b0);
    #(RESET_CYCLES * core_period);
    core_reset_pin(1'b1);
    requests.push_back(word(REG_CAPACITY, 1'b0, random32()));
    requests.push_back(word(REG_CAPACITY, 1'b1, {21'(random32()), rewrite}));
    requests.push_back(word(REG_CAPACITY, 1'b0, random32()));
    requests.push_back(word(REG_ERROR, 1'b0, random32()));
    requests.push_back(word(REG_STATUS, 1'b0, random32()));
    for (int i = 2; i < requests.size(); i++) begin
      ids.push_back(issue(requests[i]));
    end
    wait_done(ids);
    while (core_edges < core_rise_edge + 5) begin
      @(posedge clk_core);
    end
    outcome.delete();
    foreach (ids[i]) begin
      outcome.push_back(results[ids[i]]);
      results.delete(ids[i]);
    end

    // ERROR exactly where the engine may have been in reset when reached
    foreach (outcome[i]) begin
      pre = outcome[i].end_ns < core_reset_start_ns;
      post = outcome[i].sample_ns > core_reset_end_ns;
      if (outcome[i].aborted || !outcome[i].done) begin
        fail($sformatf("access %0d of a core reset trial was not completed", i));
      end else if (outcome[i].error) begin
        core_errors++;
        if (pre || post) begin
          fail($sformatf("access %0d to 0x%03h ended with ERROR, though it %s", i, requests[i].address,
                         pre ? "ended before the engine was in reset" : "started after the engine left reset"));
        end
      end else if (outcome[i].sample_ns >= core_reset_start_ns && outcome[i].end_ns <= core_reset_end_ns) begin
        fail($sformatf("access %0d to 0x%03h, wholly inside the core reset, ended with OKAY", i,
                       requests[i].address));
      end
      if (outcome[i].sample_ns >= core_reset_start_ns && outcome[i].end_ns <= core_reset_end_ns) begin
        core_inside++;
      end
    end

    // read data, and writes that count only where they were answered with OKAY
    written = write && !outcome[0].error;
    if (!write && !outcome[0].error) begin
      if (outcome[0].rdata !== {21'd0, old_capacity} &&
          (outcome[0].end_ns < core_reset_start_ns || outcome[0].rdata !== 32'(CAPACITY_DEFAULT))) begin
        fail($sformatf("read of CAPACITY across a core reset returned 0x%08h, 0x%03h before it", outcome[0].rdata,
                       old_capacity));
      end
    end
    if (!outcome[1].error && outcome[1].rdata !== ID_VALUE) begin
      fail($sformatf("ID read across a core reset returned 0x%08h", outcome[1].rdata));
    end
    for (int i = 2; i <= 4; i += 2) begin
      if (outcome[i].error) begin
        continue;
      end
      if (i == 4 && !outcome[3].error) begin
        if (outcome[i].rdata !== {21'd0, rewrite}) begin
          fail($sformatf("CAPACITY reads 0x%08h after writing 0x%03h behind a core reset", outcome[i].rdata,
                         rewrite));
        end
      end else if (outcome[i].rdata !== 32'(CAPACITY_DEFAULT) &&
                   !(written && outcome[i].rdata === {21'd0, value})) begin
        fail($sformatf("CAPACITY reads 0x%08h after a core reset met a %s%s", outcome[i].rdata, name,
                       write && !written ? " that ended with ERROR" : ""));
      end
    end
    if (!outcome[5].error && outcome[5].rdata !== 32'd0) begin
      fail($sformatf("ERROR reads 0x%08h after a core reset", outcome[5].rdata));
    end
    if (!outcome[6].error && outcome[6].rdata !== 32'd0) begin
      fail($sformatf("STATUS reads 0x%08h after a core reset", outcome[6].rdata));
    end

    transfer(word(REG_CAPACITY, 1'b0, '0), result);
    final_value = result.rdata;
    if (result.error) begin
      fail("CAPACITY read well after a core reset ended with ERROR");
    end else if (!outcome[3].error) begin
      if (final_value !== {21'd0, rewrite}) begin
        fail($sformatf("CAPACITY reads 0x%08h, expected 0x%03h", final_value, rewrite));
      end
    end else if (final_value !== 32'(CAPACITY_DEFAULT) && !(written && final_value === {21'd0, value})) begin
      fail($sformatf("CAPACITY reads 0x%08h after a core reset", final_value));
    end
    capacity_model = final_value[10:0];
    busy_model = 1'b0;
    done_model = 1'b0;
    bist_busy_model = 1'b0;
    bist_done_model = 1'b0;
    error_model = 6'd0;
  endtask

  task automatic core_reset_sweep();
    int cycles;
    access_cycles(word(REG_CAPACITY, 1'b0, '0), cycles);
    core_errors = 0;
    core_inside = 0;
    for (int write = 0; write < 2; write++) begin
      for (int cycle = 0; cycle <= cycles + 1; cycle++) begin
        // the two halves of a cycle meet an ended list and a running one
        for (int half = 0; half < 2; half++) begin
          core_reset_trial(write[0], cycle * AHB_PERIOD + half * 0.95 + 0.05 + random_below(900) / 1000.0, half);
        end
      end
    end
    note($sformatf("core reset: %0d accesses ended with ERROR, %0d lay wholly inside the reset", core_errors,
                   core_inside));
    if (core_errors == 0) begin
      fail("no access reached the engine in reset");
    end
  endtask

  // watchdog
  initial begin
    wait (settings_ready);
    #(20_000_000.0);
    stop_run("time-out: watchdog");
  end

  // run
  initial begin
    result_t result;
    settings_ready = 1'b0;
    errors = 0;
    seed = 1;
    core_period = 0.833;
    hclk_only = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_period_ns=%f", core_period));
    hclk_only = $test$plusargs("hreset_hclk_only");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_stretch = 0.0;
    core_edge_ns = 0.0;
    hclk_edge_ns = 0.0;
    tag = 16'h0100;
    busy_release = 1'b0;
    busy = 1'b0;
    next_id = 1;
    address_valid = 1'b0;
    data_valid = 1'b0;
    data_waits = 0;
    error_first = 1'b0;
    bus_checked = 1'b0;
    watch_request = 1'b0;
    reset_watch = 1'b0;
    fall_edge = -10;
    rise_edge = NEVER;
    core_fall_edge = NEVER;
    core_rise_edge = NEVER;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    capacity_model = 11'(CAPACITY_DEFAULT);
    error_model = 6'd0;
    busy_model = 1'b0;
    done_model = 1'b0;
    bist_busy_model = 1'b0;
    bist_done_model = 1'b0;
    bist_starts = 0;
    settings_ready = 1'b1;
    note($sformatf("seed %0d, clk_core %0.3f ns, hclk %0.3f ns, hresetn held %0.3f ns%s", seed, core_period,
                   AHB_PERIOD, ahb_reset_length(), hclk_only ? " (8 hclk cycles only)" : ""));

    // both resets from power-up
    #(RESET_CYCLES * (core_period > AHB_PERIOD ? core_period : AHB_PERIOD) + 1.0);
    core_reset_pin(1'b1);
    ahb_reset_pin(1'b1);
    while (hclk_edges < rise_edge + 5 || core_edges < core_rise_edge + 5) begin
      @(posedge hclk);
    end
    #(0.1);
    reset_watch = 1'b0;
    bus_checked = 1'b1;

    // normal operation
    transfer(word(REG_ID, 1'b0, '0), result);
    if (result.error || result.rdata !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h%s", result.rdata, result.error ? " with ERROR" : ""));
    end
    transfer(word(REG_CAPACITY, 1'b0, '0), result);
    if (result.error || result.rdata !== 32'(CAPACITY_DEFAULT)) begin
      fail($sformatf("CAPACITY reads 0x%08h after reset", result.rdata));
    end
    traffic(STREAM_LENGTH, "access");
    note($sformatf("%0d back-to-back accesses checked, %0d memory tests started", STREAM_LENGTH, bist_starts));

    // resets across accesses
    ahb_reset_sweep();
    core_reset_sweep();
    traffic(STREAM_LENGTH, "access after the resets");
    note($sformatf("%0d memory tests started in all", bist_starts));

    if (errors == 0) begin
      $display("BRIDGE PASS");
      $finish;
    end else begin
      $fatal(1, "BRIDGE FAIL: %0d errors at clk_core %0.3f ns", errors, core_period);
    end
  end

endmodule
