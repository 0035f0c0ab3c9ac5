#pragma once
#include <cstdint>

namespace jc {

// Arithmetic shift right with halves rounded up; s = 0 returns v.
inline int64_t round_shift(int64_t v, int s)
{
    if (s <= 0)
        return v;
    return (v + (int64_t(1) << (s - 1))) >> s;
}

// Left shift for s >= 0, rounding right shift for s < 0.
inline int64_t scale_shift(int64_t v, int s)
{
    if (s >= 0)
        return v << s;
    if (s < -62)
        return 0;
    return round_shift(v, -s);
}

inline int64_t saturate(int64_t v, int bits)
{
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    const int64_t low = -(int64_t(1) << (bits - 1));
    return v > high ? high : (v < low ? low : v);
}

inline int bit_length(uint64_t v)
{
    return v ? 64 - __builtin_clzll(v) : 0;
}

inline uint64_t ones_magnitude(int64_t v)
{
    return uint64_t(v >= 0 ? v : ~v);
}

struct Complex64 {
    int64_t re = 0;
    int64_t im = 0;
};

}
