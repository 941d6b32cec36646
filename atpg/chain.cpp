#include "engine.h"

#include <algorithm>
#include <atomic>
#include <cstdio>
#include <thread>

// the chain test: two loads of the flush pattern through every chain, the
// first unloaded while the second loads, simulated from an unknown start
// with the fault in place, 64 faults at a time.

static void dependency_pins(const Model &model, int node, std::vector<int> &pins) {
  const Node &n = model.nodes[node];
  pins.clear();
  if (n.kind == N_PORT || n.kind == N_FLOP || n.kind == N_MACRO) return;
  const CellType &type = model.type_of(n.cell);
  for (int input = 0; input < type.inputs; input++) {
    if (n.kind == N_ASYNC && type.pins[input] != "SETN" && type.pins[input] != "RESETN") continue;
    pins.push_back(model.pin_of(n.cell, input));
  }
}

static void state_pins(const Model &model, int cell, std::vector<int> &pins) {
  const CellType &type = model.type_of(cell);
  for (int input = 0; input < type.inputs; input++) pins.push_back(model.pin_of(cell, input));
}

// backward closure from sink pins: the nodes to evaluate and the sequential
// cells to update
void Engine::closure(const std::vector<int> &sinks, std::vector<char> &node_in, std::vector<char> &seq_in,
                     std::vector<char> *traced) const {
  std::vector<int> stack(sinks.begin(), sinks.end());
  std::vector<int> pins;
  while (!stack.empty()) {
    int pin = stack.back();
    stack.pop_back();
    int net = model.pin_net[pin];
    if (net < 0) continue;
    int node = model.net_driver[net];
    if (node < 0 || node_in[node]) continue;
    node_in[node] = 1;
    dependency_pins(model, node, pins);
    for (int other : pins) stack.push_back(other);
    const Node &n = model.nodes[node];
    if (n.kind == N_FLOP || n.kind == N_ASYNC || n.kind == N_LATCH) {
      int cell = n.cell;
      if (traced && !seq_in[model.seq_index[cell]]) {
        (*traced)[model.seq_index[cell]] = 1;
        continue;
      }
      if (!seq_in[model.seq_index[cell]]) {
        seq_in[model.seq_index[cell]] = 1;
        // a chain flop's shift inputs are sinks already; others need all inputs
        if (model.chain_of[cell] < 0 || model.type_of(cell).kind != SDFF) {
          pins.clear();
          state_pins(model, cell, pins);
          for (int other : pins) stack.push_back(other);
        }
      }
    }
  }
}

void Engine::setup_shift() {
  int cells = (int)model.cell_names.size();
  // sinks of shifting: every chain stage's shift inputs and the scan outputs
  for (int cell = 0; cell < cells; cell++) {
    if (model.chain_of[cell] < 0) continue;
    const CellType &type = model.type_of(cell);
    for (int input = 0; input < type.inputs; input++) {
      const std::string &name = type.pins[input];
      if (type.kind == LATCH || name == "SI" || name == "SE" || name == "CLK") shift_sinks.push_back(model.pin_of(cell, input));
    }
  }
  for (const Port &port : model.ports)
    if (port.name.rfind("scan_out[", 0) == 0) shift_sinks.push_back(port.pin);

  base_nodes.assign(model.nodes.size(), 0);
  base_seq.assign(model.seq_cells.size(), 0);
  for (int cell : model.seq_cells)
    if (model.chain_of[cell] >= 0) base_seq[model.seq_index[cell]] = 1;
  closure(shift_sinks, base_nodes, base_seq);

  // the scan enable tree
  std::vector<int> enable_pins;
  for (int cell = 0; cell < cells; cell++) {
    const CellType &type = model.type_of(cell);
    if ((type.kind == SDFF && model.chain_of[cell] >= 0) || type.kind == ICG)
      for (int input = 0; input < type.inputs; input++)
        if (type.pins[input] == "SE") enable_pins.push_back(model.pin_of(cell, input));
  }
  enable_tree.assign(model.nodes.size(), 0);
  std::vector<char> unused(model.seq_cells.size(), 0);
  closure(enable_pins, enable_tree, unused);
  for (int node = 0; node < (int)model.nodes.size(); node++)
    if (enable_tree[node] && model.nodes[node].kind != N_PORT && model.nodes[node].kind != N_COMB)
      throw std::runtime_error("scan enable tree holds " + model.cell_names[model.nodes[node].cell]);

  shift_pin.assign(model.pin_count(), 0);
  for (int pin : shift_sinks) shift_pin[pin] = 1;
  sink_chain.assign(model.pin_count(), -1);
  for (int pin : shift_sinks) {
    int cell = model.pin_cell[pin];
    if (cell >= 0) {
      sink_chain[pin] = model.chain_of[cell];
    } else {
      for (int chain = 0; chain < (int)scan_out_pin.size(); chain++)
        if (scan_out_pin[chain] == pin) sink_chain[pin] = chain;
    }
  }
  std::vector<int> pins;
  for (int node = 0; node < (int)model.nodes.size(); node++) {
    if (!base_nodes[node] && !enable_tree[node]) continue;
    shift_pin[model.nodes[node].pin] = 1;
    dependency_pins(model, node, pins);
    for (int pin : pins) shift_pin[pin] = 1;
  }
  for (int cell = 0; cell < cells; cell++) {
    if (model.chain_of[cell] < 0 || model.type_of(cell).kind != SDFF) continue;
    shift_pin[model.pin_of(cell, 2)] = 1;  // SE
  }
}

