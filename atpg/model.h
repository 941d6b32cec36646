#pragma once

#include <cstdint>
#include <string>
#include <vector>

// three-valued logic over 64 lanes: a lane is 1 where `one` is set, 0 where
// `zero` is set, and unknown where neither is.
using Word = uint64_t;
constexpr Word ALL = ~Word(0);

struct Val {
  Word one = 0, zero = 0;
  bool operator==(const Val &other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Val &other) const { return !(*this == other); }
};

inline Val v_const(bool value) { return value ? Val{ALL, 0} : Val{0, ALL}; }
inline Val v_x() { return Val{0, 0}; }
inline Val v_not(Val a) { return Val{a.zero, a.one}; }
inline Val v_and(Val a, Val b) { return Val{a.one & b.one, a.zero | b.zero}; }
inline Val v_or(Val a, Val b) { return Val{a.one | b.one, a.zero & b.zero}; }
inline Val v_xor(Val a, Val b) {
  return Val{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
// select ? a : b
inline Val v_mux(Val select, Val a, Val b) {
  return Val{(select.one & a.one) | (select.zero & b.one) | (a.one & b.one),
             (select.one & a.zero) | (select.zero & b.zero) | (a.zero & b.zero)};
}
// lanes where both are known and differ
inline Word v_differ(Val a, Val b) { return (a.one & b.zero) | (a.zero & b.one); }
inline Word v_known(Val a) { return a.one | a.zero; }

enum Kind { COMB, SDFF, DFFASR, LATCH, ICG, MACRO };
enum Op : int16_t { OP_IN = 0, OP_C0 = 1000, OP_C1, OP_NOT, OP_AND, OP_OR, OP_XOR };

struct CellType {
  std::string name;
  Kind kind;
  int inputs = 0, outputs = 0;
  std::vector<std::string> pins;
  std::vector<std::vector<int16_t>> programs;
};

enum NodeKind : uint8_t { N_COMB, N_FLOP, N_ASYNC, N_LATCH, N_PORT, N_MACRO, N_CLOCK_BUFFER, N_GATE };

struct Node {
  NodeKind kind;
  int cell;    // cell index, or port index for N_PORT
  int output;  // output index within the cell
  int pin;     // global pin of the output
  int net;
  int rank = 0;
};

struct Port {
  std::string name;
  bool input;
  int net;
  int pin;
};

struct Model {
  std::vector<std::string> units;
  std::vector<CellType> types;
  std::vector<std::string> net_names;
  std::vector<Port> ports;
  std::vector<std::string> cell_names;
  std::vector<int> cell_type, cell_unit, cell_pin0;
  std::vector<int> pin_net, pin_cell, pin_index;  // pin_cell is -1-port for port pins
  std::vector<std::vector<int>> chains;            // cells from scan_in
  std::vector<std::string> chain_clock;
  std::string ports_mode = "unknown";  // or "controlled"
  std::vector<int> compare_cells;      // named cells of the memory test's comparators

  // derived
  std::vector<Node> nodes;
  std::vector<int> order;             // evaluation order of nodes
  std::vector<int> net_driver;        // node index or -1
  std::vector<std::vector<int>> net_loads;  // pins
  std::vector<char> clock_net;
  std::vector<int> cell_node0;        // first node of a cell
  std::vector<int> seq_index;         // per cell: index into sequential state, or -1
  std::vector<int> seq_cells;
  std::vector<int> chain_of, position_of;  // per cell
  std::vector<int> flop_icg;          // per cell: the clock gate on its clock path, or -1
  std::vector<int> flop_root;         // per cell: 0 clk_core, 1 hclk, -1 none
  int port_index(const std::string &name) const;

  int pin_count() const { return (int)pin_net.size(); }
  const CellType &type_of(int cell) const { return types[cell_type[cell]]; }
  int pin_of(int cell, int index) const { return cell_pin0[cell] + index; }
  std::string pin_name(int pin) const;
  std::string pin_instance(int pin) const;
  bool pin_is_output(int pin) const;
};

void load_model(Model &model, const std::string &path);
void build_graph(Model &model);
