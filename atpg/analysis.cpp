#include "analysis.h"

#include <cstdio>
#include <fstream>
#include <map>

namespace {

// values of one cell's pins given by the caller
struct LocalReader {
  const Model &model;
  int base;
  const Val *pins;
  Val state;
  PinFaults none;
  LocalReader(const Model &m, int cell, const Val *values, Val s) : model(m), base(m.cell_pin0[cell]), pins(values), state(s) {}
  Val read(int pin) const { return pins[pin - base]; }
  void read_clock(int pin, Val &p, Val &l) const {
    p = pins[pin - base];
    l = v_x();
  }
  Val seq_state(int) const { return state; }
  Val port(int) const { return v_x(); }
  Val macro(int) const { return v_x(); }
  const PinFaults &pin_faults() const { return none; }
};

Val class_value(NetClass value) {
  switch (value) {
    case K0: return v_const(false);
    case K1: return v_const(true);
    default: return v_x();
  }
}

// lanes count the assignments of the free inputs: input j of the free ones
// takes bit j of the lane number, plus six bits of the word number above
Word lane_pattern(int bit, int word) {
  static const Word patterns[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                   0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  if (bit < 6) return patterns[bit];
  return ((word >> (bit - 6)) & 1) ? ALL : 0;
}

}  // namespace

const char *Analysis::step_name(int step) {
  static const char *names[] = {"unused", "tied", "constant", "outputs", "inputs", "off-chain", "regfile-write", "regfile-read"};
  return step <= STEPS ? names[step] : "none";
}

void Analysis::connectivity() {
  int pins = model.pin_count();
  used_pin.assign(pins, 0);
  used_net.assign(model.net_names.size(), 0);
  std::vector<int> stack;
  for (int cell : engine.chain_flops)
    for (int input = 0; input < model.type_of(cell).inputs; input++) stack.push_back(model.pin_of(cell, input));
  for (const std::vector<int> &chain : model.chains)
    for (int cell : chain)
      if (model.type_of(cell).kind == LATCH) {
        stack.push_back(model.pin_of(cell, 0));
        stack.push_back(model.pin_of(cell, 1));
      }
  for (const Port &port : model.ports)
    if (!port.input) stack.push_back(port.pin);
  while (!stack.empty()) {
    int pin = stack.back();
    stack.pop_back();
    if (used_pin[pin]) continue;
    used_pin[pin] = 1;
    int net = model.pin_net[pin];
    if (net < 0 || used_net[net]) continue;
    used_net[net] = 1;
    int node = model.net_driver[net];
    if (node < 0) continue;
    const Node &n = model.nodes[node];
    stack.push_back(n.pin);
    if (n.kind == N_PORT) continue;
    const CellType &type = model.type_of(n.cell);
    for (int input = 0; input < type.inputs; input++) stack.push_back(model.pin_of(n.cell, input));
  }
  // an output pin counts as used with its net
  for (const Node &n : model.nodes)
    if (n.net >= 0 && used_net[n.net]) used_pin[n.pin] = 1;
}

NetClass Analysis::source_class(int number, int node) const {
  const Node &n = model.nodes[node];
  if (n.kind == N_PORT) {
    const std::string &name = model.ports[n.cell].name;
    if (name == "clk_core" || name == "hclk") return FREE;
    if (number >= 2) {
      if (name == "scan_en" || name.rfind("scan_in[", 0) == 0) return K0;
      if (name == "scan_mode" || name == "rst_core_n" || name == "hresetn") return K1;
    }
    if (engine.input_slot[n.cell] >= 0) return FREE;
    return number >= 4 ? XX : FREE;
  }
  if (n.kind == N_FLOP) {
    if (engine.flop_slot[n.cell] >= 0) return FREE;
    return number >= 5 ? XX : FREE;
  }
  if (n.kind == N_MACRO) return number >= 7 ? XX : FREE;
  return FREE;
}

void Analysis::step(int number) {
  std::vector<NetClass> &cls = classes[number];
  cls.assign(model.net_names.size(), XX);
  auto net_class = [&](int pin) { int net = model.pin_net[pin]; return net < 0 ? XX : cls[net]; };

  // state of an asynchronous stage: free at first, then what shifting left
  auto async_state = [&](int cell) {
    if (number < 2) return FREE;
    Val value = engine.capture_start[model.seq_index[cell]];
    return (value.one & 1) ? K1 : (value.zero & 1) ? K0 : XX;
  };

  // evaluate a function of a cell's pins over every assignment of its free
  // pins; returns the lanes of each outcome folded over the words
  auto enumerate = [&](int cell, int inputs, const NetClass *input_class, NetClass state_class, int forced, int forced_value,
                       auto &&function, Word &any_known, Word &all_one, Word &all_zero, bool &sensitive) {
    int free_inputs[24], free_count = 0;
    for (int input = 0; input < inputs; input++)
      if (input_class[input] == FREE && input != forced) free_inputs[free_count++] = input;
    bool state_free = state_class == FREE;
    int total = free_count + (state_free ? 1 : 0);
    int words = total > 6 ? 1 << (total - 6) : 1;
    Word valid = total >= 6 ? ALL : ((Word(1) << (1 << total)) - 1);
    any_known = 0;
    all_one = 0;
    all_zero = 0;
    sensitive = false;
    for (int word = 0; word < words; word++) {
      Val values[24];
      for (int input = 0; input < inputs; input++) values[input] = class_value(input_class[input]);
      for (int bit = 0; bit < free_count; bit++) {
        Word pattern = lane_pattern(bit, word);
        values[free_inputs[bit]] = Val{pattern, ~pattern};
      }
      Val state = class_value(state_class);
      if (state_free) {
        Word pattern = lane_pattern(free_count, word);
        state = Val{pattern, ~pattern};
      }
      if (forced >= 0) {
        values[forced] = v_const(false);
        Val low = function(cell, values, state);
        values[forced] = v_const(true);
        Val high = function(cell, values, state);
        if (v_differ(low, high) & valid) sensitive = true;
        values[forced] = v_const(forced_value);
      }
      Val out = function(cell, values, state);
      any_known |= v_known(out) & valid;
      all_one |= out.one & valid;
      all_zero |= out.zero & valid;
    }
  };

  auto node_function = [&](int node) {
    return [this, node](int cell, const Val *values, Val state) {
      LocalReader reader(model, cell, values, state);
      const Node &n = model.nodes[node];
      if (n.kind == N_LATCH) return values[0];
      Output out = compute(model, reader, node);
      return model.clock_net[n.net] ? out.pulse : out.data;
    };
  };
  auto sink_function = [this](int cell, const Val *values, Val state) {
    LocalReader reader(model, cell, values, state);
    return next_state(model, reader, cell);
  };

  NetClass input_class[24];
  for (int node : model.order) {
    const Node &n = model.nodes[node];
    if (n.net < 0) continue;
    if (n.kind == N_PORT || n.kind == N_FLOP || n.kind == N_MACRO) {
      cls[n.net] = source_class(number, node);
      continue;
    }
    const CellType &type = model.type_of(n.cell);
    for (int input = 0; input < type.inputs; input++) input_class[input] = net_class(model.pin_of(n.cell, input));
    if (n.kind == N_LATCH) {
      cls[n.net] = input_class[0];
      continue;
    }
    NetClass state_class = n.kind == N_ASYNC ? async_state(n.cell) : XX;
    Word known, ones, zeros;
    bool sensitive;
    enumerate(n.cell, type.inputs, input_class, state_class, -1, 0, node_function(node), known, ones, zeros, sensitive);
    cls[n.net] = (NetClass)((zeros ? K0 : 0) | (ones ? K1 : 0));
  }

  // observability, from the observed points back
  std::vector<char> observed(model.net_names.size(), 0);
  std::vector<char> pin_observed(model.pin_count(), 0);
  auto sink_observed = [&](int cell) {
    Kind kind = model.type_of(cell).kind;
    if (kind == SDFF) return engine.flop_slot[cell] >= 0 || number < 5;
    if (kind == DFFASR) return number < 5;
    if (kind == MACRO) return number < 6;
    return false;
  };
  auto pin_sensitive = [&](int pin, bool sink, int node) {
    int cell = model.pin_cell[pin];
    const CellType &type = model.type_of(cell);
    int index = model.pin_index[pin];
    for (int input = 0; input < type.inputs; input++) input_class[input] = net_class(model.pin_of(cell, input));
    Word known, ones, zeros;
    bool sensitive;
    if (sink) {
      NetClass state_class = type.kind == DFFASR ? async_state(cell) : (engine.flop_slot[cell] >= 0 ? FREE : (number >= 5 ? XX : FREE));
      enumerate(cell, type.inputs, input_class, state_class, index, 0, sink_function, known, ones, zeros, sensitive);
    } else {
      if (model.nodes[node].kind == N_LATCH) return index == 0;
      NetClass state_class = model.nodes[node].kind == N_ASYNC ? async_state(cell) : XX;
      enumerate(cell, type.inputs, input_class, state_class, index, 0, node_function(node), known, ones, zeros, sensitive);
    }
    return sensitive;
  };
  auto load_observed = [&](int pin) -> bool {
    int cell = model.pin_cell[pin];
    if (cell < 0) return number < 3 || engine.output_slot[-1 - cell] >= 0;  // an output port
    const CellType &type = model.type_of(cell);
    const std::string &name = type.pins[model.pin_index[pin]];
    bool seen = false;
    if (type.kind == MACRO) return sink_observed(cell);
    if (type.kind == SDFF || type.kind == DFFASR)
      if (sink_observed(cell) && pin_sensitive(pin, true, -1)) seen = true;
    if (type.kind == SDFF) return seen;
    if (type.kind == DFFASR && name != "SETN" && name != "RESETN") return seen;
    int node0 = model.cell_node0[cell];
    for (int output = 0; output < type.outputs && !seen; output++) {
      const Node &n = model.nodes[node0 + output];
      if (n.net >= 0 && observed[n.net] && pin_sensitive(pin, false, node0 + output)) seen = true;
    }
    return seen;
  };
  for (int at = (int)model.order.size() - 1; at >= 0; at--) {
    const Node &n = model.nodes[model.order[at]];
    if (n.net < 0) continue;
    bool seen = false;
    for (int load : model.net_loads[n.net]) {
      bool here = load_observed(load);
      pin_observed[load] = here;
      seen = seen || here;
    }
    observed[n.net] = seen;
  }
  if (number == STEPS) final_observed = observed;

  for (int rep : faults.classes) {
    if (step_of[rep] != 255) continue;
    int pin = rep / 2, stuck = rep % 2;
    if (clock_fault[pin]) continue;
    NetClass site = net_class(pin);
    bool unready = stuck == 0 ? !(site & K1) : !(site & K0);
    bool hidden = model.pin_is_output(pin) ? !(model.pin_net[pin] >= 0 && observed[model.pin_net[pin]]) : !pin_observed[pin];
    if (unready || hidden) {
      step_of[rep] = number;
      cause_of[rep] = unready ? 0 : 1;
    }
  }
}

void Analysis::run() {
  connectivity();
  step_of.assign(faults.count, 255);
  cause_of.assign(faults.count, 0);
  clock_fault.assign(model.pin_count(), 0);
  for (int pin = 0; pin < model.pin_count(); pin++) {
    int net = model.pin_net[pin];
    if (net >= 0 && model.clock_net[net]) clock_fault[pin] = 1;
  }
  for (int rep : faults.classes)
    if (!used_pin[rep / 2]) step_of[rep] = 0;
  cell_redundant();
  structures();
  classes.resize(STEPS + 1);
  for (int number = 1; number <= STEPS; number++) step(number);
}

// a gate input whose net also drives another input of the same gate can be
// masked by it for every value (A2 and A3 of an AO32 on one net, stuck at 1):
// such a fault changes no output of the cell, so it is redundant in any frame
void Analysis::cell_redundant() {
  for (int cell = 0; cell < (int)model.cell_names.size(); cell++) {
    const CellType &type = model.type_of(cell);
    if (type.kind != COMB || type.inputs < 2) continue;
    int nets[24], net_count = 0, pin_net_index[24];
    bool shared = false;
    for (int input = 0; input < type.inputs; input++) {
      int net = model.pin_net[model.pin_of(cell, input)];
      int at = 0;
      while (at < net_count && nets[at] != net) at++;
      if (at == net_count) nets[net_count++] = net;
      else shared = true;
      pin_net_index[input] = at;
    }
    if (!shared || net_count > 12) continue;
    int words = net_count > 6 ? 1 << (net_count - 6) : 1;
    Word valid = net_count >= 6 ? ALL : ((Word(1) << (1 << net_count)) - 1);
    for (int input = 0; input < type.inputs; input++)
      for (int stuck = 0; stuck < 2; stuck++) {
        int fault = model.pin_of(cell, input) * 2 + stuck;
        int rep = faults.representative[fault];
        if (step_of[rep] != 255) continue;
        bool differs = false;
        for (int word = 0; word < words && !differs; word++) {
          Val values[24];
          for (int other = 0; other < type.inputs; other++) {
            Word pattern = lane_pattern(pin_net_index[other], word);
            values[other] = Val{pattern, ~pattern};
          }
          Val faulty[24];
          std::copy(values, values + type.inputs, faulty);
          faulty[input] = v_const(stuck == 1);
          for (int output = 0; output < type.outputs && !differs; output++)
            if (v_differ(run_program(type.programs[output], values), run_program(type.programs[output], faulty)) & valid)
              differs = true;
        }
        if (differs) continue;
        step_of[rep] = 1;
        cause_of[rep] = 3;
      }
  }
}

// pins of the register file structures: the macros' own pins, the inputs of
// the first gate that takes a macro's read data (the test multiplexer, whose
// select terms scan_mode holds) and the repeaters before it, and the cone
// that only the memory test's comparators read
void Analysis::structures() {
  structure.assign(model.pin_count(), 0);
  int cells = (int)model.cell_names.size();
  auto identity = [&](int cell) {
    const CellType &type = model.type_of(cell);
    return type.kind == COMB && type.inputs == 1 && type.outputs == 1;
  };
  std::vector<int> stack;
  for (int cell = 0; cell < cells; cell++) {
    const CellType &type = model.type_of(cell);
    if (type.kind != MACRO) continue;
    for (int pin = 0; pin < type.inputs + type.outputs; pin++) structure[model.pin_of(cell, pin)] = 1;
    for (int output = 0; output < type.outputs; output++) stack.push_back(model.pin_net[model.pin_of(cell, type.inputs + output)]);
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (net < 0) continue;
    for (int load : model.net_loads[net]) {
      int cell = model.pin_cell[load];
      if (cell < 0 || structure[load]) continue;
      structure[load] = 2;
      if (!identity(cell)) {
        const CellType &type = model.type_of(cell);
        for (int input = 0; input < type.inputs; input++)
          if (!structure[model.pin_of(cell, input)]) structure[model.pin_of(cell, input)] = 2;
        continue;
      }
      int out = model.pin_of(cell, 1);
      structure[out] = 2;
      stack.push_back(model.pin_net[out]);
    }
  }

  std::vector<char> compare(cells, 0);
  for (int cell : model.compare_cells) compare[cell] = 1;
  for (int at = (int)model.order.size() - 1; at >= 0; at--) {
    const Node &n = model.nodes[model.order[at]];
    if (n.kind != N_COMB || n.output != 0 || compare[n.cell]) continue;
    const CellType &type = model.type_of(n.cell);
    bool inside = true, any = false;
    for (int output = 0; output < type.outputs && inside; output++) {
      int net = model.pin_net[model.pin_of(n.cell, type.inputs + output)];
      if (net < 0) continue;
      for (int load : model.net_loads[net]) {
        int other = model.pin_cell[load];
        any = true;
        if (other < 0 || !compare[other]) inside = false;
      }
    }
    if (inside && any) compare[n.cell] = 1;
  }
  for (int cell = 0; cell < cells; cell++)
    if (compare[cell]) {
      const CellType &type = model.type_of(cell);
      for (int pin = 0; pin < type.inputs + type.outputs; pin++)
        if (!structure[model.pin_of(cell, pin)]) structure[model.pin_of(cell, pin)] = 3;
    }

  // an equivalence class takes the first structure of its members
  class_structure.assign(faults.count, 0);
  for (int fault = 0; fault < faults.count; fault++) {
    uint8_t here = structure[fault / 2];
    uint8_t &kept = class_structure[faults.representative[fault]];
    if (here && (!kept || here < kept)) kept = here;
  }
}

std::string Analysis::reason(int fault) const {
  int rep = faults.representative[fault];
  int step = step_of[rep];
  if (step == 255) return "";
  std::string name = step_name(step);
  if (step == 0) return name;
  if (step == 1) return cause_of[rep] == 3 ? "redundant" : cause_of[rep] == 0 ? "tied" : "tie-blocked";
  static const char *structure_names[] = {"", "regfile-pin", "test-mux", "bist-compare"};
  if (class_structure[rep]) return structure_names[class_structure[rep]];
  return name + (cause_of[rep] == 0 ? "-value" : "-blocked");
}

// faults that shifting cannot show either: a scan enable stuck low where the
// flop's functional input is always unknown, a clock gate whose clock is held
// high (its output keeps the gate's enable of power-up), and clock pins that
// reach only the register files.
std::string Analysis::shift_bound(int rep) const {
  int pin = rep / 2, stuck = rep % 2;
  int cell = model.pin_cell[pin];
  const std::vector<NetClass> &last = classes[STEPS];
  if (cell >= 0 && !model.pin_is_output(pin)) {
    const CellType &type = model.type_of(cell);
    const std::string &name = type.pins[model.pin_index[pin]];
    if (type.kind == SDFF && engine.flop_slot[cell] >= 0 && name == "SE" && stuck == 0) {
      int net = model.pin_net[model.pin_of(cell, 0)];
      if (net >= 0 && last[net] == XX) return "shift-unknown-data";
    }
    if (type.kind == ICG && name == "CLK" && stuck == 1) return "shift-gate-held";
  }
  if (clock_fault[pin] && macro_clock_only(pin)) return "regfile-clock";
  return "";
}

bool Analysis::macro_clock_only(int pin) const {
  std::vector<int> stack;
  int cell = model.pin_cell[pin];
  if (model.pin_is_output(pin) || cell < 0) {
    stack.push_back(model.pin_net[pin]);
  } else {
    const CellType &type = model.type_of(cell);
    if (type.kind == MACRO) return true;
    if (type.kind != COMB && type.kind != ICG) return false;
    stack.push_back(model.nodes[model.cell_node0[cell]].net);
  }
  int visited = 0;
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (net < 0) continue;
    if (++visited > 200) return false;
    for (int load : model.net_loads[net]) {
      int other = model.pin_cell[load];
      if (other < 0) return false;
      const CellType &type = model.type_of(other);
      if (type.kind == MACRO) continue;
      if (type.kind != COMB && !(type.kind == ICG && type.pins[model.pin_index[load]] == "CLK")) return false;
      stack.push_back(model.nodes[model.cell_node0[other]].net);
    }
  }
  return true;
}

void Analysis::write(const std::string &path) const {
  std::ofstream out(path);
  std::map<std::string, std::pair<long, long>> counts;  // cause -> collapsed, uncollapsed
  long clock_count = 0, clock_all = 0, total = 0;
  for (int fault = 0; fault < faults.count; fault++) {
    int rep = faults.representative[fault];
    bool is_rep = rep == fault;
    std::string cause = reason(fault);
    std::string bound = shift_bound(rep);
    if (!bound.empty()) cause = bound;
    else if (engine.shift_pin[rep / 2] && !cause.empty() && step_of[rep] >= 2) cause = "scan-path:" + cause;
    if (cause.empty() && clock_fault[rep / 2]) {
      clock_all++;
      clock_count += is_rep;
      continue;
    }
    if (cause.empty()) cause = "free";
    if (cause == "redundant") cause = "cell-redundant";
    counts[cause].first += is_rep;
    counts[cause].second++;
    total++;
  }
  out << "cause collapsed uncollapsed\n";
  for (const auto &[cause, count] : counts) out << cause << " " << count.first << " " << count.second << "\n";
  out << "clock-network " << clock_count << " " << clock_all << "\n";
  out << "faults " << faults.classes.size() << " " << faults.count << "\n";
}