void Engine::shift_ports(Sim &sim, int call, int shift) const {
  for (int index = 0; index < (int)model.ports.size(); index++) {
    const Port &port = model.ports[index];
    if (!port.input) continue;
    Val value = v_x();
    if (port.name == "clk_core" || port.name == "hclk") value = v_const(true);
    else if (port.name == "scan_en" || port.name == "scan_mode" || port.name == "rst_core_n" || port.name == "hresetn")
      value = v_const(true);
    else if (port.name.rfind("scan_in[", 0) == 0)
      value = call < 2 ? v_const(flush_bit(shift)) : v_x();
    else if (input_slot[index] >= 0)
      value = v_const(false);
    sim.port_value[index] = value;
  }
}

// one shift cycle: evaluate, strobe the scan outputs, clock
void Engine::shift_cycle(Sim &sim, const std::vector<int> &nodes, const std::vector<int> &seq, std::vector<Val> &next,
                         std::vector<Val> *strobe, std::vector<Word> *clocked) const {
  for (int node : nodes) sim.store(node, compute(model, sim, node));
  if (strobe)
    for (int chain = 0; chain < (int)scan_out_pin.size(); chain++) {
      int pin = scan_out_pin[chain];
      (*strobe)[chain] = sim.faults.apply(pin, sim.data[model.pin_net[pin]]);
    }
  for (size_t index = 0; index < seq.size(); index++) next[index] = next_state(model, sim, model.seq_cells[seq[index]]);
  if (clocked)
    for (size_t index = 0; index < seq.size(); index++) {
      // lanes where the cell may take a value this cycle
      int cell = model.seq_cells[seq[index]];
      const CellType &type = model.type_of(cell);
      int clock_pin = model.cell_pin0[cell] + (type.kind == SDFF ? 3 : 1);
      Val pulse, level;
      sim.read_clock(clock_pin, pulse, level);
      (*clocked)[index] |= type.kind == LATCH ? ~(pulse.zero & level.one) : ~pulse.zero;
    }
  for (size_t index = 0; index < seq.size(); index++) sim.state[seq[index]] = next[index];
}

void Engine::good_shift() {
  Sim sim(model);
  for (Val &value : sim.state) value = v_x();
  std::vector<int> seq(model.seq_cells.size());
  for (size_t index = 0; index < seq.size(); index++) seq[index] = (int)index;
  std::vector<Val> next(seq.size()), strobe(scan_out_pin.size());
  flush_expected.assign(3, std::vector<std::vector<Val>>(shifts, std::vector<Val>(scan_out_pin.size())));
  trace.assign((size_t)2 * shifts * seq.size(), 0);
  for (int call = 0; call < 3; call++)
    for (int shift = 0; shift < shifts; shift++) {
      if (call < 2) {
        uint8_t *row = &trace[((size_t)call * shifts + shift) * seq.size()];
        for (size_t index = 0; index < seq.size(); index++)
          row[index] = (sim.state[index].one & 1) ? 1 : (sim.state[index].zero & 1) ? 2 : 0;
      }
      shift_ports(sim, call, shift);
      shift_cycle(sim, model.order, seq, next, &strobe, nullptr);
      flush_expected[call][shift] = strobe;
    }
  settled = sim.state;
}

