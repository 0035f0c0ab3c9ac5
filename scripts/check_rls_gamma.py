#!/usr/bin/env python3
import argparse
import random
import sys


# STEPS 5 AND 6 AS SPECIFIED
def specified(quad, align_raw, m):
    align = align_raw
    if align > 40:
        quad >>= align - 40
        align = 40
    gamma = (1 << align) - (1 << (align - m)) + quad
    gamma = max(gamma, 1 << (align - 1))
    lead = gamma.bit_length() - 1
    mantissa = (gamma << 1) if lead < 16 else (gamma >> (lead - 16))
    return mantissa, lead - align


# SCALED FORM OF THE RTL
def scaled(quad, align_raw, m, fault):
    down = align_raw - 17
    shifted = (quad << 1) if down < 0 else (quad >> min(down, 33))
    if fault:
        shifted = quad >> min(max(down, 0), 32)
    gamma = (1 << 17) - (1 << (17 - m)) + shifted
    gamma = max(gamma, 1 << 16)
    lead = gamma.bit_length() - 1
    return gamma >> (lead - 16), lead - 17


def main():
    parser = argparse.ArgumentParser(description="Scaled denominator of the RLS core against steps 5 and 6")
    parser.add_argument("--cases", type=int, default=300000)
    parser.add_argument("--fault", action="store_true", help="clamp the shift at 32, which must fail")
    args = parser.parse_args()

    random.seed(7)
    checked = 0
    errors = 0
    while checked < args.cases:
        align_raw = random.randint(16, 140)
        m = random.randint(10, 16)
        kind = random.random()
        if kind < 0.4:
            quad = random.randint(-(1 << 33), (1 << 33) - 1)
        elif kind < 0.7:
            quad = random.randint(-(1 << min(align_raw, 33)), (1 << min(align_raw + 6, 33)) - 1)
        else:
            quad = random.randint(-(1 << 20), 1 << 20) >> random.randint(0, 20)

        expect = specified(quad, align_raw, m)
        if expect[1] > 6:
            continue    # eg above 6 needs a P above the specification's bound
        got = scaled(quad, align_raw, m, args.fault)
        if got != expect:
            if errors < 10:
                print(f"MISMATCH q {quad} A_raw {align_raw} m {m}: scaled {got} specified {expect}")
            errors += 1
        checked += 1

    if errors:
        print(f"FAIL {errors} of {checked} cases")
        return 1
    print(f"PASS {checked} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
