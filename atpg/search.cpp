#include "search.h"

#include <algorithm>
#include <climits>
#include <cstdio>

namespace {

constexpr int FAR = INT_MAX / 4;

bool is_d(Val value) { return ((value.one & 1) && (value.zero & 2)) || ((value.zero & 1) && (value.one & 2)); }
bool settled_equal(Val value) {
  return ((value.one & 3) == 3) || ((value.zero & 3) == 3);
}
int good_lane(Val value) { return (value.one & 1) ? 1 : (value.zero & 1) ? 0 : -1; }

// the search's values with one net, or a cell's state, tried at a value
struct Trial {
  const Sim &sim;
  int net, cell;
  Val value;
  const std::vector<int> *nets = nullptr;  // several nets at once
  const std::vector<Val> *values = nullptr;
  bool hit(int at, Val &out) const {
    int on = sim.model.pin_net[at];
    if (on < 0) return false;
    if (on == net) {
      out = value;
      return true;
    }
    if (nets)
      for (size_t index = 0; index < nets->size(); index++)
        if ((*nets)[index] == on) {
          out = (*values)[index];
          return true;
        }
    return false;
  }
  Val read(int at) const {
    Val over;
    return hit(at, over) ? sim.faults.apply(at, over) : sim.read(at);
  }
  void read_clock(int at, Val &p, Val &l) const {
    Val over;
    if (hit(at, over)) {
      p = over;
      l = v_x();
      sim.faults.apply_clock(at, p, l);
    } else {
      sim.read_clock(at, p, l);
    }
  }
  Val seq_state(int at) const { return at == cell ? value : sim.seq_state(at); }
  Val port(int index) const { return sim.port(index); }
  Val macro(int node) const { return sim.macro(node); }
  const PinFaults &pin_faults() const { return sim.faults; }
};

void node_inputs(const Model &model, int node, std::vector<int> &pins) {
  const Node &n = model.nodes[node];
  pins.clear();
  if (n.kind == N_PORT || n.kind == N_FLOP || n.kind == N_MACRO) return;
  const CellType &type = model.type_of(n.cell);
  for (int input = 0; input < type.inputs; input++) {
    if (n.kind == N_ASYNC && type.pins[input] != "SETN" && type.pins[input] != "RESETN") continue;
    pins.push_back(model.pin_of(n.cell, input));
  }
}

}  // namespace

