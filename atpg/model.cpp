#include "model.h"

#include <algorithm>
#include <fstream>
#include <queue>
#include <sstream>
#include <stdexcept>
#include <unordered_map>

static void fail(const std::string &message) { throw std::runtime_error(message); }

static void expect(std::istream &in, const std::string &word) {
  std::string got;
  in >> got;
  if (got != word) fail("model: expected '" + word + "', found '" + got + "'");
}

void load_model(Model &model, const std::string &path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  std::string word;
  int version = 0, count = 0;
  expect(in, "sie-test-model");
  in >> version;
  if (version >= 2) {
    expect(in, "ports");
    in >> model.ports_mode;
    if (model.ports_mode != "unknown" && model.ports_mode != "controlled") fail("model: ports " + model.ports_mode);
  }

  expect(in, "units");
  in >> count;
  for (int index = 0; index < count; index++) {
    expect(in, "unit");
    in >> word;
    model.units.push_back(word);
  }

  expect(in, "types");
  in >> count;
  for (int index = 0; index < count; index++) {
    CellType type;
    std::string kind;
    expect(in, "type");
    in >> type.name >> kind >> type.inputs >> type.outputs;
    for (int pin = 0; pin < type.inputs + type.outputs; pin++) {
      in >> word;
      type.pins.push_back(word);
    }
    static const std::unordered_map<std::string, Kind> kinds = {
        {"comb", COMB}, {"sdff", SDFF}, {"dffasr", DFFASR}, {"latch", LATCH}, {"icg", ICG}, {"macro", MACRO}};
    auto found = kinds.find(kind);
    if (found == kinds.end()) fail("model: unknown kind " + kind);
    type.kind = found->second;
    if (type.kind == COMB) {
      for (int output = 0; output < type.outputs; output++) {
        int length = 0;
        expect(in, "program");
        in >> length;
        std::vector<int16_t> program;
        for (int step = 0; step < length; step++) {
          in >> word;
          if (word[0] == 'i') program.push_back((int16_t)(OP_IN + std::stoi(word.substr(1))));
          else if (word == "c0") program.push_back(OP_C0);
          else if (word == "c1") program.push_back(OP_C1);
          else if (word == "!") program.push_back(OP_NOT);
          else if (word == "&") program.push_back(OP_AND);
          else if (word == "|") program.push_back(OP_OR);
          else if (word == "^") program.push_back(OP_XOR);
          else fail("model: bad program token " + word);
        }
        type.programs.push_back(program);
      }
    }
    model.types.push_back(type);
  }

  expect(in, "nets");
  in >> count;
  model.net_names.resize(count);
  for (int index = 0; index < count; index++) {
    int id = 0;
    expect(in, "net");
    in >> id >> word;
    if (id != index) fail("model: nets out of order");
    model.net_names[id] = word;
  }

  expect(in, "ports");
  in >> count;
  for (int index = 0; index < count; index++) {
    Port port;
    std::string direction;
    expect(in, "port");
    in >> port.name >> direction >> port.net;
    port.input = direction == "input";
    model.ports.push_back(port);
  }

  expect(in, "cells");
  in >> count;
  for (int index = 0; index < count; index++) {
    std::string name;
    int type = 0, unit = 0;
    expect(in, "cell");
    in >> name >> type >> unit;
    model.cell_names.push_back(name);
    model.cell_type.push_back(type);
    model.cell_unit.push_back(unit);
    model.cell_pin0.push_back((int)model.pin_net.size());
    const CellType &cell_type = model.types[type];
    for (int pin = 0; pin < cell_type.inputs + cell_type.outputs; pin++) {
      int net = 0;
      in >> net;
      model.pin_net.push_back(net);
      model.pin_cell.push_back(index);
      model.pin_index.push_back(pin);
    }
  }
  for (int index = 0; index < (int)model.ports.size(); index++) {
    model.ports[index].pin = (int)model.pin_net.size();
    model.pin_net.push_back(model.ports[index].net);
    model.pin_cell.push_back(-1 - index);
    model.pin_index.push_back(0);
  }

  expect(in, "chains");
  in >> count;
  for (int index = 0; index < count; index++) {
    int chain = 0, length = 0;
    std::string clock;
    expect(in, "chain");
    in >> chain >> clock >> length;
    if (chain != index) fail("model: chains out of order");
    std::vector<int> cells(length);
    for (int &cell : cells) in >> cell;
    model.chains.push_back(cells);
    model.chain_clock.push_back(clock);
  }
  if (version >= 2) {
    expect(in, "compare");
    in >> count;
    model.compare_cells.resize(count);
    for (int &cell : model.compare_cells) in >> cell;
  }
  if (!in) fail("model: truncated " + path);
}

