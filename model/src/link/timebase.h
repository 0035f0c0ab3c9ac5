#pragma once

#include <cstdint>

namespace jc {

// Every clock of the tracker divides 230.4 GHz, so model time is an exact
// integer count of these ticks.
using Ticks = int64_t;

constexpr Ticks ticks_per_second = 230'400'000'000;
constexpr Ticks ticks_per_us = ticks_per_second / 1'000'000;
constexpr Ticks link_word_ticks = 1536;     // 150 MHz link_clk
constexpr Ticks est_cycle_ticks = 2500;     // 92.16 MHz est_clk
constexpr Ticks cor_cycle_ticks = 1875;     // 122.88 MHz cor_clk
constexpr Ticks sample_ticks = 1875;        // 122.88 Msps

inline double to_us(Ticks t) { return double(t) / double(ticks_per_us); }
inline Ticks from_us(double us) { return Ticks(us * double(ticks_per_us) + 0.5); }

}
