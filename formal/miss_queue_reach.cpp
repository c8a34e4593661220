// ==========================================================================
// miss_queue_reach.cpp  Random lane traffic until a queue holds two trees
// ==========================================================================

#include <cstdio>
#include <cstdlib>
#include <random>

#include "Vmiss_queue_reach.h"
#include "verilated.h"

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::fatalOnError(false);
  const char* seed_arg = Verilated::commandArgsPlusMatch("seed=");
  const char* cycles_arg = Verilated::commandArgsPlusMatch("cycles=");
  const unsigned seed = *seed_arg ? atoi(seed_arg + 6) : 1;
  const long cycles = *cycles_arg ? atol(cycles_arg + 8) : 20000;

  Vmiss_queue_reach* dut = new Vmiss_queue_reach;
  std::mt19937_64 random(seed);

  for (long cycle = 0; cycle < cycles; cycle++) {
    const unsigned draw = random();
    dut->rst_n = cycle >= 2;

    // Legal tile traffic: a document only into a free slot of its lane,
    // a release only of a finished score
    const unsigned lane = (draw >> 5) & 1;
    const unsigned slot = (draw >> 6) & 1;
    const unsigned present = (dut->document_present >> (2 * lane)) & 3;
    dut->document_written = ((draw & 31) == 0 && !((present >> slot) & 1)) ? 1u << lane : 0;
    dut->document_slot = slot;

    const unsigned release_lane = (draw >> 10) & 1;
    const unsigned release_slot = (draw >> 11) & 1;
    const unsigned ready = (dut->score_ready >> (2 * release_lane)) & 3;
    dut->release_valid = (((draw >> 7) & 7) == 0 && ((ready >> release_slot) & 1)) ? 1u << release_lane : 0;
    dut->release_slot = release_slot;

    for (int word = 0; word < 10; word++) dut->entry_address[word] = random();
    for (int word = 0; word < 4; word++) dut->node_read_data[word] = random();
    for (int word = 0; word < 4; word++) dut->store_read_data[word] = random();
    dut->leaf_read_data = random();

    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();

    if (Verilated::gotError()) {
      printf("FAILED the bound at cycle %ld (seed %u)\n", cycle, seed);
      delete dut;
      return 2;
    }

    if ((dut->count & 3) == 2 || ((dut->count >> 2) & 3) == 2) {
      printf("REACHED occupancy 2 at cycle %ld (seed %u)\n", cycle, seed);
      delete dut;
      return 0;
    }
  }

  printf("NOT REACHED occupancy 2 in %ld cycles (seed %u)\n", cycles, seed);
  delete dut;
  return 1;
}
