#pragma once

#include "engine.h"

// path-oriented decision search for one fault in the capture frame. Lane 0
// holds the good machine and lane 1 the faulty one. In the protocol's frame
// only the chain flops are set; with free sources every input of the frame
// is, and every next state, output and register file input is observed.
struct Search {
  enum Result { FOUND, UNTESTABLE, ABORTED };
  struct Source {
    int kind;  // 0 a sequential cell's state, 1 an input port, 2 a register file output node
    int index;
  };

  const Engine &engine;
  const Model &model;
  bool free_sources;
  int limit;
  Sim sim;
  std::vector<Source> sources;
  std::vector<int> node_source;     // per node: source driving it, or -1
  std::vector<int> port_node;       // per port: its node, or -1
  std::vector<int> cell_source;     // per cell: source of its state, or -1
  std::vector<int8_t> value;        // per source: -1 unassigned, 0, 1
  std::vector<int> cost;            // per net: levels to a source, large where none
  std::vector<int> distance;        // per net: levels to an observed point
  std::vector<int> stem;            // per net: the net it copies through buffers and inverters
  std::vector<char> inverted;       // per net: an odd count of inverters from its stem
  std::vector<int> reach_stamp;
  std::vector<char> reach_value;
  std::vector<int> path_stamp;
  std::vector<char> path_value;
  int path_generation = 0;
  int stamp = 0;
  int fault_pin = -1, stuck = 0, clock = 0;
  long backtracks = 0;
  bool verbose = false;
  uint64_t jitter = 0;  // non-zero: random tie-breaks, for restarts
  int noise() {
    if (!jitter) return 0;
    jitter ^= jitter << 13;
    jitter ^= jitter >> 7;
    jitter ^= jitter << 17;
    return (int)(jitter % 16);
  }
  const std::vector<char> *observable = nullptr;  // nets from which a difference can reach a chain

  Search(const Engine &e, bool free, int backtrack_limit);
  Result run(int fault, int capture_clock);
  // the chain flops' loads of the test found, -1 where left open
  void cube(std::vector<int8_t> &load) const;

 private:
  void prepare();
  void set_source(int source, int to);
  void propagate(std::vector<int> &seeds);
  bool observed_cell(int cell) const;
  bool observed_port(int pin) const;
  int status(std::vector<std::pair<int, int>> &objectives);
  bool controllable(int net);
  bool open_path(int net);
  bool captures(int cell, int pin) const;
  bool backtrace(int net, int want, int &source, int &source_value);
  void group_inputs(const std::vector<int> &input_nets, std::vector<int> &stems, std::vector<std::vector<int>> &members);
  Val source_word(int to) const;
};
