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
| 1 | ac19bd9 | 12,532 | 5,674 | 14 | 1 | 35.16 MHz | renormalization amount: diagonal compares, length, exponent clamp, in the slot's cycle |
| 2 | 21485a1 | 14,103 | 5,624 | 14 | 1 | 60.13 MHz | slot scalars to shift amount to the one-cycle shifter (16.6 ns, 11.2 ns of it routing) |
| 3 | 58b842c | 13,314 | 5,762 | 14 | 1 | 71.55 MHz | renormalization arithmetic after the length (14 ns, ten carry-chain hops) |

COMB counts LUT4 and carry cells as nextpnr reports them. The plan's budget is
2,700 LUTs, 1 EBR and 14 multipliers per estimator.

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

## Area

The unit is about five times the plan's LUT budget. Eight instances would
need about 107,000 COMB cells against the device's 83,640. The main parts are
the operand multiplexers of the fourteen lanes (about 2,800 multiplexer
inputs), the three two-way shifters, the six `π18` and four gain rounding
shifters, and about 1,350 carry cells for the sums and roundings that the
numerics specify. The state registers (5,700 flip-flops) take no LUTs.

## Not checked

- Seeds other than 1 were not run.
- Hold time is not reported by the out-of-context run.
