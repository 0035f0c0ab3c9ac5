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
# gamma is the 35-bit word of the core. The lead is found in bits 17 to 27,
# a lead of 8 or more takes a step of eight first, and the mantissa is bits
# 23 to 0 shifted by the rest.
def scaled(quad, align_raw, m, fault):
    down = align_raw - 17
    shifted = (quad << 1) if down < 0 else (quad >> min(down, 33))
    if fault == "shift":
        shifted = quad >> min(max(down, 0), 32)
    gamma = ((1 << 17) - (1 << (17 - m)) + shifted) & ((1 << 35) - 1)
    bit = lambda b: (gamma >> b) & 1
    lead_top = 10 if fault == "lead" else 11
    lead = 0
    for b in range(1, lead_top + 1):
        if bit(16 + b):
            lead = b
    if gamma >> (17 + lead_top):
        lead = lead_top
    if bit(34) or (gamma >> 16) == 0:
        return 1 << 16, -1
    coarse = gamma >> 8 if gamma >> 24 else gamma
    return (coarse & ((1 << 24) - 1)) >> (lead & 7), lead - 1


def main():
    parser = argparse.ArgumentParser(description="Scaled denominator of the RLS core against steps 5 and 6")
    parser.add_argument("--cases", type=int, default=300000)
    parser.add_argument("--fault", choices=["shift", "lead"],
                        help="clamp the shift of q at 32, or end the lead at 10, either of which must fail")
    args = parser.parse_args()

    random.seed(7)
    checked = 0
    errors = 0
    per_exponent = [0] * 12   # eg from -1 to 10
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
        if expect[1] > 10:
            continue    # eg above 10 needs a P above the specification's bound
        per_exponent[expect[1] + 1] += 1
        got = scaled(quad, align_raw, m, args.fault)
        if got != expect:
            if errors < 10:
                print(f"MISMATCH q {quad} A_raw {align_raw} m {m}: scaled {got} specified {expect}")
            errors += 1
        checked += 1

    print("cases by eg from -1 to 10:", " ".join(str(n) for n in per_exponent))
    if min(per_exponent) == 0:
        print("FAIL not every eg from -1 to 10 was reached")
        return 1
    if errors:
        print(f"FAIL {errors} of {checked} cases")
        return 1
    print(f"PASS {checked} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
