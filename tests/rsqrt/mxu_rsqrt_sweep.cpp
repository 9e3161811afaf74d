// Exhaustive sweep of mxu_rsqrt over every norm of the rotation unit

#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vmxu_rsqrt.h"
#include "mxu_rsqrt_seed.h"
#include "verilated.h"

namespace {

// Registers between norm and the outputs
constexpr uint64_t LATENCY = 5;

// Four signed 12-bit parts give at most 4 * 2048^2
constexpr uint64_t LAST_NORM = uint64_t(1) << 24;

constexpr uint64_t EXPECTED_NORMS = LAST_NORM + 1;
constexpr uint64_t PROGRESS_STEP = uint64_t(1) << 22;
constexpr uint64_t PRINTED_FAILURES = 10;

static_assert(sizeof(SEED) / sizeof(SEED[0]) == 49, "the model's seed table has 49 entries");

struct Expected {
  uint64_t reciprocal;
  uint64_t exponent;
};

// Follow rotation_coefficients of model/mxu_model.py for a nonzero norm
Expected model_inverse(uint64_t norm) {
  uint64_t shift = 0;
  uint64_t scaled = norm;
  while (scaled < (uint64_t(1) << 22)) {
    scaled <<= 2;
    shift += 1;
  }

  uint64_t seed = SEED[(scaled >> 18) - 16];
  uint64_t square = (seed * seed) >> 14;
  uint64_t error = ((scaled >> 8) * square) >> 14;
  uint64_t term = 3 * (uint64_t(1) << 16) - error;
  uint64_t inverse = (seed * term) >> 17;
  return {inverse, shift};
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto rsqrt = std::make_unique<Vmxu_rsqrt>(context.get());

  uint64_t checked = 0;
  uint64_t failures = 0;
  uint64_t smallest = UINT64_MAX;
  uint64_t largest = 0;
  uint64_t smallest_norm = 0;
  uint64_t largest_norm = 0;

  std::printf("rsqrt sweep: norms 0 to %llu, one per clock, outputs %llu edges later\n",
              (unsigned long long)LAST_NORM, (unsigned long long)LATENCY);

  rsqrt->clock = 0;
  rsqrt->norm = 0;
  rsqrt->eval();

  for (uint64_t edge = 0; edge < EXPECTED_NORMS + LATENCY - 1; edge++) {
    // Present the next norm and clock it in
    rsqrt->norm = edge <= LAST_NORM ? uint32_t(edge) : 0;
    rsqrt->clock = 1;
    rsqrt->eval();
    rsqrt->clock = 0;
    rsqrt->eval();

    if (edge < LATENCY - 1) {
      continue;
    }

    // Check the norm clocked in LATENCY edges ago, counting this edge
    uint64_t norm = edge - (LATENCY - 1);
    uint64_t reciprocal = rsqrt->reciprocal;
    uint64_t exponent = rsqrt->exponent;
    bool norm_zero = rsqrt->norm_zero;
    bool failed = false;

    if (norm_zero != (norm == 0)) {
      failed = true;
    }

    if (norm != 0) {
      Expected expected = model_inverse(norm);
      if (reciprocal != expected.reciprocal || exponent != expected.exponent) {
        failed = true;
      }
      if (((reciprocal >> 14) & 1) == 0) {
        failed = true;
      }
      if (reciprocal < smallest) {
        smallest = reciprocal;
        smallest_norm = norm;
      }
      if (reciprocal > largest) {
        largest = reciprocal;
        largest_norm = norm;
      }
      if (failed && failures < PRINTED_FAILURES) {
        std::printf("ERROR norm %llu: reciprocal %llu, exponent %llu, norm_zero %d, bit 14 %llu, "
                    "expected reciprocal %llu, exponent %llu, norm_zero 0\n",
                    (unsigned long long)norm, (unsigned long long)reciprocal, (unsigned long long)exponent,
                    int(norm_zero), (unsigned long long)((reciprocal >> 14) & 1),
                    (unsigned long long)expected.reciprocal, (unsigned long long)expected.exponent);
      }
    } else if (failed && failures < PRINTED_FAILURES) {
      std::printf("ERROR norm 0: norm_zero %d, expected 1\n", int(norm_zero));
    }

    if (failed) {
      failures++;
    }
    checked++;

    // Report progress
    if (checked % PROGRESS_STEP == 0) {
      std::printf("rsqrt sweep: %llu norms checked, %llu failed\n", (unsigned long long)checked,
                  (unsigned long long)failures);
      std::fflush(stdout);
    }
  }

  rsqrt->final();

  // Report the range and the verdict
  std::printf("rsqrt sweep: smallest reciprocal %llu, first at norm %llu, largest %llu, first at norm %llu\n",
              (unsigned long long)smallest, (unsigned long long)smallest_norm, (unsigned long long)largest,
              (unsigned long long)largest_norm);
  std::printf("rsqrt sweep: %llu of %llu norms checked, %llu failed\n", (unsigned long long)checked,
              (unsigned long long)EXPECTED_NORMS, (unsigned long long)failures);
  if (checked == EXPECTED_NORMS && failures == 0) {
    std::printf("RSQRT SWEEP PASS\n");
    return 0;
  }
  std::printf("RSQRT SWEEP FAIL\n");
  return 1;
}