Search::Search(const Engine &e, bool free, int backtrack_limit)
    : engine(e), model(e.model), free_sources(free), limit(backtrack_limit), sim(e.model) {
  node_source.assign(model.nodes.size(), -1);
  cell_source.assign(model.cell_names.size(), -1);
  if (free) {
    for (int cell : model.seq_cells) sources.push_back({0, cell});
    for (int index = 0; index < (int)model.ports.size(); index++)
      if (model.ports[index].input) sources.push_back({1, index});
    for (int node = 0; node < (int)model.nodes.size(); node++)
      if (model.nodes[node].kind == N_MACRO) sources.push_back({2, node});
    sim.macro_value.assign(model.nodes.size(), v_x());
  } else {
    for (int cell : engine.chain_flops) sources.push_back({0, cell});
    for (int port : engine.pattern_inputs) sources.push_back({1, port});
  }
  port_node.assign(model.ports.size(), -1);
  for (int node = 0; node < (int)model.nodes.size(); node++)
    if (model.nodes[node].kind == N_PORT) port_node[model.nodes[node].cell] = node;
  for (int index = 0; index < (int)sources.size(); index++) {
    const Source &source = sources[index];
    if (source.kind == 0) {
      cell_source[source.index] = index;
      node_source[model.cell_node0[source.index]] = index;
    } else if (source.kind == 1) {
      node_source[port_node[source.index]] = index;
    } else {
      node_source[source.index] = index;
    }
  }
  value.assign(sources.size(), -1);
  reach_stamp.assign(model.net_names.size(), 0);
  reach_value.assign(model.net_names.size(), 0);
  path_stamp.assign(model.net_names.size(), 0);
  path_value.assign(model.net_names.size(), 0);

  // levels to a source, and to an observed point
  cost.assign(model.net_names.size(), FAR);
  std::vector<int> pins;
  for (int node : model.order) {
    const Node &n = model.nodes[node];
    if (n.net < 0) continue;
    int best = FAR;
    if (node_source[node] >= 0) best = 0;
    if (n.kind != N_FLOP && n.kind != N_PORT && n.kind != N_MACRO) {
      node_inputs(model, node, pins);
      for (int pin : pins) {
        int net = model.pin_net[pin];
        if (net >= 0 && cost[net] < FAR) best = std::min(best, cost[net] + 1);
      }
    }
    cost[n.net] = best;
  }
  // stems: a buffer or inverter output stands for its input, so that a
  // cell fed by a net and its inverted copy (the usual mapping of XOR into
  // AO and OA cells) is tried with both pins consistent
  stem.resize(model.net_names.size());
  inverted.assign(model.net_names.size(), 0);
  for (int net = 0; net < (int)stem.size(); net++) stem[net] = net;
  for (int node : model.order) {
    const Node &n = model.nodes[node];
    if (n.kind != N_COMB || n.net < 0 || model.clock_net[n.net]) continue;
    const CellType &type = model.type_of(n.cell);
    if (type.inputs != 1 || type.outputs != 1) continue;
    const std::vector<int16_t> &program = type.programs[0];
    bool copy = program.size() == 1 && program[0] == OP_IN;
    bool invert = program.size() == 2 && program[0] == OP_IN && program[1] == OP_NOT;
    int input = model.pin_net[model.pin_of(n.cell, 0)];
    if ((!copy && !invert) || input < 0 || model.clock_net[input]) continue;
    stem[n.net] = stem[input];
    inverted[n.net] = inverted[input] ^ (invert ? 1 : 0);
  }

  distance.assign(model.net_names.size(), FAR);
  for (int cell = 0; cell < (int)model.cell_names.size(); cell++) {
    const CellType &type = model.type_of(cell);
    bool sink = (type.kind == SDFF && (free || engine.flop_slot[cell] >= 0)) ||
                (free && (type.kind == DFFASR || type.kind == LATCH || type.kind == MACRO));
    if (!sink) continue;
    for (int input = 0; input < type.inputs; input++) {
      int net = model.pin_net[model.pin_of(cell, input)];
      if (net >= 0) distance[net] = 0;
    }
  }
  for (int index = 0; index < (int)model.ports.size(); index++)
    if (!model.ports[index].input && (free || e.output_slot[index] >= 0)) distance[model.ports[index].net] = 0;
  for (int at = (int)model.order.size() - 1; at >= 0; at--) {
    int node = model.order[at];
    const Node &n = model.nodes[node];
    if (n.net < 0 || distance[n.net] >= FAR) continue;
    node_inputs(model, node, pins);
    for (int pin : pins) {
      int net = model.pin_net[pin];
      if (net >= 0) distance[net] = std::min(distance[net], distance[n.net] + 1);
    }
  }
}

Val Search::source_word(int to) const {
  if (to < 0) return v_x();
  return v_const(to == 1);
}

void Search::prepare() {
  sim.faults.clear();
  sim.faults.add(fault_pin, stuck, Word(2));
  for (int index = 0; index < (int)model.ports.size(); index++) {
    const Port &port = model.ports[index];
    if (!port.input) continue;
    Val word = v_x();
    if (!free_sources) {
      if (port.name == "clk_core") word = v_const(clock == 0);
      else if (port.name == "hclk") word = v_const(clock == 1);
      else if (port.name == "scan_en" || port.name.rfind("scan_in[", 0) == 0) word = v_const(false);
      else if (port.name == "scan_mode" || port.name == "rst_core_n" || port.name == "hresetn") word = v_const(true);
    }
    sim.port_value[index] = word;
  }
  if (free_sources) {
    for (Val &state : sim.state) state = v_x();
    for (Val &macro : sim.macro_value) macro = v_x();
  } else {
    sim.state = engine.capture_start;
    for (int cell : engine.chain_flops) sim.state[model.seq_index[cell]] = v_x();
  }
  std::fill(value.begin(), value.end(), -1);
  for (int node : model.order) sim.store(node, compute(model, sim, node));
}

void Search::set_source(int source, int to) {
  value[source] = (int8_t)to;
  const Source &s = sources[source];
  std::vector<int> seeds;
  Val word = source_word(to);
  if (s.kind == 0) {
    sim.state[model.seq_index[s.index]] = word;
    seeds.push_back(model.cell_node0[s.index]);
  } else if (s.kind == 1) {
    sim.port_value[s.index] = word;
    seeds.push_back(port_node[s.index]);
  } else {
    sim.macro_value[s.index] = word;
    seeds.push_back(s.index);
  }
  propagate(seeds);
}

