#pragma once

#include "model.h"

enum FaultClass : uint8_t { C_NONE, C_DT, C_PD, C_UD, C_AU, C_ND };

struct FaultRecord {
  FaultClass cls = C_NONE;
  std::string reason;
  int pattern = -1, chain = -1, shift = -1, port = -1;
};

struct FaultList {
  int count = 0;                   // pins * 2; fault = pin * 2 + stuck
  std::vector<int> representative;  // per fault
  std::vector<FaultRecord> records;  // per representative
  std::vector<int> classes;          // representatives
};

void collapse(const Model &model, FaultList &faults);
