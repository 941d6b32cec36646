#pragma once

#include <random>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

#include "faults.h"
#include "model.h"
#include "sim.h"

struct Pattern {
  int clock = 0;                 // 0 clk_core, 1 hclk
  std::vector<uint8_t> load;     // per chain flop, in chain order of flops
  std::vector<Val> expected;     // per chain flop, lane 0
  std::vector<Val> outputs;      // per strobed output, lane 0
};

// faulty values over the good ones, for the nets that a fault changes
struct Overlay {
  const Model &model;
  const Sim *good = nullptr;
  std::vector<Val> data, pulse, level;
  std::vector<int> stamp, node_stamp, cell_stamp;
  int current = 0;
  PinFaults faults;
  std::vector<int> heap, cells, outputs;

  explicit Overlay(const Model &m)
      : model(m), data(m.net_names.size()), pulse(m.net_names.size()), level(m.net_names.size()),
        stamp(m.net_names.size(), 0), node_stamp(m.nodes.size(), 0), cell_stamp(m.cell_names.size(), 0) {
    faults.reset(m.pin_count());
  }
  Val read(int pin) const {
    int net = model.pin_net[pin];
    Val value = net < 0 ? v_x() : (stamp[net] == current ? data[net] : good->data[net]);
    return faults.apply(pin, value);
  }
  void read_clock(int pin, Val &p, Val &l) const {
    int net = model.pin_net[pin];
    if (net < 0) {
      p = v_const(false);
      l = v_x();
    } else if (stamp[net] == current) {
      p = pulse[net];
      l = level[net];
    } else {
      p = good->pulse[net];
      l = good->level[net];
    }
    faults.apply_clock(pin, p, l);
  }
  Val seq_state(int cell) const { return good->state[model.seq_index[cell]]; }
  Val port(int index) const { return good->port_value[index]; }
  Val macro(int node) const { return good->macro(node); }
  const PinFaults &pin_faults() const { return faults; }
};

struct Engine {
  const Model &model;
  int threads = 1;
  int shifts = 0;  // longest chain
  uint64_t seed = 1;

  // shift
  std::vector<int> shift_sinks;
  std::vector<char> base_nodes, base_seq, enable_tree, shift_pin;
  std::vector<int> sink_chain;  // per pin: the chain whose shifting it serves, or -1
  std::vector<int> scan_out_pin;                              // per chain
  std::vector<std::vector<std::vector<Val>>> flush_expected;  // call, shift, chain
  std::vector<Val> settled;                                   // state after the chain test
  std::vector<std::pair<int, int>> chain_detect;              // per target: chain, shift
  std::vector<char> chain_differ, chain_held;

  // capture
  std::vector<int> chain_flops;      // every chain flop, chain by chain
  std::vector<int> flop_slot;        // per cell: index in chain_flops or -1
  std::vector<Pattern> patterns;     // capture patterns, numbered from 1
  std::vector<Val> capture_start;    // state at capture for non-chain cells

  // with the ports controlled, the functional inputs follow the load in
  // every pattern and the functional outputs are strobed before the pulse
  bool ports_controlled = false;
  std::vector<int> pattern_inputs, strobed_outputs;  // port indices
  std::vector<int> input_slot, output_slot;          // per port: index in those, or -1
  size_t load_width() const { return chain_flops.size() + pattern_inputs.size(); }
  static bool functional_port(const std::string &name);

  explicit Engine(const Model &m) : model(m) {}

  static bool flush_bit(int shift) { return (shift >> 1) & 1; }

  void closure(const std::vector<int> &sinks, std::vector<char> &node_in, std::vector<char> &seq_in,
               std::vector<char> *traced = nullptr) const;
  int local_chain(int pin) const;
  std::vector<uint8_t> trace;  // good state at each shift of the chain test's two loads
  void setup_shift();
  void shift_ports(Sim &sim, int call, int shift) const;
  void shift_cycle(Sim &sim, const std::vector<int> &nodes, const std::vector<int> &seq, std::vector<Val> &next,
                   std::vector<Val> *strobe, std::vector<Word> *clocked) const;
  void good_shift();
  void chain_test(const std::vector<int> &targets);
  void enable_cone(int pin, std::vector<int> &sinks) const;

  void setup_capture();
  void setup_ports();
  void capture_ports(Sim &sim, Word core_lanes, Word hclk_lanes, const std::vector<const Pattern *> *block = nullptr) const;
  void capture_good(Sim &sim, const std::vector<const Pattern *> &block, std::vector<Val> &next) const;
  Word fault_simulate(Overlay &overlay, const std::vector<Val> &good_next, int fault, int *first_cell) const;
  void capture_load(const std::vector<int> &targets, std::vector<std::pair<int, std::pair<int, int>>> &found) const;
};

