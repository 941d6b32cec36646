#pragma once

#include "model.h"

// stuck-at faults injected on pins, each over a set of lanes.
struct PinFaults {
  std::vector<int> index;  // per pin, -1 where none
  std::vector<Word> stuck1, stuck0;
  std::vector<int> pins;

  void reset(int pin_count) {
    index.assign(pin_count, -1);
    stuck1.clear();
    stuck0.clear();
    pins.clear();
  }
  void add(int pin, int stuck, Word lanes) {
    if (index[pin] < 0) {
      index[pin] = (int)stuck1.size();
      stuck1.push_back(0);
      stuck0.push_back(0);
      pins.push_back(pin);
    }
    (stuck ? stuck1 : stuck0)[index[pin]] |= lanes;
  }
  void clear() {
    for (int pin : pins) index[pin] = -1;
    stuck1.clear();
    stuck0.clear();
    pins.clear();
  }
  Val apply(int pin, Val value) const {
    if (index.empty()) return value;
    int at = index[pin];
    if (at < 0) return value;
    Word one = stuck1[at], zero = stuck0[at];
    return Val{(value.one & ~zero) | one, (value.zero & ~one) | zero};
  }
  // a stuck clock pin passes no pulse and holds its level
  void apply_clock(int pin, Val &pulse, Val &level) const {
    if (index.empty()) return;
    int at = index[pin];
    if (at < 0) return;
    Word one = stuck1[at], zero = stuck0[at], both = one | zero;
    pulse = Val{pulse.one & ~both, pulse.zero | both};
    level = Val{(level.one & ~zero) | one, (level.zero & ~one) | zero};
  }
};

struct Output {
  Val data, pulse, level;
};

// values of the whole block for one cycle over 64 lanes.
struct Sim {
  const Model &model;
  std::vector<Val> data, pulse, level;
  std::vector<Val> state;
  std::vector<Val> port_value;
  PinFaults faults;

  explicit Sim(const Model &m)
      : model(m), data(m.net_names.size()), pulse(m.net_names.size()), level(m.net_names.size()),
        state(m.seq_cells.size()), port_value(m.ports.size()) {
    faults.reset(m.pin_count());
  }

  Val read(int pin) const {
    int net = model.pin_net[pin];
    return faults.apply(pin, net < 0 ? v_x() : data[net]);
  }
  void read_clock(int pin, Val &p, Val &l) const {
    int net = model.pin_net[pin];
    p = net < 0 ? v_const(false) : pulse[net];
    l = net < 0 ? v_x() : level[net];
    faults.apply_clock(pin, p, l);
  }
  std::vector<Val> macro_value;  // per node, only where a search assigns a register file's output

  Val seq_state(int cell) const { return state[model.seq_index[cell]]; }
  Val port(int index) const { return port_value[index]; }
  Val macro(int node) const { return macro_value.empty() ? v_x() : macro_value[node]; }
  const PinFaults &pin_faults() const { return faults; }

  void store(int node, const Output &out) {
    const Node &n = model.nodes[node];
    if (n.net < 0) return;
    if (model.clock_net[n.net]) {
      pulse[n.net] = out.pulse;
      level[n.net] = out.level;
    } else {
      data[n.net] = out.data;
    }
  }
};

Val run_program(const std::vector<int16_t> &program, const Val *inputs);

template <class Reader>
Output compute(const Model &model, const Reader &reader, int node) {
  const Node &n = model.nodes[node];
  Output out;
  if (n.kind == N_PORT) {
    Val value = reader.port(n.cell);
    if (model.clock_net[n.net]) {
      out.pulse = value;
      out.level = v_const(false);
      reader.pin_faults().apply_clock(n.pin, out.pulse, out.level);
    } else {
      out.data = reader.pin_faults().apply(n.pin, value);
    }
    return out;
  }
  int base = model.cell_pin0[n.cell];
  switch (n.kind) {
    case N_COMB: {
      const CellType &type = model.type_of(n.cell);
      Val inputs[16];
      for (int input = 0; input < type.inputs; input++) inputs[input] = reader.read(base + input);
      out.data = run_program(type.programs[n.output], inputs);
      break;
    }
    case N_FLOP:
      out.data = v_not(reader.seq_state(n.cell));
      break;
    case N_ASYNC: {
      // pins D CLK SETN RESETN; set wins over reset
      Val q = reader.seq_state(n.cell);
      q = v_mux(reader.read(base + 3), q, v_const(false));
      q = v_mux(reader.read(base + 2), q, v_const(true));
      out.data = v_not(q);
      break;
    }
    case N_LATCH: {
      // open while its clock is low, so a pulse or a low level passes D
      Val p, l;
      reader.read_clock(base + 1, p, l);
      Val open{p.one | l.zero, p.zero & l.one};
      out.data = v_mux(open, reader.read(base), reader.seq_state(n.cell));
      break;
    }
    case N_MACRO:
      out.data = reader.macro(node);
      break;
    case N_CLOCK_BUFFER:
      reader.read_clock(base, out.pulse, out.level);
      reader.pin_faults().apply_clock(n.pin, out.pulse, out.level);
      return out;
    case N_GATE: {
      // pins CLK ENA SE; a gate held high keeps its enable of power-up
      Val p, l;
      reader.read_clock(base, p, l);
      Val enable = v_or(reader.read(base + 1), reader.read(base + 2));
      out.pulse = v_and(p, enable);
      out.level = Val{0, p.one | (p.zero & l.zero)};
      reader.pin_faults().apply_clock(n.pin, out.pulse, out.level);
      return out;
    }
    default:
      break;
  }
  out.data = reader.pin_faults().apply(n.pin, out.data);
  return out;
}

// state of a sequential cell after the cycle's edge
template <class Reader>
Val next_state(const Model &model, const Reader &reader, int cell) {
  int base = model.cell_pin0[cell];
  Val old = reader.seq_state(cell);
  switch (model.type_of(cell).kind) {
    case SDFF: {
      // pins D SI SE CLK
      Val p, l;
      reader.read_clock(base + 3, p, l);
      Val captured = v_mux(reader.read(base + 2), reader.read(base + 1), reader.read(base));
      return v_mux(p, captured, old);
    }
    case DFFASR: {
      Val p, l;
      reader.read_clock(base + 1, p, l);
      Val q = v_mux(p, reader.read(base), old);
      q = v_mux(reader.read(base + 3), q, v_const(false));
      return v_mux(reader.read(base + 2), q, v_const(true));
    }
    case LATCH: {
      Val p, l;
      reader.read_clock(base + 1, p, l);
      Val open{p.one | l.zero, p.zero & l.one};
      return v_mux(open, reader.read(base), old);
    }
    default:
      return old;
  }
}