int Engine::local_chain(int pin) const {
  if (sink_chain[pin] >= 0) return sink_chain[pin];
  std::vector<int> stack;
  if (model.pin_is_output(pin)) {
    stack.push_back(model.pin_net[pin]);
  } else {
    int cell = model.pin_cell[pin];
    if (cell < 0) return -1;
    const CellType &type = model.type_of(cell);
    for (int output = 0; output < type.outputs; output++) {
      int node = model.cell_node0[cell] + output;
      if (base_nodes[node] || enable_tree[node]) stack.push_back(model.nodes[node].net);
    }
  }
  int chain = -1, visited = 0;
  std::vector<int> seen;
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (net < 0 || std::find(seen.begin(), seen.end(), net) != seen.end()) continue;
    seen.push_back(net);
    if (++visited > 64) return -1;
    for (int load : model.net_loads[net]) {
      int found = sink_chain[load];
      if (found >= 0) {
        if (chain >= 0 && chain != found) return -1;
        chain = found;
      }
      int cell = model.pin_cell[load];
      if (cell < 0) continue;
      const CellType &type = model.type_of(cell);
      if (type.kind == SDFF) continue;
      for (int output = 0; output < type.outputs; output++) {
        int node = model.cell_node0[cell] + output;
        if (base_nodes[node] || enable_tree[node]) stack.push_back(model.nodes[node].net);
      }
    }
  }
  return chain;
}