void Search::propagate(std::vector<int> &heap) {
  auto later = [&](int a, int b) { return model.nodes[a].rank > model.nodes[b].rank; };
  stamp++;
  static thread_local std::vector<int> scheduled;
  if (scheduled.size() != model.nodes.size()) scheduled.assign(model.nodes.size(), 0);
  static thread_local int generation = 0;
  generation++;
  for (int node : heap) scheduled[node] = generation;
  std::make_heap(heap.begin(), heap.end(), later);
  while (!heap.empty()) {
    std::pop_heap(heap.begin(), heap.end(), later);
    int node = heap.back();
    heap.pop_back();
    const Node &n = model.nodes[node];
    if (n.net < 0) continue;
    Output out = compute(model, sim, node);
    bool clock = model.clock_net[n.net];
    bool changed = clock ? (out.pulse != sim.pulse[n.net] || out.level != sim.level[n.net]) : out.data != sim.data[n.net];
    if (!changed) continue;
    sim.store(node, out);
    for (int load : model.net_loads[n.net]) {
      int cell = model.pin_cell[load];
      if (cell < 0) continue;
      const CellType &type = model.type_of(cell);
      if (type.kind == SDFF || type.kind == MACRO) continue;
      if (type.kind == DFFASR) {
        const std::string &name = type.pins[model.pin_index[load]];
        if (name != "SETN" && name != "RESETN") continue;
      }
      for (int output = 0; output < type.outputs; output++) {
        int next = model.cell_node0[cell] + output;
        if (scheduled[next] == generation) continue;
        scheduled[next] = generation;
        heap.push_back(next);
        std::push_heap(heap.begin(), heap.end(), later);
      }
    }
  }
}

bool Search::observed_port(int pin) const {
  int index = -1 - model.pin_cell[pin];
  return free_sources ? !model.ports[index].input : engine.output_slot[index] >= 0;
}

bool Search::observed_cell(int cell) const {
  Kind kind = model.type_of(cell).kind;
  if (free_sources) return kind == SDFF || kind == DFFASR || kind == LATCH || kind == MACRO;
  return kind == SDFF && engine.flop_slot[cell] >= 0;
}

