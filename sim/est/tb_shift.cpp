// Test of the shared shifter against scale_shift with the 38-bit clamp.
//
// Usage: tb_shift [FAULT]. Random and edge values at every amount from -128
// to 60. FAULT = 1 compares against an unclamped reference, which must fail.

#include "Vjc_rls_shift.h"
#include "verilated.h"

#include "signal/random.h"
#include "tracker/fixed.h"

#include <cstdio>
#include <cstdlib>

using namespace jc;

namespace {

int64_t sext_result(uint64_t value)
{
    const uint64_t sign = uint64_t(1) << 37;
    value &= (sign << 1) - 1;
    return int64_t((value ^ sign) - sign);
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    const bool fault = argc > 1 && std::atoi(argv[1]) == 1;
    Vjc_rls_shift dut;
    Random random(11);
    const int64_t limit = int64_t(1) << 36;
    int64_t checked = 0, errors = 0;

    auto reference = [&](int64_t v, int s) {
        // Left shifts are formed in 128 bits, since 37 + 40 bits overflow.
        if (s < 0)
            return scale_shift(v, s);
        const __int128 wide = __int128(v) * (__int128(1) << s);
        const __int128 high = (__int128(1) << 37) - 1;
        if (fault)
            return int64_t(wide);
        return int64_t(wide > high ? high : (wide < -high - 1 ? -high - 1 : wide));
    };

    for (int amount = -128; amount <= 60; amount++) {
        for (int i = 0; i < 400; i++) {
            int64_t v;
            switch (i) {
            case 0: v = 0; break;
            case 1: v = -1; break;
            case 2: v = limit - 1; break;
            case 3: v = -limit; break;
            case 4: v = 1; break;
            default: {
                const int bits = 1 + random.below(36);
                v = int64_t(random.next() >> (64 - bits));
                if (random.below(2))
                    v = -v - 1;
            }
            }
            // The amount is taken a cycle ahead of the value.
            dut.amount = uint8_t(amount);
            dut.clk = 0;
            dut.eval();
            dut.clk = 1;
            dut.eval();
            dut.value = uint64_t(v) & ((uint64_t(1) << 37) - 1);
            dut.amount = uint8_t(random.below(256));
            dut.clk = 0;
            dut.eval();
            dut.clk = 1;
            dut.eval();
            const int64_t rtl = sext_result(dut.result);
            const int64_t expect = reference(v, amount);
            if (rtl != expect) {
                if (errors < 10)
                    std::printf("MISMATCH value %lld amount %d: rtl %lld model %lld\n", (long long)v, amount,
                                (long long)rtl, (long long)expect);
                errors++;
            }
            checked++;
        }
    }
    if (errors) {
        std::printf("FAIL %lld of %lld shifts\n", (long long)errors, (long long)checked);
        return 1;
    }
    std::printf("PASS %lld shifts\n", (long long)checked);
    return 0;
}