void Engine::chain_test(const std::vector<int> &targets) {
  // a fault that reaches one chain only is simulated on that chain, with the
  // other cells taken from the good machine's trace; the rest on every chain.
  int chains = (int)model.chains.size();
  std::vector<std::vector<int>> chain_sinks(chains);
  for (int pin : shift_sinks) chain_sinks[sink_chain[pin]].push_back(pin);
  std::vector<std::vector<int>> by_chain(chains + 1);
  for (int index = 0; index < (int)targets.size(); index++) {
    int chain = local_chain(targets[index] / 2);
    by_chain[chain < 0 ? chains : chain].push_back(index);
  }
  struct Group {
    int chain;
    std::vector<int> members;
  };
  std::vector<Group> groups;
  for (int chain = 0; chain <= chains; chain++)
    for (size_t first = 0; first < by_chain[chain].size(); first += 64) {
      size_t last = std::min(by_chain[chain].size(), first + 64);
      groups.push_back({chain < chains ? chain : -1, std::vector<int>(by_chain[chain].begin() + first, by_chain[chain].begin() + last)});
    }
  std::printf("chain test: %zu faults, %zu on one chain, %zu groups\n", targets.size(), targets.size() - by_chain[chains].size(),
              groups.size());

  chain_detect.assign(targets.size(), {-1, -1});
  chain_differ.assign(targets.size(), 0);
  chain_held.assign(targets.size(), 0);
  std::atomic<int> next_group(0);
  int seq_count = (int)model.seq_cells.size();
  auto work = [&]() {
    Sim sim(model);
    std::vector<char> node_in, seq_in, traced;
    std::vector<int> nodes, seq, traced_list, sinks;
    std::vector<Val> next, strobe(scan_out_pin.size());
    std::vector<Word> clocked;
    for (;;) {
      int number = next_group++;
      if (number >= (int)groups.size()) break;
      if (number % 500 == 0) std::printf("chain test: group %d of %zu\n", number, groups.size());
      const Group &group = groups[number];
      int width = (int)group.members.size();
      bool local = group.chain >= 0;
      sinks = local ? chain_sinks[group.chain] : shift_sinks;
      for (int lane = 0; lane < width; lane++) enable_cone(targets[group.members[lane]] / 2, sinks);
      if (local) {
        node_in.assign(model.nodes.size(), 0);
        seq_in.assign(seq_count, 0);
        traced.assign(seq_count, 0);
        for (int cell : model.chains[group.chain])
          if (model.seq_index[cell] >= 0) seq_in[model.seq_index[cell]] = 1;
        closure(sinks, node_in, seq_in, &traced);
      } else {
        node_in = base_nodes;
        seq_in = base_seq;
        closure(sinks, node_in, seq_in);
      }
      nodes.clear();
      for (int node : model.order)
        if (node_in[node]) nodes.push_back(node);
      seq.clear();
      traced_list.clear();
      for (int index = 0; index < seq_count; index++) {
        if (seq_in[index]) seq.push_back(index);
        else if (local && traced[index]) traced_list.push_back(index);
      }
      next.resize(seq.size());
      int first_chain = local ? group.chain : 0, last_chain = local ? group.chain + 1 : chains;

      auto cycle = [&](int call, int shift, std::vector<Word> *clock_record) {
        if (local) {
          const uint8_t *row = &trace[((size_t)call * shifts + shift) * seq_count];
          for (int index : traced_list)
            sim.state[index] = row[index] == 1 ? v_const(true) : row[index] == 2 ? v_const(false) : v_x();
        }
        shift_ports(sim, call, shift);
        shift_cycle(sim, nodes, seq, next, call == 1 ? &strobe : nullptr, clock_record);
      };

      sim.faults.clear();
      for (int lane = 0; lane < width; lane++) {
        int fault = targets[group.members[lane]];
        sim.faults.add(fault / 2, fault % 2, Word(1) << lane);
      }
      for (Val &value : sim.state) value = v_x();
      clocked.assign(seq.size(), 0);
      Word lanes = width == 64 ? ALL : ((Word(1) << width) - 1);
      Word detected = 0, differ = 0;
      for (int call = 0; call < 2; call++)
        for (int shift = 0; shift < shifts; shift++) {
          cycle(call, shift, &clocked);
          if (call != 1) continue;
          for (int chain = first_chain; chain < last_chain; chain++) {
            Val good = flush_expected[1][shift][chain];
            Val good_all{good.one & 1 ? ALL : 0, good.zero & 1 ? ALL : 0};
            Word hit = v_differ(good_all, strobe[chain]) & lanes & ~detected;
            differ |= ((good_all.one ^ strobe[chain].one) | (good_all.zero ^ strobe[chain].zero)) & lanes;
            while (hit) {
              int lane = __builtin_ctzll(hit);
              hit &= hit - 1;
              chain_detect[group.members[lane]] = {chain, shift};
              detected |= Word(1) << lane;
            }
          }
        }
      for (int lane = 0; lane < width; lane++) chain_differ[group.members[lane]] = (differ >> lane) & 1;

      // a cell that no edge reaches keeps its power-up value, which no
      // three-valued start can show. Faults that left only unknowns are run
      // again with those cells at 0 in one lane and at 1 in the next, and
      // count where both lanes fail on one chain.
      std::vector<int> open;
      for (int lane = 0; lane < width; lane++)
        if (((differ & ~detected) >> lane) & 1) open.push_back(lane);
      for (size_t part = 0; part < open.size(); part += 32) {
        size_t count = std::min(open.size() - part, (size_t)32);
        sim.faults.clear();
        for (size_t pair = 0; pair < count; pair++) {
          int fault = targets[group.members[open[part + pair]]];
          sim.faults.add(fault / 2, fault % 2, Word(3) << (2 * pair));
        }
        for (Val &value : sim.state) value = v_x();
        for (size_t index = 0; index < seq.size(); index++) {
          Word ones = 0, zeros = 0;
          for (size_t pair = 0; pair < count; pair++) {
            Word lane = Word(1) << open[part + pair];
            if (clocked[index] & lane) continue;
            zeros |= Word(1) << (2 * pair);
            ones |= Word(2) << (2 * pair);
          }
          sim.state[seq[index]] = Val{ones, zeros};
        }
        std::vector<uint32_t> failed(2 * count, 0);
        std::vector<int> first_shift(2 * count * strobe.size(), -1);
        for (int call = 0; call < 2; call++)
          for (int shift = 0; shift < shifts; shift++) {
            cycle(call, shift, nullptr);
            if (call != 1) continue;
            for (int chain = first_chain; chain < last_chain; chain++) {
              Val good = flush_expected[1][shift][chain];
              Val good_all{good.one & 1 ? ALL : 0, good.zero & 1 ? ALL : 0};
              Word hit = v_differ(good_all, strobe[chain]);
              for (size_t lane = 0; lane < 2 * count; lane++)
                if ((hit >> lane) & 1) {
                  if (first_shift[lane * strobe.size() + chain] < 0) first_shift[lane * strobe.size() + chain] = shift;
                  failed[lane] |= 1u << chain;
                }
            }
          }
        for (size_t pair = 0; pair < count; pair++) {
          uint32_t both = failed[2 * pair] & failed[2 * pair + 1];
          if (!both) continue;
          int chain = __builtin_ctz(both);
          int index = group.members[open[part + pair]];
          chain_detect[index] = {chain, first_shift[2 * pair * strobe.size() + chain]};
          chain_held[index] = 1;
        }
      }
    }
  };
  std::vector<std::thread> pool;
  for (int thread = 0; thread < threads; thread++) pool.emplace_back(work);
  for (std::thread &thread : pool) thread.join();
}

