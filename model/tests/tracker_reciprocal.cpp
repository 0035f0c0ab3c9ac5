#include "signal/check.h"
#include "tracker/fixed.h"
#include "tracker/rls.h"

#include <cmath>
#include <cstdint>

using namespace jc;

namespace {

// Largest relative error of the seed and Newton step over every 17-bit
// mantissa in [1, 2).
double worst_error(int64_t (*seed_of)(int))
{
    double worst = 0.0;
    for (int64_t g = 1 << 16; g < (1 << 17); g++) {
        const int64_t seed = seed_of(int((g >> 6) & 1023));
        const int64_t newton = round_shift((int64_t(1) << 33) - g * seed, 16);
        const int64_t r = round_shift(seed * newton, 16);
        const double exact = 65536.0 * 65536.0 / double(g);
        worst = std::max(worst, std::fabs(double(r) - exact) / exact);
    }
    return worst;
}

// A 64-entry ROM, as if the index had lost its four low bits.
int64_t coarse_seed(int index)
{
    return reciprocal_seed((index & ~15) + 8);
}

}

int main()
{
    Check check;

    // SEED ROM
    check(reciprocal_seed(0) == 65504, "SEED[0] = %lld", (long long)reciprocal_seed(0));
    check(reciprocal_seed(1023) == 32776, "SEED[1023] = %lld", (long long)reciprocal_seed(1023));
    bool monotonic = true;
    for (int i = 1; i < 1024; i++)
        monotonic = monotonic && reciprocal_seed(i) < reciprocal_seed(i - 1);
    check(monotonic, "SEED falls monotonically");

    // RECIPROCAL ACCURACY
    const double bound = std::ldexp(1.0, -15);
    const double worst = worst_error(reciprocal_seed);
    check(worst < bound, "Newton reciprocal relative error %.3g below 2^-15", worst);

    // CHECK SEEN TO FAIL
    // One Newton step squares the seed error, so only a much coarser seed ROM
    // is visible after it. The same bound must catch that one.
    const double worse = worst_error(coarse_seed);
    check(worse >= bound, "64-entry seed ROM gives %.3g, caught by the bound", worse);

    return check.finish();
}
