#include <algorithm>
#include <functional>

#include "engine.h"

void Engine::setup_capture() {
  flop_slot.assign(model.cell_names.size(), -1);
  for (const std::vector<int> &chain : model.chains)
    for (int cell : chain)
      if (model.type_of(cell).kind == SDFF) {
        flop_slot[cell] = (int)chain_flops.size();
        chain_flops.push_back(cell);
      }
  // after the load, cells off the chains keep what shifting left in them,
  // but for the flops, whose functional inputs then were unknown
  capture_start = settled;
  for (int cell : model.seq_cells) {
    int index = model.seq_index[cell];
    Kind kind = model.type_of(cell).kind;
    if (kind == LATCH || (kind == SDFF && flop_slot[cell] < 0)) capture_start[index] = v_x();
  }
}

bool Engine::functional_port(const std::string &name) {
  static const char *test_ports[] = {"clk_core", "hclk", "scan_en", "scan_mode", "rst_core_n", "hresetn"};
  for (const char *test_port : test_ports)
    if (name == test_port) return false;
  return name.rfind("scan_in[", 0) != 0 && name.rfind("scan_out[", 0) != 0;
}

void Engine::setup_ports() {
  ports_controlled = model.ports_mode == "controlled";
  input_slot.assign(model.ports.size(), -1);
  output_slot.assign(model.ports.size(), -1);
  if (!ports_controlled) return;
  for (int index = 0; index < (int)model.ports.size(); index++) {
    const Port &port = model.ports[index];
    if (!functional_port(port.name)) continue;
    if (port.input) {
      input_slot[index] = (int)pattern_inputs.size();
      pattern_inputs.push_back(index);
    } else {
      output_slot[index] = (int)strobed_outputs.size();
      strobed_outputs.push_back(index);
    }
  }
}

void Engine::capture_ports(Sim &sim, Word core_lanes, Word hclk_lanes, const std::vector<const Pattern *> *block) const {
  for (int index = 0; index < (int)model.ports.size(); index++) {
    const Port &port = model.ports[index];
    if (!port.input) continue;
    Val value = v_x();
    if (input_slot[index] >= 0 && block) {
      Word ones = 0;
      size_t slot = chain_flops.size() + input_slot[index];
      for (size_t lane = 0; lane < block->size(); lane++)
        if ((*block)[lane]->load[slot]) ones |= Word(1) << lane;
      value = Val{ones, ~ones};
    } else if (port.name == "clk_core") value = Val{core_lanes, ~core_lanes};
    else if (port.name == "hclk") value = Val{hclk_lanes, ~hclk_lanes};
    else if (port.name == "scan_en") value = v_const(false);
    else if (port.name == "scan_mode" || port.name == "rst_core_n" || port.name == "hresetn") value = v_const(true);
    else if (port.name.rfind("scan_in[", 0) == 0) value = v_const(false);
    sim.port_value[index] = value;
  }
}

// the good machine for up to 64 patterns, one a lane
void Engine::capture_good(Sim &sim, const std::vector<const Pattern *> &block, std::vector<Val> &next) const {
  Word core = 0, hclk = 0;
  for (size_t lane = 0; lane < block.size(); lane++) (block[lane]->clock ? hclk : core) |= Word(1) << lane;
  capture_ports(sim, core, hclk, &block);
  sim.state = capture_start;
  for (size_t slot = 0; slot < chain_flops.size(); slot++) {
    Word ones = 0;
    for (size_t lane = 0; lane < block.size(); lane++)
      if (block[lane]->load[slot]) ones |= Word(1) << lane;
    sim.state[model.seq_index[chain_flops[slot]]] = Val{ones, ~ones};
  }
  for (int node : model.order) sim.store(node, compute(model, sim, node));
  next.resize(chain_flops.size());
  for (size_t slot = 0; slot < chain_flops.size(); slot++) next[slot] = next_state(model, sim, chain_flops[slot]);
}

// single fault over the block: events from the site in rank order
Word Engine::fault_simulate(Overlay &overlay, const std::vector<Val> &good_next, int fault, int *first_cell) const {
  const Sim &good = *overlay.good;
  overlay.current++;
  overlay.faults.clear();
  int pin = fault / 2;
  overlay.faults.add(pin, fault % 2, ALL);
  std::vector<int> &heap = overlay.heap;
  std::vector<int> &cells = overlay.cells;
  heap.clear();
  cells.clear();
  auto later = [&](int a, int b) { return model.nodes[a].rank > model.nodes[b].rank; };
  auto schedule = [&](int node) {
    if (overlay.node_stamp[node] == overlay.current) return;
    overlay.node_stamp[node] = overlay.current;
    heap.push_back(node);
    std::push_heap(heap.begin(), heap.end(), later);
  };
  std::vector<int> &outputs = overlay.outputs;
  outputs.clear();
  auto reach = [&](int load) {
    int cell = model.pin_cell[load];
    if (cell < 0) {
      if (output_slot[-1 - cell] >= 0) outputs.push_back(load);
      return;
    }
    const CellType &type = model.type_of(cell);
    int node0 = model.cell_node0[cell];
    switch (type.kind) {
      case COMB:
      case ICG:
        for (int output = 0; output < type.outputs; output++) schedule(node0 + output);
        break;
      case LATCH:
      case DFFASR:
        schedule(node0);
        [[fallthrough]];
      case SDFF:
        if (overlay.cell_stamp[cell] != overlay.current) {
          overlay.cell_stamp[cell] = overlay.current;
          cells.push_back(cell);
        }
        break;
      default:
        break;
    }
  };
  if (model.pin_is_output(pin)) {
    int net = model.pin_net[pin];
    if (net >= 0 && model.net_driver[net] >= 0) schedule(model.net_driver[net]);
  } else {
    reach(pin);
  }
  while (!heap.empty()) {
    std::pop_heap(heap.begin(), heap.end(), later);
    int node = heap.back();
    heap.pop_back();
    const Node &n = model.nodes[node];
    if (n.net < 0) continue;
    Output out = compute(model, overlay, node);
    bool clock = model.clock_net[n.net];
    bool changed = clock ? (out.pulse != good.pulse[n.net] || out.level != good.level[n.net]) : out.data != good.data[n.net];
    if (!changed) continue;
    overlay.stamp[n.net] = overlay.current;
    overlay.data[n.net] = out.data;
    overlay.pulse[n.net] = out.pulse;
    overlay.level[n.net] = out.level;
    for (int load : model.net_loads[n.net]) reach(load);
  }
  Word detected = 0;
  for (int cell : cells) {
    int slot = flop_slot[cell];
    if (slot < 0) continue;
    Val faulty = next_state(model, overlay, cell);
    Word hit = v_differ(good_next[slot], faulty) & ~detected;
    if (!hit) continue;
    detected |= hit;
    if (first_cell)
      for (Word rest = hit; rest; rest &= rest - 1) first_cell[__builtin_ctzll(rest)] = cell;
  }
  // an output strobed before the pulse shows the frame that the flops capture
  for (int load : outputs) {
    int net = model.pin_net[load];
    Val faulty = overlay.read(load);
    Word hit = v_differ(faulty, good.faults.apply(load, good.data[net])) & ~detected;
    if (!hit) continue;
    detected |= hit;
    if (first_cell)
      for (Word rest = hit; rest; rest &= rest - 1) first_cell[__builtin_ctzll(rest)] = model.pin_cell[load];
  }
  return detected;
}