// a fault on the scan enable tree lets a flop or a clock gate see its
// functional input in shift, so that input's cone must be evaluated
void Engine::enable_cone(int pin, std::vector<int> &sinks) const {
  std::vector<int> stack;
  int net = model.pin_net[pin];
  if (model.pin_is_output(pin)) {
    int node = net >= 0 ? model.net_driver[net] : -1;
    if (node < 0 || !enable_tree[node]) return;
    stack.push_back(net);
  } else {
    int cell = model.pin_cell[pin];
    if (cell < 0) return;
    const CellType &type = model.type_of(cell);
    const std::string &name = type.pins[model.pin_index[pin]];
    if (name == "SE" && type.kind == SDFF) { sinks.push_back(model.pin_of(cell, 0)); return; }
    if (name == "SE" && type.kind == ICG) { sinks.push_back(model.pin_of(cell, 1)); return; }
    int node = model.cell_node0[cell];
    if (!enable_tree[node]) return;
    stack.push_back(model.nodes[node].net);
  }
  std::vector<char> seen(model.net_names.size(), 0);
  while (!stack.empty()) {
    int at = stack.back();
    stack.pop_back();
    if (at < 0 || seen[at]) continue;
    seen[at] = 1;
    for (int load : model.net_loads[at]) {
      int cell = model.pin_cell[load];
      if (cell < 0) continue;
      const CellType &type = model.type_of(cell);
      const std::string &name = type.pins[model.pin_index[load]];
      if (type.kind == SDFF && name == "SE") sinks.push_back(model.pin_of(cell, 0));
      else if (type.kind == ICG && name == "SE") sinks.push_back(model.pin_of(cell, 1));
      else if (type.kind == COMB && enable_tree[model.cell_node0[cell]]) stack.push_back(model.nodes[model.cell_node0[cell]].net);
    }
  }
}

