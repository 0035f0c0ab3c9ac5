# Estimator out-of-context timing

`jc_rls` is synthesized and placed alone, full size (four chains, fourteen
multipliers, every sample), with its ports left unplaced:

    make est-ooc                 # EST_OOC_FREQ=123 EST_OOC_SEED=1
    yosys: read_slang <packages> rtl/est/*.sv --top jc_rls; synth_ecp5 -top jc_rls
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --seed 1

The target is 123 MHz, a third above the 92.16 MHz of `est_clk`. Every run
below used seed 1 and the default placer. The figures are nextpnr's
utilisation lines and its final "Max frequency" line after routing.

## Runs

| Run | Commit | COMB | FF | DSP | EBR | Max frequency | Critical path |
|---|---|---|---|---|---|---|---|
| 1 | before ac19bd9 | 12,532 | 5,674 | 14 | 1 | 35.16 MHz | renormalization amount: diagonal compares, length, exponent clamp, in the slot's cycle |
| 2 | 21485a1 | 14,103 | 5,624 | 14 | 1 | 60.13 MHz | slot scalars to shift amount to the one-cycle shifter (16.6 ns, 11.2 ns of it routing) |
| 3 | 58b842c | 13,314 | 5,762 | 14 | 1 | 71.55 MHz | renormalization arithmetic after the length (14 ns, ten carry-chain hops) |
| 4 | f6102e5 | 13,131 | 5,797 | 14 | 1 | 70.55 MHz | shifter input multiplexer, leading-sign count and overflow compare (14.2 ns, 10 ns routing) |
| 5 | a69e68c | 13,306 | 5,905 | 14 | 1 | 67.20 MHz | the same shifter path, from a phase decode with a large fan-out |
| 6 | 72341c3 | 13,188 | 5,905 | 14 | 1 | 77.05 MHz | forgetting, saturation and diagonal floor into the ring in one cycle |
| 7 | 747ba55 | 13,167 | 5,908 | 14 | 1 | 75.13 MHz | the same forgetting path |
| 8 | d15368f | 12,786 | 6,032 | 14 | 1 | 98.11 MHz | n_pi register fanning out to the six pi roundings, into the Q operands (10.2 ns, 7.4 ns routing) |
| 8, seed 2 | d15368f | 12,786 | 6,032 | 14 | 1 | 102.93 MHz | A and the q shift amount from the slot scalars (9.1 ns, 5.1 ns routing) |
| 9 | 1a0771f | 12,876 | 6,036 | 14 | 1 | 100.49 MHz | sequencer: chain counter to the lag, the read index and its window test (9.95 ns, 7.3 ns routing) |
| 10 | 5c49392 | 12,828 | 6,076 | 14 | 1 | 104.13 MHz | gain rounding from the eg copy, broadcast to the fourteen lanes' operands (9.6 ns, 7.2 ns routing) |
| 10, seed 2 | 5c49392 | 12,828 | 6,076 | 14 | 1 | 99.15 MHz | the same gain broadcast |

COMB counts LUT4 and carry cells as nextpnr reports them. The plan's budget is
2,700 LUTs, 1 EBR and 14 multipliers per estimator. Run 1 was started from the
working tree a few minutes before commit ac19bd9, without its shifter and lag
test changes.

## Causes and fixes

Run 1 put the whole renormalization amount (two 36-bit compares for the
largest diagonal, its length, the exponent clamp) between the ring and the
slot register. The amount is now measured in a hold round and spread over six
phases, a round before the renormalization slot uses it.

Run 2 was limited by the shared shifter of the P and tap steps, whose amount
came through the slot scalars and a phase multiplexer and fanned out to
three 38-bit barrel shifters in one cycle. Each shifter now has its own
amount register, loaded a cycle early, and shifts in two stages. The extra
cycle comes out of the recursion's slack, so the P words are written one
cycle later (groups 1 and 2 now have one cycle in hand).

Run 3 still failed on control arithmetic in the sequencer, and the slack
histogram showed about 1,200 failing endpoints, some 300 of them by 3 to
6 ns. The fetch and run decisions, the plan step and the correction
saturation were registered or narrowed, and the operands that are formed in
their own load cycle were given a last 2:1 multiplexer.

Runs 4 and 5 were limited by the first shifter stage: the input multiplexer,
a 36-bit leading-sign count and an 8-bit compare, driven from a phase decode
with a large fan-out. The overflow test became two all-equal tests, one per
stage, and the operand loads, the shifters and the P update got their own
registered copies of the phase.

Runs 6 and 7 were limited by the forgetting stage, which shifted by m, added,
saturated and floored the diagonal in one cycle before the ring. It was split
into the addition and the limits, which took the last cycle of slack of P
groups 1 and 2. The sequencer and the testbench now read a chain's state one
cycle later, in phase 0.

Run 8 reached 98.11 MHz, above the 92.16 MHz of `est_clk` but below the
target. Its limit is the `nπ` register, which fanned out to the six rounding
shifters of `π18` and on into the Q operands. Each part and each gain
rounding now has its own copy of its shift amount. Run 9 then stopped on the
sequencer's read index, which is now formed two phases ahead of the read,
and the seed-2 run of run 8 on the alignment `A`, now formed a cycle earlier.

Run 10 is the last. Its limit is the gain vector: the product of lanes 10 to
13 is rounded by `16 + eg` and goes in the same cycle to the operand
registers of all fourteen lanes, which sit across the DSP row, so 7.2 ns of
the 9.6 ns are routing. The step cannot take a second cycle without moving
the P update out of its phase, and the lane table has no free slot for that.
Rounding copies per lane group would shorten the fan-out at about 700 LUTs.
About 300 endpoints still fail 123 MHz, none by more than 1.5 ns at seed 1.

| | Seed 1 | Seed 2 |
|---|---|---|
| Before (run 1) | 35.16 MHz | not run |
| After (run 10) | 104.13 MHz | 99.15 MHz |
| Target | 123 MHz | 123 MHz |

The 123 MHz target is not met. The unit meets the 92.16 MHz of `est_clk` out
of context on both seeds, with less margin than the plan's third.

## Area

The unit is about five times the plan's LUT budget. Eight instances would
need about 107,000 COMB cells against the device's 83,640. The main parts are
the operand multiplexers of the fourteen lanes (about 2,800 multiplexer
inputs), the three two-way shifters, the six `π18` and four gain rounding
shifters, and about 1,350 carry cells for the sums and roundings that the
numerics specify. The state registers (5,700 flip-flops) take no LUTs.

## Not checked

- Seed 2 was run on two netlists only, seeds 3 and 4 not at all.
- Hold time is not reported by the out-of-context run.