// 1 detected, -1 no test below this point, 0 objectives to try
int Search::status(std::vector<std::pair<int, int>> &objectives) {
  objectives.clear();
  int site_net = model.pin_net[fault_pin];
  if (site_net < 0) return -1;
  int good = good_lane(model.clock_net[site_net] ? sim.pulse[site_net] : sim.data[site_net]);
  if (good == stuck) return -1;
  if (good < 0) {
    objectives.push_back({site_net, 1 - stuck});
    return 0;
  }

  // the frontier: cells that a difference reaches and that do not yet decide
  struct Entry {
    int cell, node, distance;
  };
  std::vector<Entry> frontier;
  std::vector<int> queue;
  static thread_local std::vector<int> seen_net, seen_cell;
  static thread_local int generation = 0;
  if (seen_net.size() != model.net_names.size()) seen_net.assign(model.net_names.size(), 0);
  if (seen_cell.size() != model.cell_names.size()) seen_cell.assign(model.cell_names.size(), 0);
  generation++;
  path_generation++;
  bool found = false;

  auto visit_cell = [&](int cell) {
    if (seen_cell[cell] == generation) return;
    seen_cell[cell] = generation;
    const CellType &type = model.type_of(cell);
    if (type.kind == MACRO) {
      if (!free_sources) return;
      for (int input = 0; input < type.inputs; input++)
        if (is_d(sim.read(model.pin_of(cell, input)))) found = true;
      return;
    }
    if ((type.kind == SDFF || type.kind == DFFASR || type.kind == LATCH) && observed_cell(cell)) {
      Val next = next_state(model, sim, cell);
      if (is_d(next)) found = true;
      else if (!settled_equal(next)) frontier.push_back({cell, -1, 0});
    }
    if (type.kind == SDFF) return;
    for (int output = 0; output < type.outputs; output++) {
      int node = model.cell_node0[cell] + output;
      const Node &n = model.nodes[node];
      if (n.net < 0) continue;
      Val out = model.clock_net[n.net] ? sim.pulse[n.net] : sim.data[n.net];
      if (is_d(out)) {
        if (seen_net[n.net] != generation) {
          seen_net[n.net] = generation;
          queue.push_back(n.net);
        }
      } else if (!settled_equal(out) && (!observable || (*observable)[n.net]) && open_path(n.net)) {
        frontier.push_back({cell, node, distance[n.net]});
      }
    }
  };

  if (model.pin_is_output(fault_pin)) {
    seen_net[site_net] = generation;
    queue.push_back(site_net);
  } else if (model.pin_cell[fault_pin] >= 0) {
    visit_cell(model.pin_cell[fault_pin]);
  } else if (observed_port(fault_pin)) {
    found = is_d(sim.faults.apply(fault_pin, sim.data[site_net]));
  }
  while (!queue.empty() && !found) {
    int net = queue.back();
    queue.pop_back();
    for (int load : model.net_loads[net]) {
      int cell = model.pin_cell[load];
      if (cell < 0) {
        if (observed_port(load) && is_d(sim.faults.apply(load, sim.data[net]))) found = true;
        continue;
      }
      const CellType &type = model.type_of(cell);
      if (type.kind == DFFASR && seen_cell[cell] == generation) continue;
      visit_cell(cell);
    }
  }
  if (found) return 1;
  if (frontier.empty()) return -1;
  std::stable_sort(frontier.begin(), frontier.end(), [](const Entry &a, const Entry &b) { return a.distance < b.distance; });

  struct Choice {
    int net, want, cost;
  };
  std::vector<Choice> choices;
  std::vector<int> nets, stems;
  std::vector<std::vector<int>> members;
  std::vector<Val> values;
  for (const Entry &entry : frontier) {
    const CellType &type = model.type_of(entry.cell);
    auto evaluate = [&](const Trial &trial) {
      if (entry.node < 0) return next_state(model, trial, entry.cell);
      Output out = compute(model, trial, entry.node);
      return model.clock_net[model.nodes[entry.node].net] ? out.pulse : out.data;
    };
    // the side inputs still open, one entry a net since pins may share one
    nets.clear();
    bool pending = false;
    for (int input = 0; input < type.inputs; input++) {
      int pin = model.pin_of(entry.cell, input);
      int net = model.pin_net[pin];
      if (net < 0 || std::find(nets.begin(), nets.end(), net) != nets.end()) continue;
      Val now = model.clock_net[net] ? sim.pulse[net] : sim.data[net];
      if (is_d(now) || !controllable(net)) continue;
      if (good_lane(now) >= 0) pending = true;  // the faulty value may still settle
      else nets.push_back(net);
    }
    // the cell's own state, where it is still open, is one more input
    int state_source = -1;
    if (model.type_of(entry.cell).kind != COMB && model.type_of(entry.cell).kind != ICG) {
      int source = cell_source[entry.cell];
      if (source >= 0 && value[source] < 0) state_source = source;
    }
    // nets copied from one stem take one value between them
    group_inputs(nets, stems, members);
    if ((stems.empty() && state_source < 0) || stems.size() > 10) continue;
    // the cheapest assignment of them that passes the difference
    // or, where none passes it yet, one that leaves the output open
    int best = -1, best_cost = FAR, open = -1, open_cost = FAR;
    values.assign(nets.size(), v_x());
    int width = (int)stems.size() + (state_source >= 0 ? 1 : 0);
    for (int combination = 0; combination < (1 << width); combination++) {
      int total = 0;
      for (size_t group = 0; group < stems.size(); group++) {
        int bit = (combination >> group) & 1;
        for (int member : members[group]) {
          size_t index = std::find(nets.begin(), nets.end(), member) - nets.begin();
          values[index] = v_const((bit ^ inverted[member]) == 1);
        }
        total += std::min(cost[stems[group]], 1000);
      }
      total += noise();
      Val state = state_source >= 0 ? v_const((combination >> stems.size()) & 1) : v_x();
      Trial trial{sim, -1, state_source >= 0 ? entry.cell : -1, state, &nets, &values};
      Val out = evaluate(trial);
      if (is_d(out)) {
        if (total < best_cost) {
          best_cost = total;
          best = combination;
        }
      } else if (!settled_equal(out) && total < open_cost) {
        open_cost = total;
        open = combination;
      }
    }
    // with no combination passing it and nothing else to settle, the entry
    // can never pass the difference
    if (best < 0 && (pending || state_source >= 0)) best = open;
    if (best < 0) continue;
    size_t before = choices.size();
    for (size_t group = 0; group < stems.size(); group++)
      choices.push_back({stems[group], (best >> group) & 1, cost[stems[group]]});
    if (state_source >= 0) choices.push_back({-1 - state_source, (best >> stems.size()) & 1, 0});
    // the hardest first, so that a conflict shows early
    std::stable_sort(choices.begin() + before, choices.end(), [](const Choice &a, const Choice &b) { return a.cost > b.cost; });
  }
  for (const Choice &choice : choices) objectives.push_back({choice.net, choice.want});
  return objectives.empty() ? -1 : 0;
}

