// ==========================================================================
// gated_flops_cosim.cpp  Random inputs to a lane and its rewrite
// ==========================================================================

#include <cstdio>
#include <cstdlib>
#include <random>

#include "Vgated_flops_cosim.h"
#include "verilated.h"

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* seed_arg = Verilated::commandArgsPlusMatch("seed=");
  const char* cycles_arg = Verilated::commandArgsPlusMatch("cycles=");
  const unsigned seed = *seed_arg ? atoi(seed_arg + 6) : 1;
  const long cycles = *cycles_arg ? atol(cycles_arg + 8) : 200000;

  Vgated_flops_cosim* dut = new Vgated_flops_cosim;
  std::mt19937_64 random(seed);
  long scan_cycles = 0;
  long reset_cycles = 0;

  for (long cycle = 0; cycle < cycles; cycle++) {
    const unsigned draw = random();

    // Inputs change after the rising edge, as a flop's output would.
    // Every input is free, with reset and scan shift now and then.
    dut->rst_n = cycle >= 2 && (draw & 63) != 0;
    dut->scan_en = ((draw >> 6) & 15) == 0;
    dut->document_written = (draw >> 10) & 1;
    dut->document_slot = (draw >> 11) & 1;
    dut->node_grant = ((draw >> 12) & 3) != 0;
    dut->node_granted = (draw >> 14) & 15;
    dut->leaf_grant = ((draw >> 18) & 3) != 0;
    dut->leaf_granted = (draw >> 20) & 1;
    dut->release_valid = (draw >> 21) & 1;
    dut->release_slot = (draw >> 22) & 1;
    for (int word = 0; word < 5; word++) dut->entry_address[word] = random();
    for (int word = 0; word < 4; word++) dut->node_read_data[word] = random();
    dut->store_read_data = random();
    dut->leaf_read_data = random();
    scan_cycles += dut->scan_en;
    reset_cycles += !dut->rst_n;

    dut->eval();
    if (dut->differ) {
      printf("DIFFER after the inputs of cycle %ld (seed %u)\n", cycle, seed);
      delete dut;
      return 1;
    }

    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    if (dut->differ) {
      printf("DIFFER at the rising edge of cycle %ld (seed %u)\n", cycle, seed);
      delete dut;
      return 1;
    }
  }

  printf("EQUAL in %ld cycles, %ld in scan shift, %ld in reset (seed %u)\n", cycles, scan_cycles,
         reset_cycles, seed);
  delete dut;
  return 0;
}
