#pragma once
#include <cstdint>

#include "tracker/rls.h"

namespace jc {


struct Cordic {
    int64_t x = 0, y = 0;
    int64_t angle = 0;   // 2^24 per turn
};

// Vectoring: drives y to zero and returns the angle of the input. When follow
// is given, the same micro-rotations are applied to it.
Cordic cordic_vector(int64_t x, int64_t y, Cordic* follow = nullptr);
Cordic cordic_rotate(int64_t x, int64_t y, int64_t angle);

struct Extraction {
    bool valid = false;
    int64_t centre = 0;          // spectrum centre, 2^24 per turn
    int rho = 0;                 // smoothed lag-one measure, Q0.10
    int raw_delay = 0;           // Q1.12
    int fraction = 0;            // corrected fractional delay, Q1.12
    int gain = 0;                // dB, LSB 2^-10
    int phase = 0;               // binary angle, 16 bits
    int delay = 0;               // samples, LSB 2^-10, lag included
    int64_t magnitude = 0;
};

Extraction extract(const RlsState& state, int lag);

}
