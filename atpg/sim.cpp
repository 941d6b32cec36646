#include "sim.h"

Val run_program(const std::vector<int16_t> &program, const Val *inputs) {
  Val stack[32];
  int top = 0;
  for (int16_t op : program) {
    switch (op) {
      case OP_C0: stack[top++] = v_const(false); break;
      case OP_C1: stack[top++] = v_const(true); break;
      case OP_NOT: stack[top - 1] = v_not(stack[top - 1]); break;
      case OP_AND: top--; stack[top - 1] = v_and(stack[top - 1], stack[top]); break;
      case OP_OR: top--; stack[top - 1] = v_or(stack[top - 1], stack[top]); break;
      case OP_XOR: top--; stack[top - 1] = v_xor(stack[top - 1], stack[top]); break;
      default: stack[top++] = inputs[op - OP_IN]; break;
    }
  }
  return stack[0];
}
