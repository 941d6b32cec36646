#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <map>
#include <mutex>
#include <thread>

#include "analysis.h"
#include "search.h"

namespace {

double since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

const char *class_name(FaultClass cls) {
  switch (cls) {
    case C_DT: return "DT";
    case C_PD: return "PD";
    case C_UD: return "UD";
    case C_AU: return "AU";
    case C_ND: return "ND";
    default: return "--";
  }
}

uint64_t mix(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

}  // namespace

std::pair<int, int> Generator::bit_of(int pattern, int cell) const {
  // the unload shows the chain's last flop first
  int chain = model.chain_of[cell];
  int flops = 0, index = 0;
  for (int other : model.chains[chain]) {
    if (model.type_of(other).kind != SDFF) continue;
    if (other == cell) index = flops;
    flops++;
  }
  (void)pattern;
  return {chain, flops - 1 - index};
}

// fault-simulate a block of patterns over the targets; keep the patterns that
// detect a fault first, and drop the faults that they detect
void Generator::simulate_block(std::vector<Pattern> &block, std::vector<int> &targets, int &kept) {
  std::vector<const Pattern *> lanes;
  for (const Pattern &pattern : block) lanes.push_back(&pattern);
  Sim good(model);
  std::vector<Val> good_next;
  engine.capture_good(good, lanes, good_next);
  for (size_t slot = 0; slot < engine.chain_flops.size(); slot++)
    for (size_t lane = 0; lane < block.size(); lane++) {
      Word bit = Word(1) << lane;
      block[lane].expected.resize(engine.chain_flops.size());
      Val &expected = block[lane].expected[slot];
      expected = Val{(good_next[slot].one & bit) ? ALL : 0, (good_next[slot].zero & bit) ? ALL : 0};
    }
  for (size_t lane = 0; lane < block.size(); lane++) {
    Word bit = Word(1) << lane;
    block[lane].outputs.clear();
    for (int port : engine.strobed_outputs) {
      Val value = good.data[model.ports[port].net];
      block[lane].outputs.push_back(Val{(value.one & bit) ? ALL : 0, (value.zero & bit) ? ALL : 0});
    }
  }

  std::vector<int> lane_of(targets.size(), -1), cell_of(targets.size(), -1);
  std::atomic<size_t> next(0);
  Word valid = block.size() == 64 ? ALL : ((Word(1) << block.size()) - 1);
  auto work = [&]() {
    Overlay overlay(model);
    overlay.good = &good;
    int cells[64];
    for (;;) {
      size_t start = next.fetch_add(256);
      if (start >= targets.size()) break;
      size_t stop = std::min(targets.size(), start + 256);
      for (size_t index = start; index < stop; index++) {
        Word hit = engine.fault_simulate(overlay, good_next, targets[index], cells) & valid;
        if (!hit) continue;
        int lane = __builtin_ctzll(hit);
        lane_of[index] = lane;
        cell_of[index] = cells[lane];
      }
    }
  };
  std::vector<std::thread> pool;
  for (int thread = 0; thread < engine.threads; thread++) pool.emplace_back(work);
  for (std::thread &thread : pool) thread.join();

  std::vector<int> number(block.size(), -1);
  for (size_t index = 0; index < targets.size(); index++)
    if (lane_of[index] >= 0) number[lane_of[index]] = 0;
  for (size_t lane = 0; lane < block.size(); lane++)
    if (number[lane] == 0) {
      engine.patterns.push_back(block[lane]);
      number[lane] = (int)engine.patterns.size();
      kept++;
    }
  std::vector<int> rest;
  for (size_t index = 0; index < targets.size(); index++) {
    int fault = targets[index];
    if (lane_of[index] < 0) {
      rest.push_back(fault);
      continue;
    }
    FaultRecord &record = faults.records[fault];
    record.cls = C_DT;
    record.reason = "capture";
    record.pattern = number[lane_of[index]];
    if (cell_of[index] < 0) {
      record.reason = "output";
      record.port = -1 - cell_of[index];
      continue;
    }
    auto [chain, shift] = bit_of(record.pattern, cell_of[index]);
    record.chain = chain;
    record.shift = shift;
  }
  targets.swap(rest);
}

void Generator::run() {
  auto start = std::chrono::steady_clock::now();
  for (int rep : faults.classes)
    if (analysis.step_of[rep] == 0) {
      faults.records[rep].cls = C_UD;
      faults.records[rep].reason = "unused";
    }

  // chain test
  std::vector<int> shift_targets;
  for (int rep : faults.classes)
    if (faults.records[rep].cls == C_NONE && engine.shift_pin[rep / 2]) shift_targets.push_back(rep);
  engine.chain_test(shift_targets);
  int chain_found = 0, chain_possible = 0;
  for (size_t index = 0; index < shift_targets.size(); index++) {
    FaultRecord &record = faults.records[shift_targets[index]];
    if (engine.chain_detect[index].first >= 0) {
      record.cls = C_DT;
      record.reason = engine.chain_held[index] ? "chain-held" : "chain";
      record.pattern = 0;
      record.chain = engine.chain_detect[index].first;
      record.shift = engine.chain_detect[index].second;
      chain_found++;
    } else if (engine.chain_differ[index]) {
      record.cls = C_PD;
      record.reason = "chain-unknown";
      chain_possible++;
    }
  }
  std::printf("chain test: %zu faults simulated, %d detected, %d possibly, %.1f s\n", shift_targets.size(), chain_found,
              chain_possible, since(start));
  timings.push_back(since(start));

  // bounds found before generation
  std::vector<int> targets;
  for (int rep : faults.classes) {
    FaultRecord &record = faults.records[rep];
    if (record.cls != C_NONE) continue;
    int step = analysis.step_of[rep];
    if (step == 1) {
      record.cls = C_UD;
      record.reason = analysis.reason(rep);
    } else if (step >= 2 && step <= Analysis::STEPS) {
      record.cls = C_AU;
      record.reason = analysis.reason(rep);
    } else if (analysis.clock_fault[rep / 2]) {
      // no effect on shifting, and a capture needs the clock
      targets.push_back(rep);
    } else {
      targets.push_back(rep);
    }
  }

  // random patterns
  uint64_t random = engine.seed * 0x9E3779B97F4A7C15ull + 1;
  int kept = 0;
  for (int block_number = 0; block_number < random_blocks && !targets.empty(); block_number++) {
    std::vector<Pattern> block(64);
    for (int lane = 0; lane < 64; lane++) {
      block[lane].clock = lane >= 56 ? 1 : 0;
      block[lane].load.resize(engine.load_width());
      for (size_t slot = 0; slot < block[lane].load.size(); slot++) block[lane].load[slot] = mix(random) >> 63;
    }
    size_t before = targets.size();
    simulate_block(block, targets, kept);
    size_t found = before - targets.size();
    if (block_number % 10 == 0)
      std::printf("random block %d: %zu detected, %zu left, %d patterns, %.1f s\n", block_number, found, targets.size(),
                  kept, since(start));
    if (found < 8) break;
  }
  std::printf("random: %d patterns, %zu faults left, %.1f s\n", kept, targets.size(), since(start));
  timings.push_back(since(start));

  // deterministic patterns: searches in parallel, one fault each, then the
  // block is simulated over every fault left
  std::vector<int> clock_targets, search_targets;
  for (int fault : targets) (analysis.clock_fault[fault / 2] ? clock_targets : search_targets).push_back(fault);
  // the capture clocks whose flops a fault can reach
  std::vector<uint8_t> reach(model.net_names.size(), 0);
  auto pin_reach = [&](int pin) -> uint8_t {
    int cell = model.pin_cell[pin];
    if (cell < 0) return 0;
    const CellType &type = model.type_of(cell);
    uint8_t mask = 0;
    if (type.kind == SDFF && engine.flop_slot[cell] >= 0 && model.flop_root[cell] >= 0) mask |= 1 << model.flop_root[cell];
    if (type.kind == SDFF || type.kind == MACRO) return mask;
    for (int output = 0; output < type.outputs; output++) {
      int net = model.nodes[model.cell_node0[cell] + output].net;
      if (net >= 0) mask |= reach[net];
    }
    return mask;
  };
  for (int at = (int)model.order.size() - 1; at >= 0; at--) {
    const Node &n = model.nodes[model.order[at]];
    if (n.net < 0) continue;
    uint8_t mask = 0;
    for (int load : model.net_loads[n.net]) mask |= pin_reach(load);
    reach[n.net] = mask;
  }
  auto fault_reach = [&](int fault) -> uint8_t {
    int pin = fault / 2;
    if (model.pin_is_output(pin)) return model.pin_net[pin] >= 0 ? reach[model.pin_net[pin]] : 0;
    return pin_reach(pin);
  };

  std::vector<int> remaining = search_targets;
  std::vector<char> tried(faults.count, 0);
  long found_total = 0, missed = 0;
  // a second round gives the aborted faults a larger backtrack limit, and a
  // third restarts them with random tie-breaks
  for (int round = 0; round < 3; round++) {
    int round_limit = round == 0 ? limit : round == 1 ? limit * 20 : limit * 5;
    if (round >= 1) {
      remaining.clear();
      for (int fault : search_targets)
        if (faults.records[fault].cls == C_ND) {
          faults.records[fault] = FaultRecord();
          tried[fault] = 0;
          remaining.push_back(fault);
        }
      aborted_protocol = 0;
      std::printf("search: %zu aborted faults again with %d backtracks\n", remaining.size(), round_limit);
    }
  while (!remaining.empty()) {
    std::vector<int> batch;
    for (int fault : remaining)
      if (!tried[fault] && batch.size() < 256) batch.push_back(fault);
    if (batch.empty()) break;
    std::vector<Search::Result> results(batch.size());
    std::vector<std::vector<int8_t>> cubes(batch.size());
    std::vector<int> clocks(batch.size(), 0);
    std::atomic<size_t> next(0);
    auto work = [&]() {
      Search protocol(engine, false, round_limit);
      protocol.observable = &analysis.final_observed;
      for (;;) {
        size_t index = next++;
        if (index >= batch.size()) break;
        Search::Result best = Search::UNTESTABLE;
        uint8_t mask = fault_reach(batch[index]);
        for (int clock = 0; clock < 2; clock++) {
          if (!((mask >> clock) & 1)) continue;
          Search::Result result = Search::ABORTED;
          for (int attempt = 0; attempt < (round == 2 ? 8 : 1) && result == Search::ABORTED; attempt++) {
            protocol.jitter = round == 2 ? (uint64_t)(batch[index] + 1) * 0x9E3779B97F4A7C15ull + attempt : 0;
            result = protocol.run(batch[index], clock);
          }
          if (result == Search::FOUND) {
            protocol.cube(cubes[index]);
            clocks[index] = clock;
            best = result;
            break;
          }
          if (result == Search::ABORTED) best = Search::ABORTED;
        }
        results[index] = best;
      }
    };
    std::vector<std::thread> pool;
    for (int thread = 0; thread < engine.threads; thread++) pool.emplace_back(work);
    for (std::thread &thread : pool) thread.join();

    // compatible cubes share a pattern, since each detects its fault
    // whatever fills the flops that it leaves open
    std::vector<std::vector<int8_t>> merged;
    std::vector<int> merged_clock;
    std::vector<int> targeted;
    std::vector<int> assigned;
    for (size_t index = 0; index < batch.size(); index++) {
      int fault = batch[index];
      tried[fault] = 1;
      FaultRecord &record = faults.records[fault];
      if (results[index] == Search::FOUND) {
        const std::vector<int8_t> &cube = cubes[index];
        assigned.clear();
        for (size_t slot = 0; slot < cube.size(); slot++)
          if (cube[slot] >= 0) assigned.push_back((int)slot);
        size_t into = merged.size();
        for (size_t other = 0; other < merged.size() && into == merged.size(); other++) {
          if (merged_clock[other] != clocks[index]) continue;
          bool clash = false;
          for (int slot : assigned)
            if (merged[other][slot] >= 0 && merged[other][slot] != cube[slot]) {
              clash = true;
              break;
            }
          if (!clash) into = other;
        }
        if (into == merged.size()) {
          merged.emplace_back(cube.size(), -1);
          merged_clock.push_back(clocks[index]);
        }
        for (int slot : assigned) merged[into][slot] = cube[slot];
        targeted.push_back(fault);
      } else if (results[index] == Search::ABORTED) {
        record.cls = C_ND;
        record.reason = "aborted";
        aborted_protocol++;
      } else {
        record.cls = C_AU;
        record.reason = "untestable";
        untestable_protocol++;
      }
    }
    std::vector<Pattern> block;
    for (size_t index = 0; index < merged.size(); index++) {
      Pattern pattern;
      pattern.clock = merged_clock[index];
      pattern.load.resize(engine.load_width());
      for (size_t slot = 0; slot < pattern.load.size(); slot++)
        pattern.load[slot] = merged[index][slot] >= 0 ? merged[index][slot] : (mix(random) >> 63);
      block.push_back(pattern);
    }
    std::vector<int> open;
    for (int fault : remaining)
      if (faults.records[fault].cls == C_NONE) open.push_back(fault);
    for (size_t first = 0; first < block.size(); first += 64) {
      std::vector<Pattern> part(block.begin() + first, block.begin() + std::min(block.size(), first + 64));
      simulate_block(part, open, kept);
    }
    for (int fault : targeted) {
      if (faults.records[fault].cls != C_DT) missed++;
      else found_total++;
    }
    remaining = open;
    if (tried.size() && (found_total + aborted_protocol + untestable_protocol) % 2048 < 64)
      std::printf("search: %ld found, %d untestable, %d aborted, %zu left, %d patterns, %.1f s\n", found_total,
                  untestable_protocol, aborted_protocol, remaining.size(), kept, since(start));
  }
  }
  for (int fault : remaining)
    if (faults.records[fault].cls == C_NONE) {
      faults.records[fault].cls = C_ND;
      faults.records[fault].reason = "aborted";
    }
  if (missed) std::printf("warning: %ld searched patterns missed their fault in simulation\n", missed);
  std::printf("search: %ld found, %d untestable, %d aborted, %d patterns, %.1f s\n", found_total, untestable_protocol,
              aborted_protocol, kept, since(start));
  timings.push_back(since(start));

  // Most aborted faults left sit in wide priority encoders, the stagers'
  // free maps and address lists. Their activation needs long runs of equal
  // bits, which the backtrace breaks by setting one flop at a time by level,
  // so loads with a strong bias are tried on them.
  std::vector<int> aborted;
  for (int fault : search_targets)
    if (faults.records[fault].cls == C_ND) aborted.push_back(fault);
  static const uint64_t weights[] = {1, 4, 16, 64, 192, 240, 252, 255};  // in 256ths
  size_t weighted_from = aborted.size();
  int weighted_kept = kept, idle = 0;
  for (int block_number = 0; block_number < 400 && !aborted.empty() && idle < 25; block_number++) {
    std::vector<Pattern> block(64);
    for (int lane = 0; lane < 64; lane++) {
      block[lane].clock = lane >= 56 ? 1 : 0;
      uint64_t weight = weights[(block_number + lane) % 8];
      block[lane].load.resize(engine.load_width());
      for (size_t slot = 0; slot < block[lane].load.size(); slot++) block[lane].load[slot] = (mix(random) >> 56) < weight;
    }
    size_t before = aborted.size();
    simulate_block(block, aborted, kept);
    idle = aborted.size() == before ? idle + 1 : 0;
  }
  aborted_protocol = (int)aborted.size();
  std::printf("weighted loads: %zu of %zu aborted faults detected, %d patterns, %.1f s\n", weighted_from - aborted.size(),
              weighted_from, kept - weighted_kept, since(start));

  // untestable in the protocol's frame: with every input of the frame free
  // and every next state observed, a fault with no test is redundant
  std::vector<int> proof_targets;
  for (int rep : faults.classes)
    if (faults.records[rep].cls == C_AU && faults.records[rep].reason == "untestable") proof_targets.push_back(rep);
  std::vector<Search::Result> proof(proof_targets.size());
  std::atomic<size_t> next_proof(0);
  auto prove = [&]() {
    Search open_search(engine, true, free_limit);
    for (;;) {
      size_t index = next_proof++;
      if (index >= proof_targets.size()) break;
      proof[index] = open_search.run(proof_targets[index], 0);
    }
  };
  std::vector<std::thread> pool;
  for (int thread = 0; thread < engine.threads; thread++) pool.emplace_back(prove);
  for (std::thread &thread : pool) thread.join();
  for (size_t index = 0; index < proof_targets.size(); index++) {
    FaultRecord &record = faults.records[proof_targets[index]];
    if (proof[index] == Search::UNTESTABLE) {
      record.cls = C_UD;
      record.reason = "redundant";
    } else {
      record.reason = proof[index] == Search::FOUND ? "protocol" : "protocol-undecided";
    }
  }

  // clock faults that neither shifting nor capture shows
  for (int fault : clock_targets)
    if (faults.records[fault].cls == C_NONE) {
      faults.records[fault].cls = C_AU;
      faults.records[fault].reason = "clock-unobserved";
    }
  // the flush's possibly detected faults, through the capture patterns' shifting
  std::vector<int> shifted;
  for (int rep : faults.classes)
    if (faults.records[rep].cls == C_PD && faults.records[rep].reason == "chain-unknown") shifted.push_back(rep);
  std::vector<std::pair<int, std::pair<int, int>>> shift_found;
  engine.capture_load(shifted, shift_found);
  for (size_t index = 0; index < shifted.size(); index++) {
    if (shift_found[index].first < 0) continue;
    FaultRecord &record = faults.records[shifted[index]];
    record.cls = C_DT;
    record.reason = "pattern-shift";
    record.pattern = shift_found[index].first;
    record.chain = shift_found[index].second.first;
    record.shift = shift_found[index].second.second;
  }
  std::printf("classified in %.1f s\n", since(start));
  timings.push_back(since(start));
  missed_patterns = missed;
}

void Generator::write(const std::string &out) const {
  // every fault with its class, the representative's
  std::ofstream list(out + "/faults.csv");
  list << "fault,instance,pin,stuck,equivalent,class,reason,unit,pattern,chain,shift" << (engine.ports_controlled ? ",output" : "")
       << "\n";
  for (int fault = 0; fault < faults.count; fault++) {
    int rep = faults.representative[fault];
    const FaultRecord &record = faults.records[rep];
    int pin = fault / 2;
    int cell = model.pin_cell[pin];
    std::string unit = cell < 0 ? "ports" : model.units[model.cell_unit[cell]];
    list << fault << "," << model.pin_instance(pin) << "," << model.pin_name(pin) << "," << fault % 2 << "," << rep << ","
         << class_name(record.cls) << "," << record.reason << "," << unit << ",";
    if (record.cls == C_DT && record.port >= 0) list << record.pattern << ",,";
    else if (record.cls == C_DT) list << record.pattern << "," << record.chain << "," << record.shift;
    else list << ",,";
    if (engine.ports_controlled) list << "," << (record.port >= 0 ? model.ports[record.port].name : "");
    list << "\n";
  }

  // patterns: the chain test's flush, then every capture
  std::ofstream patterns(out + "/patterns.txt");
  patterns << "shifts " << engine.shifts << "\n";
  patterns << "chains " << model.chains.size() << "\n";
  for (size_t chain = 0; chain < model.chains.size(); chain++) {
    patterns << "chain " << chain << " " << model.chain_clock[chain];
    for (int cell : model.chains[chain])
      if (model.type_of(cell).kind == SDFF) patterns << " " << engine.flop_slot[cell];
    patterns << "\n";
  }
  for (int call = 0; call < 3; call++) {
    patterns << "flush " << call;
    for (size_t chain = 0; chain < model.chains.size(); chain++) {
      patterns << " ";
      for (int shift = 0; shift < engine.shifts; shift++) {
        Val value = engine.flush_expected[call][shift][chain];
        patterns << ((value.one & 1) ? 'H' : (value.zero & 1) ? 'L' : 'X');
      }
    }
    patterns << "\n";
  }
  auto level = [](const Val &value) { return (value.one & 1) ? 'H' : (value.zero & 1) ? 'L' : 'X'; };
  if (engine.ports_controlled) {
    patterns << "inputs " << engine.pattern_inputs.size();
    for (int port : engine.pattern_inputs) patterns << " " << model.ports[port].name;
    patterns << "\noutputs " << engine.strobed_outputs.size();
    for (int port : engine.strobed_outputs) patterns << " " << model.ports[port].name;
    patterns << "\n";
  }
  patterns << "patterns " << engine.patterns.size() << "\n";
  size_t flops = engine.chain_flops.size();
  for (size_t index = 0; index < engine.patterns.size(); index++) {
    const Pattern &pattern = engine.patterns[index];
    patterns << "pattern " << index + 1 << " " << (pattern.clock ? "hclk" : "clk_core") << " ";
    for (size_t slot = 0; slot < flops; slot++) patterns << (pattern.load[slot] ? '1' : '0');
    patterns << " ";
    for (const Val &value : pattern.expected) patterns << level(value);
    if (engine.ports_controlled) {
      patterns << " ";
      for (size_t slot = flops; slot < pattern.load.size(); slot++) patterns << (pattern.load[slot] ? '1' : '0');
      patterns << " ";
      for (const Val &value : pattern.outputs) patterns << level(value);
    }
    patterns << "\n";
  }

  // counts for the report
  std::ofstream summary(out + "/summary.txt");
  summary << "faults " << faults.count << " collapsed " << faults.classes.size() << "\n";
  summary << "patterns " << engine.patterns.size() << "\n";
  summary << "ports " << model.ports_mode << "\n";
  summary << "shifts " << engine.shifts << "\n";
  summary << "searched_untestable " << untestable_protocol << " aborted " << aborted_protocol << "\n";
  summary << "missed_patterns " << missed_patterns << "\n";
  summary << "seconds";
  for (double value : timings) summary << " " << value;
  summary << "\nthreads " << engine.threads << "\n";
}
