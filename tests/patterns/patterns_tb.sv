`timescale 1ns/1ps

module patterns_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int REPORT_LIMIT = 20;
  localparam int SETTLE_EDGES = 8;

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

  typedef logic bit_table [CHAINS][LENGTH];

  // The load in hand, pin data as in the STIL, one string a chain. The chain
  // test loads more than once, so each load is a step of its pattern. Where
  // a step's unload expects the next load's data past a chain's flops, or a
  // planted fault unloads the step serially, the record also holds that load.
  int number;
  int step;
  int steps;
  string capture;
  bit through;
  bit carries;
  string load_text [CHAINS];
  string unload_text [CHAINS];
  string next_text [CHAINS];
  logic load_bits [CHAINS][LENGTH];

  // scan_out at each unload shift, strobed or read from the cells
  bit_table seen_bits;

  int errors;
  longint bits_compared;
  int serial_runs;
  int direct_runs;
  int serial_patterns;
  int direct_patterns;
  int shift_edges;
  bit_table serial_seen [int];
  int mapping_patterns;
  int mapping_errors;
  longint mapping_bits;
  int observed_file;

  function automatic logic level(byte character);
    case (character)
      "0", "L": return 1'b0;
      "1", "H": return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  function automatic byte show(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  // One tester cycle: inputs at 0 ns, strobe at 4 ns, clock high from 5 ns
  // to the fall that the STIL gives, at 8 ns or with the end of the period.
  real clock_fall = 8.0;

  task automatic cycle(bit pulse_core, bit pulse_hclk, bit strobe, int shift);
    #4;
    if (strobe) begin
      for (int chain = 0; chain < CHAINS; chain++) seen_bits[chain][shift] = scan_out[chain];
    end
    #1;
    clk_core = pulse_core;
    hclk = pulse_hclk;
    #(clock_fall - 5.0);
    clk_core = 1'b0;
    hclk = 1'b0;
    #(PERIOD - clock_fall);
    if (pulse_core && pulse_hclk) shift_edges++;
  endtask

  // load_unload: the pattern in hand goes in (zeros for the final unload)
  // while scan_out is strobed before every shift edge. A planted chain test
  // fault stops after its named shift.
  task automatic load_unload(bit zeros, int shifts = LENGTH);
    foreach (seen_bits[chain, shift]) seen_bits[chain][shift] = 1'bx;
    scan_en = 1'b1;
    cycle(1'b0, 1'b0, 1'b0, 0);
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = zeros ? 1'b0 : level(load_text[chain][shift]);
      end
      cycle(1'b1, 1'b1, 1'b1, shift);
    end
  endtask

  task automatic capture_pulse();
    scan_en = 1'b0;
    scan_in = '0;
    cycle(1'b0, 1'b0, 1'b0, 0);
    cycle(capture == "clk_core", capture == "hclk", 1'b0, 0);
  endtask

  task automatic settle();
    scan_en = 1'b1;
    scan_in = '0;
    for (int edge_count = 0; edge_count < SETTLE_EDGES; edge_count++) cycle(1'b1, 1'b1, 1'b0, 0);
  endtask

  task automatic deposit();
    foreach (load_bits[chain, shift]) load_bits[chain][shift] = level(load_text[chain][shift]);
    `include "deposit.svh"
  endtask

  task automatic observe();
    foreach (seen_bits[chain, shift]) seen_bits[chain][shift] = 1'bx;
    `include "observe.svh"
  endtask

  // every flop and latch set to one value, the register files unknown
  logic fill;

  task automatic clear_state(logic value = 1'bx);
    fill = value;
    `include "unknown.svh"
  endtask

  // every flop, latch and register file word of the netlist, before any input is driven
  task automatic check_start();
    int known;
    known = 0;
    `include "start.svh"
    if (known != 0) $fatal(1, "%0d state elements are known at the start", known);
  endtask

  `include "faults.svh"

  // In scan mode the logic reads the test words, and the macros must be
  // neither written nor give a known read word, so that their contents stay
  // the unknown source that the generator assumes.
  int macro_writes;
  int macro_reads;
  `include "macros.svh"

  // Direct load: the state that a serial load leaves, written into the scan
  // cells with the clocks low, then the capture, and the captured cells read
  // back as the unload would show them.
  task automatic direct();
    scan_en = 1'b1;
    deposit();
    cycle(1'b0, 1'b0, 1'b0, 0);
    if (capture != "none") capture_pulse();
    scan_en = 1'b1;
    #4;
    observe();
    if (through) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int shift = FLOPS[chain]; shift < LENGTH; shift++) begin
          seen_bits[chain][shift] = level(next_text[chain][shift - FLOPS[chain]]) ^ THROUGH[chain];
        end
      end
    end
    #(PERIOD - 4.0);
  endtask

  function automatic int key(int pattern, int load_step);
    return pattern * 16 + load_step;
  endfunction

  function automatic string name(int pattern, int load_step, int load_steps);
    return load_step + 1 < load_steps ? $sformatf("pattern %0d load %0d", pattern, load_step + 1)
                                      : $sformatf("pattern %0d", pattern);
  endfunction

  function automatic void compare(string pattern, string how, const ref string expected [CHAINS]);
    logic want;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < LENGTH; shift++) begin
        if (expected[chain][shift] == "X") continue;
        want = level(expected[chain][shift]);
        bits_compared++;
        if (seen_bits[chain][shift] !== want) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("MISMATCH %s chain %0d shift %0d (%s): expected %b, got %b", pattern, chain, shift, how, want,
                     seen_bits[chain][shift]);
          end
        end
      end
    end
  endfunction

  task automatic write_observed(string pattern, string how);
    string line;
    if (observed_file == 0) return;
    $fdisplay(observed_file, "%s %s", pattern, how);
    for (int chain = 0; chain < CHAINS; chain++) begin
      line = "";
      for (int shift = 0; shift < LENGTH; shift++) line = {line, string'(show(seen_bits[chain][shift]))};
      $fdisplay(observed_file, "%s", line);
    end
  endtask

  // a pattern run both ways must give the same bit at every cell of every chain
  task automatic compare_ways(int record);
    int differences;
    differences = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < FLOPS[chain]; shift++) begin
        mapping_bits++;
        if (serial_seen[record][chain][shift] !== seen_bits[chain][shift]) begin
          differences++;
          if (mapping_errors + differences <= REPORT_LIMIT) begin
            $display("SERIAL/DIRECT %s chain %0d shift %0d: serial %b, direct %b", name(number, step, steps), chain,
                     shift, serial_seen[record][chain][shift], seen_bits[chain][shift]);
          end
        end
      end
    end
    mapping_patterns++;
    mapping_errors += differences;
  endtask

  // A pattern file begins with the clocks' fall time and ends with a line
  // "end N" that gives its number of records.
  int records_read;

  task automatic read_timing(int file);
    string word;
    int fall;
    if ($fscanf(file, "%s %d", word, fall) != 2 || word != "clock_fall" || !(fall inside {8, 10})) begin
      $fatal(1, "pattern file does not begin with the clocks' fall time");
    end
    clock_fall = fall;
  endtask

  function automatic bit read_record(int file, output string mode);
    string word;
    int count;
    if ($fscanf(file, "%s", word) != 1) begin
      $fatal(1, "pattern file ends after %0d records without its end line", records_read);
    end
    if (word == "end") begin
      if ($fscanf(file, "%d", count) != 1 || count != records_read) begin
        $fatal(1, "pattern file: %0d records read, its end line gives another count", records_read);
      end
      return 1'b0;
    end
    if (word != "pattern"
        || $fscanf(file, "%d %d %d %s %s %d %d", number, step, steps, mode, capture, through, carries) != 7) begin
      $fatal(1, "pattern file: cannot read record %0d", records_read);
    end
    if (through && !carries) $fatal(1, "pattern %0d: the unload expects the next load, which the record lacks", number);
    records_read++;
    if (!(capture inside {"none", "clk_core", "hclk"})) $fatal(1, "pattern %0d: capture %s", number, capture);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%s", load_text[chain]) != 1 || load_text[chain].len() != LENGTH) begin
        $fatal(1, "pattern %0d: load of chain %0d is not %0d characters", number, chain, LENGTH);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%s", unload_text[chain]) != 1 || unload_text[chain].len() != LENGTH) begin
        $fatal(1, "pattern %0d: unload of chain %0d is not %0d characters", number, chain, LENGTH);
      end
    end
    for (int chain = 0; chain < CHAINS && carries; chain++) begin
      if ($fscanf(file, "%s", next_text[chain]) != 1 || next_text[chain].len() != LENGTH) begin
        $fatal(1, "pattern %0d: next load of chain %0d is not %0d characters", number, chain, LENGTH);
      end
    end
    return 1'b1;
  endfunction

  // Serial loads run in the order of the file, each unloaded while the next
  // one loads, and the last with a load of zeros. Direct loads follow.
  task automatic run_patterns(string path);
    int file;
    string mode;
    bit pending;
    string pending_name;
    int pending_record;
    bit pending_through;
    string pending_unload [CHAINS];
    string pending_next [CHAINS];
    bit settled;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    read_timing(file);
    records_read = 0;
    pending = 1'b0;
    settled = 1'b0;
    while (1) begin
      if (!read_record(file, mode)) mode = "end";
      if (pending && pending_through && (mode != "serial" || load_text != pending_next)) begin
        $fatal(1, "%s expects the next load's data, which the pattern file does not load next", pending_name);
      end
      if (mode != "serial" && pending) begin
        load_unload(1'b1);
        compare(pending_name, "serial", pending_unload);
        serial_seen[pending_record] = seen_bits;
        write_observed(pending_name, "serial");
        pending = 1'b0;
      end
      if (mode == "end") break;
      if (mode == "serial") begin
        load_unload(1'b0);
        if (pending) begin
          compare(pending_name, "serial", pending_unload);
          serial_seen[pending_record] = seen_bits;
          write_observed(pending_name, "serial");
        end
        if (capture != "none") capture_pulse();
        pending = 1'b1;
        pending_name = name(number, step, steps);
        pending_record = key(number, step);
        pending_through = through;
        pending_unload = unload_text;
        pending_next = next_text;
        serial_runs++;
        serial_patterns += step == 0;
      end else if (mode == "direct") begin
        if (!settled && shift_edges < SETTLE_EDGES) settle();
        settled = 1'b1;
        direct();
        compare(name(number, step, steps), "direct", unload_text);
        write_observed(name(number, step, steps), "direct");
        if (serial_seen.exists(key(number, step))) compare_ways(key(number, step));
        direct_runs++;
        direct_patterns += step == 0;
      end else begin
        $fatal(1, "pattern %0d: mode %s", number, mode);
      end
      if ((serial_runs + direct_runs) % 500 == 0) begin
        $display("%0d loads run, %0d errors", serial_runs + direct_runs, errors);
      end
    end
    $fclose(file);
  endtask

  // planted faults: every load of the file is kept, by pattern and step
  string kept_load [int][CHAINS];
  string kept_unload [int][CHAINS];
  string kept_next [int][CHAINS];
  string kept_capture [int];
  bit kept_through [int];
  bit kept_carries [int];
  int kept_steps [int];
  int kept_numbers [$];
  bit_table good_seen [int];

  // unloads of the chain test's loads before its last, by load, with and without the fault
  bit_table test_seen [int];
  bit_table good_test_seen [int];

  task automatic keep_patterns(string path);
    int file;
    string mode;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    read_timing(file);
    records_read = 0;
    while (read_record(file, mode)) begin
      kept_load[key(number, step)] = load_text;
      kept_unload[key(number, step)] = unload_text;
      kept_next[key(number, step)] = next_text;
      kept_capture[key(number, step)] = capture;
      kept_through[key(number, step)] = through;
      kept_carries[key(number, step)] = carries;
      kept_steps[number] = steps;
      if (step == 0) kept_numbers.push_back(number);
    end
    $fclose(file);
  endtask

  task automatic take(int pattern, int load_step);
    if (!kept_capture.exists(key(pattern, load_step))) begin
      $fatal(1, "pattern %0d load %0d is not in the pattern file", pattern, load_step + 1);
    end
    number = pattern;
    step = load_step;
    steps = kept_steps[pattern];
    load_text = kept_load[key(pattern, load_step)];
    unload_text = kept_unload[key(pattern, load_step)];
    next_text = kept_next[key(pattern, load_step)];
    capture = kept_capture[key(pattern, load_step)];
    through = kept_through[key(pattern, load_step)];
    carries = kept_carries[key(pattern, load_step)];
  endtask

  function automatic int last(int pattern);
    return key(pattern, kept_steps[pattern] - 1);
  endfunction

  // The chain test runs in series as the STIL has it: its loads, then the
  // load of pattern 1, which unloads its last one. A capture pattern is
  // loaded directly. A pattern-shift fault runs its pattern in series alone,
  // as the generator simulated it: the load, the capture and the unload
  // while the next load of the STIL goes in. Each starts from one state in
  // every flop and latch, unknown unless given, with the fault in place.
  task automatic apply(string kind, int pattern, int shifts = LENGTH, logic start = 1'bx);
    clear_state(start);
    if (kind == "shift") begin
      take(pattern, 0);
      if (capture == "none" || !carries) $fatal(1, "pattern %0d has no capture or no next load", pattern);
      load_unload(1'b0);
      capture_pulse();
      load_text = next_text;
      load_unload(1'b0, shifts);
    end else if (kind != "capture") begin
      for (int load_step = 0; load_step < kept_steps[0]; load_step++) begin
        take(0, load_step);
        load_unload(1'b0);
        if (load_step > 0) test_seen[load_step - 1] = seen_bits;
      end
      take(1, 0);
      load_unload(1'b0, shifts);
    end else begin
      settle();
      take(pattern, 0);
      direct();
    end
  endtask

  // good runs by pattern, those of a serial capture pattern apart
  function automatic int good_key(string kind, int pattern);
    return kind == "shift" ? -pattern : pattern;
  endfunction

  // A serial capture pattern's good run is also held to every expected bit
  // of its unload.
  task automatic good_run(string kind, int pattern);
    if (good_seen.exists(good_key(kind, pattern))) return;
    apply(kind == "shift" ? "shift" : pattern == 0 ? "chain" : "capture", pattern);
    good_seen[good_key(kind, pattern)] = seen_bits;
    if (pattern == 0) good_test_seen = test_seen;
    if (kind == "shift") compare($sformatf("pattern %0d", pattern), "serial alone", kept_unload[last(pattern)]);
  endtask

  function automatic bit differs(int pattern, int good, int chain, int shift);
    logic want;
    want = level(kept_unload[last(pattern)][chain][shift]);
    return want !== 1'bx && seen_bits[chain][shift] !== 1'bx && seen_bits[chain][shift] !== want
           && good_seen[good][chain][shift] === want;
  endfunction

  // the first known difference on one chain in the chain test's unloads, up
  // to a shift of its last one
  function automatic string held_difference(int chain, int shift);
    logic want;
    for (int load_step = 0; load_step + 1 < kept_steps[0]; load_step++) begin
      for (int bit_shift = 0; bit_shift < LENGTH; bit_shift++) begin
        want = level(kept_unload[key(0, load_step)][chain][bit_shift]);
        if (want !== 1'bx && test_seen[load_step][chain][bit_shift] !== 1'bx
            && test_seen[load_step][chain][bit_shift] !== want
            && good_test_seen[load_step][chain][bit_shift] === want) begin
          return $sformatf("unload of load %0d shift %0d", load_step + 1, bit_shift);
        end
      end
    end
    for (int bit_shift = 0; bit_shift <= shift; bit_shift++) begin
      if (differs(0, 0, chain, bit_shift)) return $sformatf("shift %0d", bit_shift);
    end
    return "";
  endfunction

  function automatic string first_difference(string kind, int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < FLOPS[chain]; shift++) begin
        if (differs(pattern, good_key(kind, pattern), chain, shift)) begin
          return $sformatf("; first difference at chain %0d shift %0d", chain, shift);
        end
      end
    end
    return kind == "capture" ? "; no difference in the pattern" : "; no difference up to the named shift";
  endfunction

  task automatic run_faults(string path, bit untestable_only);
    int file;
    string word;
    string kind;
    int fault;
    int pattern;
    int chain;
    int shift;
    int planted_count;
    int detected_count;
    int untestable_count;
    int untestable_detected;
    logic want;
    bit found;
    int held_count;
    string where;
    int count;
    string verdict;
    int kind_planted [string];
    int kind_detected [string];
    string counts;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while (1) begin
      if ($fscanf(file, "%s", word) != 1) $fatal(1, "fault file ends without its end line");
      if (word == "end") begin
        if ($fscanf(file, "%d", count) != 1 || count != planted_count + untestable_count) begin
          $fatal(1, "fault file: %0d faults read, its end line gives another count", planted_count + untestable_count);
        end
        break;
      end
      if (word != "fault" || $fscanf(file, "%d %s %d %d %d", fault, kind, pattern, chain, shift) != 5) begin
        $fatal(1, "fault file: cannot read the line after %0d faults", planted_count + untestable_count);
      end
      if (kind == "untestable") begin
        foreach (kept_numbers[index]) begin
          if (kept_numbers[index] != 0) good_run("capture", kept_numbers[index]);
        end
        plant(fault);
        found = 1'b0;
        clear_state();
        settle();
        foreach (kept_numbers[index]) begin
          if (found || kept_numbers[index] == 0) continue;
          take(kept_numbers[index], 0);
          direct();
          for (int bit_chain = 0; bit_chain < CHAINS && !found; bit_chain++) begin
            for (int bit_shift = 0; bit_shift < FLOPS[bit_chain] && !found; bit_shift++) begin
              if (differs(number, number, bit_chain, bit_shift)) begin
                found = 1'b1;
                $display("fault %0d untestable: detected by pattern %0d chain %0d shift %0d", fault, number,
                         bit_chain, bit_shift);
              end
            end
          end
        end
        if (!found) $display("fault %0d untestable: not detected", fault);
        unplant(fault);
        untestable_count++;
        untestable_detected += found;
        continue;
      end
      if (untestable_only) $fatal(1, "fault %0d is %s in a run of untestable faults", fault, kind);
      if (!(kind inside {"chain", "held", "capture", "shift"})) $fatal(1, "fault %0d: kind %s", fault, kind);
      good_run(kind, pattern);
      want = level(kept_unload[last(pattern)][chain][shift]);
      // The chain test names its bit in the unload of its first load, which
      // the generator strobes while the second load goes in.
      if (kind == "chain") begin
        want = level(kept_unload[key(0, 0)][chain][shift]);
        if (good_test_seen[0][chain][shift] !== want) begin
          $display("fault %0d: chain test first unload chain %0d shift %0d is %b without the fault, the STIL expects %b",
                   fault, chain, shift, good_test_seen[0][chain][shift], want);
        end
      end else if (good_seen[good_key(kind, pattern)][chain][shift] !== want) begin
        $display("fault %0d: pattern %0d chain %0d shift %0d is %b without the fault, the STIL expects %b", fault,
                 pattern, chain, shift, good_seen[good_key(kind, pattern)][chain][shift], want);
      end
      planted_count++;
      if (!kind_planted.exists(kind)) begin
        kind_planted[kind] = 0;
        kind_detected[kind] = 0;
      end
      kind_planted[kind]++;
      // A held fault stops part of a chain, whose cells then show their start
      // state, unknown from an unknown start. Such a fault counts as detected
      // when the chain test shows a known difference on the named chain, in an
      // earlier unload or by the named shift of the last, from a start of all
      // zeros and from one of all ones.
      if (kind == "held") begin
        held_count++;
        found = 1'b1;
        verdict = "";
        for (int start = 0; start < 2; start++) begin
          plant(fault);
          apply(kind, pattern, shift + 1, start[0]);
          unplant(fault);
          where = held_difference(chain, shift);
          found &= where != "";
          verdict = {verdict, $sformatf("%sfrom all %0d: %s", start ? ", " : "", start, where == "" ? "none" : where)};
        end
        detected_count += found;
        kind_detected[kind] += found;
        $display("fault %0d held pattern %0d chain %0d shift %0d: %s (first difference on the chain %s)", fault,
                 pattern, chain, shift, found ? "detected" : "NOT DETECTED", verdict);
        continue;
      end
      plant(fault);
      apply(kind, pattern, shift + 1);
      unplant(fault);
      if (kind == "chain") begin
        found = want !== 1'bx && test_seen[0][chain][shift] !== 1'bx && test_seen[0][chain][shift] !== want
                && good_test_seen[0][chain][shift] === want;
        detected_count += found;
        kind_detected[kind] += found;
        $display("fault %0d chain pattern 0 chain %0d shift %0d: %s (in the first unload, expected %b, got %b)", fault,
                 chain, shift, found ? "detected" : "NOT DETECTED", want, test_seen[0][chain][shift]);
        continue;
      end
      if (differs(pattern, good_key(kind, pattern), chain, shift)) begin
        detected_count++;
        kind_detected[kind]++;
        $display("fault %0d %s pattern %0d chain %0d shift %0d: detected (expected %b, got %b)", fault, kind, pattern,
                 chain, shift, want, seen_bits[chain][shift]);
      end else begin
        $display("fault %0d %s pattern %0d chain %0d shift %0d: NOT DETECTED (expected %b, got %b)%s", fault, kind,
                 pattern, chain, shift, want, seen_bits[chain][shift], first_difference(kind, pattern));
      end
    end
    $fclose(file);
    if (untestable_only) begin
      if (untestable_count == 0) $fatal(1, "UNTESTABLE FAIL: no faults in %s", path);
      $display("%0d of %0d untestable faults detected by %0d capture patterns", untestable_detected,
               untestable_count, kept_numbers.size() - kept_steps.exists(0));
      $display("UNTESTABLE DONE");
    end else begin
      if (planted_count == 0) $fatal(1, "PLANTED FAIL: no faults in %s", path);
      if (bits_compared > 0) begin
        $display("%0d expected bits of the good serial runs compared, %0d wrong or unknown", bits_compared, errors);
      end
      if (errors != 0) $fatal(1, "PLANTED FAIL: %0d wrong or unknown bits in the good serial runs", errors);
      counts = "";
      foreach (kind_planted[name]) begin
        counts = {counts, $sformatf("%s%s %0d of %0d", counts == "" ? "" : ", ", name, kind_detected[name],
                                    kind_planted[name])};
      end
      $display("%0d of %0d planted faults detected at their named bit, %0d of them held faults (%s)", detected_count,
               planted_count, held_count, counts);
      if (detected_count != planted_count) $fatal(1, "PLANTED FAIL: %0d not detected", planted_count - detected_count);
      $display("PLANTED PASS");
    end
  endtask

  // Every functional input is unknown throughout, and the resets and
  // scan_mode are held at 1.
  initial begin
    string mode;
    string path;
    string faults;
    string observed;

    #1;
    check_start();
    clk_core = 1'b0;
    hclk = 1'b0;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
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
    cycle(1'b0, 1'b0, 1'b0, 0);

    // the self-test's write into one macro
    if ($test$plusargs("macro_write")) force_macro_write();

    if (!$value$plusargs("mode=%s", mode)) mode = "patterns";
    if (!$value$plusargs("patterns=%s", path)) $fatal(1, "no +patterns=FILE");
    if ($value$plusargs("observed=%s", observed)) observed_file = $fopen(observed, "w");

    if (mode == "patterns") begin
      run_patterns(path);
      if (serial_runs + direct_runs == 0) $fatal(1, "PATTERNS FAIL: no patterns in %s", path);
      $display("%0d patterns (%0d loads) serially, %0d patterns (%0d loads) directly, %0d expected bits compared, %s",
               serial_patterns, serial_runs, direct_patterns, direct_runs, bits_compared,
               $sformatf("%0d wrong or unknown", errors));
      if (mapping_patterns > 0) begin
        $display("%0d loads run both ways: %0d of %0d cell bits differ", mapping_patterns, mapping_errors,
                 mapping_bits);
      end
      $display("%0d macro write edges with the write enable not low, %0d known macro read words", macro_writes,
               macro_reads);
      if (errors != 0 || mapping_errors != 0 || macro_writes != 0 || macro_reads != 0) begin
        $fatal(1, "PATTERNS FAIL: %0d wrong or unknown bits, %0d serial/direct differences, %0d macro writes, %s",
               errors, mapping_errors, macro_writes, $sformatf("%0d known macro reads", macro_reads));
      end
      $display("PATTERNS PASS");
    end else if (mode == "planted" || mode == "untestable") begin
      if (!$value$plusargs("faults=%s", faults)) $fatal(1, "no +faults=FILE");
      keep_patterns(path);
      run_faults(faults, mode == "untestable");
    end else begin
      $fatal(1, "mode %s: give +mode=patterns, planted or untestable", mode);
    end
    if (observed_file != 0) $fclose(observed_file);
    $finish;
  end

endmodule