void Search::group_inputs(const std::vector<int> &input_nets, std::vector<int> &stems,
                          std::vector<std::vector<int>> &members) {
  stems.clear();
  members.clear();
  for (int net : input_nets) {
    int root = stem[net];
    size_t at = std::find(stems.begin(), stems.end(), root) - stems.begin();
    if (at == stems.size()) {
      stems.push_back(root);
      members.emplace_back();
    }
    members[at].push_back(net);
  }
}

// an observed cell can still take a difference at this pin: a flop whose
// clock is known not to pulse keeps its state, and a known scan enable
// passes one data pin only
bool Search::captures(int cell, int pin) const {
  const CellType &type = model.type_of(cell);
  if (type.kind != SDFF) return true;
  int base = model.cell_pin0[cell];
  Val pulse, level;
  sim.read_clock(base + 3, pulse, level);
  if ((pulse.zero & 3) == 3) return false;
  Val enable = sim.read(base + 2);
  if (pin == base && (enable.one & 3) == 3) return false;
  if (pin == base + 1 && (enable.zero & 3) == 3) return false;

  // D is taken only with the scan enable low, and where that same signal is
  // the clock gate's test enable, the gate then pulses only on its ENA
  int gate = model.flop_icg[cell];
  if (pin != base || gate < 0) return true;
  int gate_base = model.cell_pin0[gate];
  int flop_enable = model.pin_net[base + 2], gate_enable = model.pin_net[gate_base + 2];
  int site = model.pin_net[fault_pin];
  if (flop_enable < 0 || gate_enable < 0 || stem[flop_enable] != stem[gate_enable] ||
      inverted[flop_enable] != inverted[gate_enable] || (site >= 0 && stem[site] == stem[flop_enable]))
    return true;
  Val function_enable = sim.read(gate_base + 1);
  return (function_enable.zero & 3) != 3;
}

// a path of nets still open from this one to an observed point, without
// which a frontier cell can pass the difference nowhere
bool Search::open_path(int net) {
  if (path_stamp[net] == path_generation) return path_value[net];
  path_stamp[net] = path_generation;
  path_value[net] = 0;
  bool result = false;
  for (int load : model.net_loads[net]) {
    int cell = model.pin_cell[load];
    if (cell < 0) {
      result = observed_port(load);
    } else if (observed_cell(cell)) {
      result = captures(cell, load);
    } else {
      const CellType &type = model.type_of(cell);
      if (type.kind == SDFF || type.kind == MACRO) continue;
      for (int output = 0; output < type.outputs && !result; output++) {
        const Node &n = model.nodes[model.cell_node0[cell] + output];
        if (n.net < 0) continue;
        Val out = model.clock_net[n.net] ? sim.pulse[n.net] : sim.data[n.net];
        if (!settled_equal(out) && open_path(n.net)) result = true;
      }
    }
    if (result) break;
  }
  path_value[net] = result;
  return result;
}

bool Search::controllable(int net) {
  if (net < 0) return false;
  if (reach_stamp[net] == stamp) return reach_value[net];
  reach_stamp[net] = stamp;
  reach_value[net] = 0;
  Val now = model.clock_net[net] ? sim.pulse[net] : sim.data[net];
  if (((now.one | now.zero) & 3) == 3) return false;
  int node = model.net_driver[net];
  if (node < 0) return false;
  const Node &n = model.nodes[node];
  bool result = false;
  int source = node_source[node];
  if (n.kind == N_FLOP || n.kind == N_PORT || n.kind == N_MACRO) {
    result = source >= 0 && value[source] < 0;
  } else {
    if (source >= 0 && value[source] < 0) result = true;
    std::vector<int> pins;
    node_inputs(model, node, pins);
    for (int pin : pins)
      if (!result && controllable(model.pin_net[pin])) result = true;
  }
  reach_value[net] = result;
  return result;
}