int Model::port_index(const std::string &name) const {
  for (int index = 0; index < (int)ports.size(); index++)
    if (ports[index].name == name) return index;
  fail("no port " + name);
  return -1;
}

std::string Model::pin_name(int pin) const {
  int cell = pin_cell[pin];
  if (cell < 0) return ports[-1 - cell].name;
  return type_of(cell).pins[pin_index[pin]];
}

std::string Model::pin_instance(int pin) const {
  int cell = pin_cell[pin];
  return cell < 0 ? std::string() : cell_names[cell];
}

bool Model::pin_is_output(int pin) const {
  int cell = pin_cell[pin];
  if (cell < 0) return ports[-1 - cell].input;  // an input port drives its net
  return pin_index[pin] >= type_of(cell).inputs;
}

void build_graph(Model &model) {
  int nets = (int)model.net_names.size();
  int cells = (int)model.cell_names.size();
  model.net_driver.assign(nets, -1);
  model.net_loads.assign(nets, {});
  model.cell_node0.assign(cells, -1);
  model.seq_index.assign(cells, -1);

  for (int pin = 0; pin < model.pin_count(); pin++) {
    int net = model.pin_net[pin];
    if (net >= 0 && !model.pin_is_output(pin)) model.net_loads[net].push_back(pin);
  }

  // clock network: from the clock ports through buffers and clock gates
  model.clock_net.assign(nets, 0);
  std::vector<int> frontier;
  for (const Port &port : model.ports)
    if (port.name == "clk_core" || port.name == "hclk") {
      model.clock_net[port.net] = 1;
      frontier.push_back(port.net);
    }
  while (!frontier.empty()) {
    int net = frontier.back();
    frontier.pop_back();
    for (int pin : model.net_loads[net]) {
      int cell = model.pin_cell[pin];
      if (cell < 0) fail("clock net " + model.net_names[net] + " reaches an output port");
      const CellType &type = model.type_of(cell);
      const std::string &name = type.pins[model.pin_index[pin]];
      int out = -1;
      if (type.kind == COMB) {
        if (type.inputs != 1 || type.programs[0] != std::vector<int16_t>{OP_IN})
          fail("clock net " + model.net_names[net] + " reaches " + type.name + " " + model.cell_names[cell]);
        out = model.pin_net[model.pin_of(cell, 1)];
      } else if (type.kind == ICG) {
        if (name != "CLK") fail("clock net reaches the " + name + " pin of " + model.cell_names[cell]);
        out = model.pin_net[model.pin_of(cell, 3)];
      } else if (name != "CLK" && name != "rclk" && name != "wclk") {
        fail("clock net " + model.net_names[net] + " reaches pin " + name + " of " + model.cell_names[cell]);
      }
      if (out >= 0 && !model.clock_net[out]) {
        model.clock_net[out] = 1;
        frontier.push_back(out);
      }
    }
  }

  // nodes
  for (int index = 0; index < (int)model.ports.size(); index++) {
    const Port &port = model.ports[index];
    if (!port.input) continue;
    model.nodes.push_back({N_PORT, index, 0, port.pin, port.net});
  }
  for (int cell = 0; cell < cells; cell++) {
    const CellType &type = model.type_of(cell);
    model.cell_node0[cell] = (int)model.nodes.size();
    for (int output = 0; output < type.outputs; output++) {
      int pin = model.pin_of(cell, type.inputs + output);
      int net = model.pin_net[pin];
      NodeKind kind = N_COMB;
      switch (type.kind) {
        case COMB: kind = (net >= 0 && model.clock_net[net]) ? N_CLOCK_BUFFER : N_COMB; break;
        case SDFF: kind = N_FLOP; break;
        case DFFASR: kind = N_ASYNC; break;
        case LATCH: kind = N_LATCH; break;
        case ICG: kind = N_GATE; break;
        case MACRO: kind = N_MACRO; break;
      }
      model.nodes.push_back({kind, cell, output, pin, net});
    }
    if (type.kind == SDFF || type.kind == DFFASR || type.kind == LATCH) {
      model.seq_index[cell] = (int)model.seq_cells.size();
      model.seq_cells.push_back(cell);
    }
  }
  for (int index = 0; index < (int)model.nodes.size(); index++) {
    int net = model.nodes[index].net;
    if (net < 0) continue;
    if (model.net_driver[net] >= 0) fail("net " + model.net_names[net] + " has two drivers");
    model.net_driver[net] = index;
  }

  // evaluation order: a node waits for the drivers of its input pins; flops,
  // ports and macros are sources
  int count = (int)model.nodes.size();
  std::vector<int> waiting(count, 0);
  std::vector<std::vector<int>> successors(count);
  for (int index = 0; index < count; index++) {
    const Node &node = model.nodes[index];
    if (node.kind == N_PORT || node.kind == N_FLOP || node.kind == N_MACRO) continue;
    const CellType &type = model.type_of(node.cell);
    for (int input = 0; input < type.inputs; input++) {
      // the asynchronous stages' outputs follow only their set and reset pins
      if (node.kind == N_ASYNC && type.pins[input] != "SETN" && type.pins[input] != "RESETN") continue;
      int net = model.pin_net[model.pin_of(node.cell, input)];
      if (net < 0 || model.net_driver[net] < 0) continue;
      successors[model.net_driver[net]].push_back(index);
      waiting[index]++;
    }
  }
  std::queue<int> ready;
  for (int index = 0; index < count; index++)
    if (waiting[index] == 0) ready.push(index);
  while (!ready.empty()) {
    int index = ready.front();
    ready.pop();
    model.nodes[index].rank = (int)model.order.size();
    model.order.push_back(index);
    for (int next : successors[index])
      if (--waiting[next] == 0) ready.push(next);
  }
  if ((int)model.order.size() != count)
    fail("combinational loop: " + std::to_string(count - model.order.size()) + " nodes unordered");

  // chains
  model.chain_of.assign(cells, -1);
  model.position_of.assign(cells, -1);
  for (int chain = 0; chain < (int)model.chains.size(); chain++)
    for (int position = 0; position < (int)model.chains[chain].size(); position++) {
      int cell = model.chains[chain][position];
      model.chain_of[cell] = chain;
      model.position_of[cell] = position;
    }

  // clock root and gate of each sequential cell
  model.flop_icg.assign(cells, -1);
  model.flop_root.assign(cells, -1);
  for (int cell = 0; cell < cells; cell++) {
    const CellType &type = model.type_of(cell);
    if (type.kind != SDFF && type.kind != DFFASR && type.kind != LATCH) continue;
    int clock_pin = -1;
    for (int input = 0; input < type.inputs; input++)
      if (type.pins[input] == "CLK") clock_pin = model.pin_of(cell, input);
    int net = model.pin_net[clock_pin];
    int gates = 0;
    while (net >= 0 && model.net_driver[net] >= 0) {
      const Node &node = model.nodes[model.net_driver[net]];
      if (node.kind == N_PORT) {
        model.flop_root[cell] = model.ports[node.cell].name == "hclk" ? 1 : 0;
        break;
      }
      if (node.kind == N_GATE) {
        model.flop_icg[cell] = node.cell;
        gates++;
      } else if (node.kind != N_CLOCK_BUFFER) {
        fail("clock of " + model.cell_names[cell] + " is not from a clock port");
      }
      net = model.pin_net[model.pin_of(node.cell, 0)];
    }
    if (gates > 1) fail(model.cell_names[cell] + " has two clock gates on its clock path");
  }
}
