#pragma once

#include "engine.h"

// structural bounds before test generation, in steps that each add one cause:
// 1 tie cells, 2 the protocol's constants, 3 unobserved outputs, 4 unknown
// functional inputs, 5 flops off the chains, 6 the register files' inputs
// unobserved, 7 their read data unknown.
// the known values that a net can take under some assignment
enum NetClass : uint8_t { XX = 0, K0 = 1, K1 = 2, FREE = 3 };

struct Analysis {
  static constexpr int STEPS = 7;
  const Engine &engine;
  const Model &model;
  FaultList &faults;
  std::vector<char> used_pin, used_net;
  std::vector<uint8_t> step_of;     // per fault: first step that makes it untestable, 0 unused, 255 none
  std::vector<uint8_t> cause_of;    // per fault: 0 value, 1 blocked, 2 unobserved, 3 redundant in its cell
  std::vector<char> clock_fault;    // per pin: on the clock network
  std::vector<uint8_t> structure;   // per pin: 1 register file pin, 2 test multiplexer, 3 memory test comparator
  std::vector<uint8_t> class_structure;  // per representative
  std::vector<std::vector<NetClass>> classes;  // per step, per net
  std::vector<char> final_observed;             // per net, with every cause in place

  Analysis(const Engine &e, FaultList &f) : engine(e), model(e.model), faults(f) {}
  void run();
  void write(const std::string &path) const;
  static const char *step_name(int step);
  std::string reason(int fault) const;
  std::string shift_bound(int rep) const;
  bool macro_clock_only(int pin) const;

 private:
  void connectivity();
  void cell_redundant();
  void structures();
  void step(int number);
  NetClass source_class(int number, int node) const;
};

struct Generator {
  Engine &engine;
  const Model &model;
  FaultList &faults;
  Analysis &analysis;
  int limit, free_limit, random_blocks;
  std::vector<int> first_cell;  // per fault: the capturing flop of its first pattern
  std::vector<double> timings;
  std::vector<std::string> log;
  int aborted_protocol = 0, untestable_protocol = 0;
  long missed_patterns = 0;

  Generator(Engine &e, FaultList &f, Analysis &a, int l, int fl, int rb)
      : engine(e), model(e.model), faults(f), analysis(a), limit(l), free_limit(fl), random_blocks(rb) {}
  void run();
  void write(const std::string &out) const;

 private:
  void simulate_block(std::vector<Pattern> &block, std::vector<int> &targets, int &kept);
  std::pair<int, int> bit_of(int pattern, int cell) const;
};
