#include "faults.h"

#include "sim.h"

static int find(std::vector<int> &parent, int item) {
  while (parent[item] != item) {
    parent[item] = parent[parent[item]];
    item = parent[item];
  }
  return item;
}

static void join(std::vector<int> &parent, int a, int b) {
  a = find(parent, a);
  b = find(parent, b);
  if (a == b) return;
  if (a < b) parent[b] = a;
  else parent[a] = b;
}

// equivalence collapsing: a net with one load takes its driver's faults,
// and a gate input stuck at a value that fixes the output is the output's
// fault.
void collapse(const Model &model, FaultList &faults) {
  int pins = model.pin_count();
  faults.count = pins * 2;
  std::vector<int> parent(faults.count);
  for (int index = 0; index < faults.count; index++) parent[index] = index;

  for (int net = 0; net < (int)model.net_names.size(); net++) {
    int driver = model.net_driver[net];
    if (driver < 0 || model.net_loads[net].size() != 1) continue;
    int out = model.nodes[driver].pin;
    int load = model.net_loads[net][0];
    join(parent, out * 2, load * 2);
    join(parent, out * 2 + 1, load * 2 + 1);
  }

  for (int cell = 0; cell < (int)model.cell_names.size(); cell++) {
    const CellType &type = model.type_of(cell);
    if (type.kind != COMB || type.outputs != 1 || type.inputs == 0) continue;
    int out = model.pin_of(cell, type.inputs);
    for (int input = 0; input < type.inputs; input++) {
      for (int value = 0; value < 2; value++) {
        Val inputs[16];
        for (int other = 0; other < type.inputs; other++) inputs[other] = v_x();
        inputs[input] = v_const(value);
        Val result = run_program(type.programs[0], inputs);
        if (result.one == ALL) join(parent, model.pin_of(cell, input) * 2 + value, out * 2 + 1);
        else if (result.zero == ALL) join(parent, model.pin_of(cell, input) * 2 + value, out * 2);
      }
    }
  }

  faults.representative.resize(faults.count);
  faults.records.assign(faults.count, FaultRecord());
  for (int index = 0; index < faults.count; index++) {
    faults.representative[index] = find(parent, index);
    if (faults.representative[index] == index) faults.classes.push_back(index);
  }
}
