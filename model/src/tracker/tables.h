#pragma once
#include <cstdint>

namespace jc {

constexpr int CORDIC_STEPS = 16;
constexpr int CORRECTION_ROWS = 16;
constexpr int CORRECTION_COLUMNS = 32;
constexpr int LOG_ENTRIES = 512;

extern const int64_t CORDIC_GAIN_Q14;        // CORDIC gain in Q2.14
extern const int OCTAVE_DB;                  // 20 log10(2) dB, LSB 2^-10 dB
extern const int CORDIC_GAIN_SQUARED_DB;     // 20 log10(K^2) dB, LSB 2^-10 dB
extern const uint8_t RHO2_EXPECT[64];
extern const int32_t CORDIC_ATAN[CORDIC_STEPS];
extern const int16_t LOG_DB[LOG_ENTRIES];
extern const int16_t CORRECTION_DELAY[CORRECTION_ROWS][CORRECTION_COLUMNS];
extern const int16_t CORRECTION_GAIN[CORRECTION_ROWS][CORRECTION_COLUMNS];

}
