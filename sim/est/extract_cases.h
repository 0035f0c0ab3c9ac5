#pragma once
#include <cstdint>
#include <string>
#include <vector>

#include "signal/random.h"
#include "tracker/extract.h"
#include "tracker/rls.h"

namespace extract_tb {

// CASE SOURCES
enum Source { EDGE, RANDOM, TRACE, SOURCE_COUNT };

struct Case {
    jc::RlsState state;
    int lag = 0;
    Source source = RANDOM;
    std::string label;
    jc::Extraction expect;
    uint32_t bins = 0;
};

// COVERAGE BINS
// Each bin is taken from the model's own intermediate values, worked out
// again with the model's CORDIC functions.
enum Bin {
    BIN_VOID,                 // mS <= 0
    BIN_ZERO_W,
    BIN_ZERO_C,
    BIN_WIDE_W,               // spectrum shift s > 0
    BIN_RHO_CLAMP,            // quotient above 959
    BIN_RHO_959,              // quotient exactly 959
    BIN_RHO_OVER_1023,        // quotient does not fit the 10-bit division
    BIN_RHO_DIVISOR_ZERO,
    BIN_RAW_CLAMP,            // raw delay above 3967
    BIN_RAW_3967,             // raw delay exactly 3967
    BIN_RAW_OVER_4095,        // raw quotient does not fit the 12-bit division
    BIN_RAW_NEGATIVE,
    BIN_SPECTRUM_QUARTER_UP,  // vectoring pre-turn, Y >= 0
    BIN_SPECTRUM_QUARTER_DOWN,
    BIN_SUM_QUARTER_UP,
    BIN_SUM_QUARTER_DOWN,
    BIN_ROTATE_QUARTER_UP,    // centre above a quarter turn
    BIN_ROTATE_QUARTER_DOWN,
    BIN_GAIN_SATURATED,
    BIN_SHORT_MAGNITUDE,      // bitlen(mS) < 10
    BIN_LAG_LOW,              // lag -20
    BIN_LAG_HIGH,             // lag 20
    BIN_LAG_NEGATIVE,
    BIN_DELAY_SATURATED,      // lag beyond 31 samples
    BIN_COUNT
};

extern const char* const BIN_NAMES[BIN_COUNT];

// Fills in expect and bins. Returns false when the re-worked intermediate
// values disagree with the model's own outputs.
bool evaluate(Case& c);

void edge_cases(std::vector<Case>& cases);
void random_cases(jc::Random& random, int count, std::vector<Case>& cases);
// States the model's estimator extracts from, on seeded traffic.
void trace_cases(uint64_t seed, int windows, std::vector<Case>& cases);

}