// Faults that the flush leaves possibly detected are simulated again through
// the shifting of the capture patterns: from an unknown start, the load of a
// pattern, its capture and its unload while the next pattern loads, with the
// fault in place. Lane 0 holds the good machine, whose strobes must agree with
// the pattern's expected unload wherever both are known.
void Engine::capture_load(const std::vector<int> &targets, std::vector<std::pair<int, std::pair<int, int>>> &found) const {
  int chains = (int)model.chains.size();
  std::vector<std::vector<int>> slots(chains);
  for (int chain = 0; chain < chains; chain++)
    for (int cell : model.chains[chain])
      if (model.type_of(cell).kind == SDFF) slots[chain].push_back(flop_slot[cell]);

  // scan_in bit of each shift that leaves every flop at its load; every stage inverts
  auto load_bit = [&](const Pattern *pattern, int chain, int shift) {
    int length = (int)slots[chain].size();
    int flop = shifts - shift;
    if (!pattern || flop > length) return false;
    return (bool)(pattern->load[slots[chain][flop - 1]] ^ ((flop - 1) & 1));
  };
  auto unload_value = [&](const Pattern &pattern, int chain, int shift) {
    int length = (int)slots[chain].size();
    if (shift >= length) return v_x();
    Val state = pattern.expected[slots[chain][length - 1 - shift]];
    return (shift & 1) ? state : v_not(state);
  };

  std::vector<int> scan_in_port(chains);
  for (int chain = 0; chain < chains; chain++) scan_in_port[chain] = model.port_index("scan_in[" + std::to_string(chain) + "]");
  found.assign(targets.size(), {-1, {-1, -1}});
  // a capture of the other clock leaves a flop's corrupted load in place for
  // the unload, so the first patterns of each clock are taken
  std::vector<int> candidates;
  int taken[2] = {0, 0};
  for (int number = 1; number <= (int)patterns.size(); number++)
    if (taken[patterns[number - 1].clock]++ < 4) candidates.push_back(number);
  int seq_count = (int)model.seq_cells.size();
  std::vector<int> seq(seq_count);
  for (int index = 0; index < seq_count; index++) seq[index] = index;
  for (int number : candidates) {
    std::vector<int> open;
    for (size_t index = 0; index < targets.size(); index++)
      if (found[index].first < 0) open.push_back((int)index);
    if (open.empty()) break;
    const Pattern &pattern = patterns[number - 1];
    const Pattern *following = number < (int)patterns.size() ? &patterns[number] : nullptr;
    std::atomic<size_t> next_group(0);
    std::atomic<int> disagree(0);
    auto work = [&]() {
      Sim sim(model);
      std::vector<Val> next(seq_count), strobe(scan_out_pin.size());
      for (;;) {
        size_t first = next_group.fetch_add(63);
        if (first >= open.size()) break;
        size_t count = std::min(open.size() - first, (size_t)63);
        sim.faults.clear();
        for (size_t lane = 0; lane < count; lane++) {
          int fault = targets[open[first + lane]];
          sim.faults.add(fault / 2, fault % 2, Word(1) << (lane + 1));
        }
        for (Val &value : sim.state) value = v_x();
        auto shift_with = [&](const Pattern *loading, std::vector<Val> *strobes, int shift) {
          shift_ports(sim, 0, 0);
          for (int chain = 0; chain < chains; chain++)
            sim.port_value[scan_in_port[chain]] = v_const(load_bit(loading, chain, shift));
          shift_cycle(sim, model.order, seq, next, strobes, nullptr);
        };
        for (int shift = 0; shift < shifts; shift++) shift_with(&pattern, nullptr, shift);
        for (size_t slot = 0; slot < chain_flops.size(); slot++) {
          Val state = sim.state[model.seq_index[chain_flops[slot]]];
          if (!(pattern.load[slot] ? state.one & 1 : state.zero & 1)) disagree++;
        }

        std::vector<const Pattern *> block(64, &pattern);
        Word pulse = ALL;
        capture_ports(sim, pattern.clock ? 0 : pulse, pattern.clock ? pulse : 0, &block);
        for (int node : model.order) sim.store(node, compute(model, sim, node));
        for (int index = 0; index < seq_count; index++) next[index] = next_state(model, sim, model.seq_cells[index]);
        sim.state = next;

        Word detected = 0;
        std::vector<std::pair<int, int>> first_bit(64, {-1, -1});
        for (int shift = 0; shift < shifts; shift++) {
          shift_with(following, &strobe, shift);
          for (int chain = 0; chain < chains; chain++) {
            Val want = unload_value(pattern, chain, shift);
            Val good{(strobe[chain].one & 1) ? ALL : 0, (strobe[chain].zero & 1) ? ALL : 0};
            if (v_differ(want, good) & 1) disagree++;
            Word hit = v_differ(want, strobe[chain]) & ~detected & ~Word(1);
            for (Word rest = hit; rest; rest &= rest - 1) first_bit[__builtin_ctzll(rest)] = {chain, shift};
            detected |= hit;
          }
        }
        for (size_t lane = 0; lane < count; lane++)
          if ((detected >> (lane + 1)) & 1) found[open[first + lane]] = {number, first_bit[lane + 1]};
      }
    };
    std::vector<std::thread> pool;
    for (int thread = 0; thread < threads; thread++) pool.emplace_back(work);
    for (std::thread &thread : pool) thread.join();
    if (disagree) throw std::runtime_error("pattern " + std::to_string(number) + ": the serial good machine differs from its expected bits");
    int credited = 0;
    for (int index : open) credited += found[index].first == number;
    std::printf("pattern shifting: pattern %d, %zu faults, %d detected\n", number, open.size(), credited);
  }
}