bool Search::backtrace(int net, int want, int &source, int &source_value) {
  std::vector<int> pins, input_nets, stems;
  std::vector<std::vector<int>> members;
  std::vector<Val> member_values;
  for (int depth = 0; depth < 100000; depth++) {
    if (net < 0) return false;
    int node = model.net_driver[net];
    if (node < 0) return false;
    const Node &n = model.nodes[node];
    int own = node_source[node];
    if (n.kind == N_FLOP || n.kind == N_PORT || n.kind == N_MACRO) {
      if (own < 0 || value[own] >= 0) return false;
      source = own;
      source_value = n.kind == N_FLOP ? 1 - want : want;
      return true;
    }
    node_inputs(model, node, pins);
    int best_net = -1, best_want = 0, best_strength = 0, best_cost = FAR;
    bool best_state = false;
    auto consider = [&](const Trial &trial, int input_net, int input_want, int input_cost, bool state) {
      Output out = compute(model, trial, node);
      int got = good_lane(model.clock_net[n.net] ? out.pulse : out.data);
      int strength = got == want ? 2 : got < 0 ? 1 : 0;
      bool better = strength == 2 ? input_cost < best_cost : input_cost > best_cost || best_cost == FAR;
      if (strength > best_strength || (strength == best_strength && strength > 0 && better)) {
        best_strength = strength;
        best_cost = input_cost;
        best_net = input_net;
        best_want = input_want;
        best_state = state;
      }
    };
    input_nets.clear();
    for (int pin : pins) {
      int input_net = model.pin_net[pin];
      if (input_net < 0 || std::find(input_nets.begin(), input_nets.end(), input_net) != input_nets.end()) continue;
      if (controllable(input_net)) input_nets.push_back(input_net);
    }
    group_inputs(input_nets, stems, members);
    for (size_t group = 0; group < stems.size(); group++) {
      int root = stems[group];
      if (!controllable(root)) continue;
      for (int input_want = 0; input_want < 2; input_want++) {
        member_values.clear();
        for (int member : members[group]) member_values.push_back(v_const((input_want ^ inverted[member]) == 1));
        consider(Trial{sim, -1, -1, v_x(), &members[group], &member_values}, root, input_want, cost[root] + noise(), false);
      }
    }
    if (own >= 0 && value[own] < 0)
      for (int input_want = 0; input_want < 2; input_want++)
        consider(Trial{sim, -1, n.cell, v_const(input_want == 1)}, -1, input_want, 0, true);
    if (best_strength == 0) return false;
    if (best_state) {
      source = own;
      source_value = best_want;
      return true;
    }
    net = best_net;
    want = best_want;
  }
  return false;
}

Search::Result Search::run(int fault, int capture_clock) {
  fault_pin = fault / 2;
  stuck = fault % 2;
  clock = capture_clock;
  prepare();
  struct Decision {
    int source, value;
    bool flipped;
  };
  std::vector<Decision> decisions;
  std::vector<std::pair<int, int>> objectives;
  backtracks = 0;
  for (;;) {
    stamp++;
    int state = status(objectives);
    if (verbose)
      std::printf("  depth %zu state %d objectives %zu backtracks %ld\n", decisions.size(), state, objectives.size(), backtracks);
    if (state == 1) return FOUND;
    bool decided = false;
    if (state == 0) {
      for (const auto &[net, want] : objectives) {
        int source = -1, source_value = 0;
        if (net < 0) {
          source = -1 - net;
          if (value[source] >= 0) continue;
          source_value = want;
        } else if (!controllable(net) || !backtrace(net, want, source, source_value)) {
          continue;
        }
        if (verbose)
          std::printf("    objective %s=%d -> source %d (%s) = %d\n", net >= 0 ? model.net_names[net].c_str() : "state", want, source,
                      sources[source].kind == 0 ? model.cell_names[sources[source].index].c_str()
                      : sources[source].kind == 1 ? model.ports[sources[source].index].name.c_str() : "macro", source_value);
        decisions.push_back({source, source_value, false});
        set_source(source, source_value);
        decided = true;
        break;
      }
    }
    if (decided) continue;
    while (!decisions.empty() && decisions.back().flipped) {
      set_source(decisions.back().source, -1);
      decisions.pop_back();
    }
    if (decisions.empty()) return UNTESTABLE;
    if (++backtracks > limit) return ABORTED;
    Decision &last = decisions.back();
    last.value ^= 1;
    last.flipped = true;
    set_source(last.source, last.value);
  }
}

void Search::cube(std::vector<int8_t> &load) const {
  load.assign(engine.load_width(), -1);
  for (size_t index = 0; index < sources.size(); index++) {
    const Source &source = sources[index];
    if (source.kind == 1) {
      int input = engine.input_slot[source.index];
      if (input >= 0) load[engine.chain_flops.size() + input] = value[index];
      continue;
    }
    if (source.kind != 0) continue;
    int slot = engine.flop_slot[source.index];
    if (slot >= 0) load[slot] = value[index];
  }
}
