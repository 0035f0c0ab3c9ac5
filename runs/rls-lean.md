# Estimator area runs

`jc_rls` is synthesized and placed alone with the estimator's own flow, full
size (four chains, fourteen multipliers, every sample):

    make est-ooc EST_OOC=build/est/oocN       # EST_OOC_FREQ=123 EST_OOC_SEED=1
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --seed 1

The aim of these runs is the area of one instance. The plan gives an
estimator 2,700 LUTs, and the device holds eight instances only if each stays
near 4,500 COMB cells next to the window and correlator groups. Every change
below kept the results bit-exact: `est-smoke` (four jobs at two settings
against the C++ model, and a planted tap fault that must fail) passed at
every commit in the tables, and `est-shift`, `est-add` and `est-gamma` at
every commit that touched their unit. At de8fd9c the twelve-job runs at
traffic seeds 11, 12 and 13 at both settings compared 139,200 updates, all
bit-exact. COMB counts LUT4 and carry
cells as nextpnr reports them, and the figures are its utilisation lines and
its final "Max frequency" line, seed 1.

## Runs

| Run | Commit | COMB | FF | DSP | EBR | Max frequency | Critical path |
|---|---|---|---|---|---|---|---|
| 0 | 0abcce2 | 12,828 | 6,076 | 14 | 1 | 104.13 MHz | gain rounding from the `eg` copy into the fourteen lanes' operands |
| 1 | 782a8dd | 11,879 | 6,099 | 14 | 1 | 98.85 MHz | the same gain rounding, through the late operand multiplexer |
| 2 | 0dad524 | 11,322 | 6,099 | 14 | 1 | 100.17 MHz | shifter amount limits (carry-chain compares) into the coarse stage |
| 3 | 666afca | 11,175 | 6,087 | 14 | 1 | 96.92 MHz | gain rounding into the operands again |
| 4 | 84bf7b9 | 10,742 | 6,090 | 14 | 1 | 92.52 MHz | phase select of the shared tap adders, the add, the lag move and the tap ring |
| 5 | b28b2a5 | 10,492 | 6,402 | 14 | 1 | 97.04 MHz | shifter amount decode into the coarse stage (10.3 ns, 2.7 ns routing) |
| 6 | 177b0d8 | 10,534 | 6,402 | 14 | 1 | 101.63 MHz | 42-bit leading one of gamma, its compare with A and `eg` |
| 7 | 1c3c403 | 10,156 | 6,327 | 14 | 1 | 94.02 MHz | four carry chains in a row: pi adders and the sixth fit term |
| 8 | 67466ec | 10,009 | 6,309 | 14 | 1 | 96.66 MHz | gain rounding from the `eg` copy into the operands (10.35 ns, 2.6 ns routing) |
| 9 | de8fd9c | 10,021 | 6,373 | 14 | 1 | 100.12 MHz | the same gain rounding (9.99 ns, 2.8 ns routing) |
| 9, seed 2 | de8fd9c | 10,021 | 6,373 | 14 | 1 | 101.26 MHz | forgetting test: OR of the old diagonals, its length and the bound compare (2.5 ns routing) |
| 9a | de8fd9c without the `k0` copies | 10,061 | 6,373 | 14 | 1 | 99.05 MHz | gain rounding into the operands |

Run 0 is the estimator as merged, and gives the same figures as the last
timing run of `runs/rls-ooc.md`. The timing work that followed run 9, towards
123 MHz, is recorded in `runs/rls-core-timing.md`.

Between runs we used Yosys alone for quicker figures (`synth_ecp5` and
`stat`, LUT4 plus two cells per CCU2C and per LUT RAM). nextpnr's COMB count
runs about 4% above them.

| Commit | Change | LUT4 | CCU2C | Yosys estimate |
|---|---|---|---|---|
| 554f9ad | merged start | 9,471 | 1,317 | 12,149 |
| 6b78bf3 | saturations as bit tests | 9,413 | 1,112 | 11,681 |
| 782a8dd | shifter rewritten | 9,201 | 1,064 | 11,373 |
| 0dad524 | fit through the pi adders, sums on carry chains | 8,343 | 1,206 | 10,799 |
| ba73afe | one spectrum forgetting adder | 8,207 | 1,206 | 10,663 |
| 666afca | 32-bit sums, shifter limits as bit tests | 8,221 | 1,186 | 10,637 |
| b0e531d | three tap adders instead of six | 8,176 | 1,125 | 10,470 |
| 84bf7b9 | P update on one add-or-subtract chain | 7,920 | 1,126 | 10,216 |
| dd4e626 | P source from the shifters' read, tap clears | 7,818 | 1,124 | 10,110 |
| 6a1ca60 | two tap rounders instead of six | 7,839 | 1,082 | 10,047 |
| 1c3c403 | shifter amount decoded early, scaled gamma | 7,516 | 1,053 | 9,666 |
| 0c4ff28 | pi rounding without its s = 0 case | 7,410 | 1,051 | 9,556 |
| c378934 | lanes 0 and 5 share their A operand | 7,386 | 1,051 | 9,532 |
| 67466ec | operand roundings as increments | 7,373 | 1,051 | 9,519 |

## Causes and fixes

Saturation. The saturating steps (operands, error, gain, taps, the P limits)
were written as compares against the limits, which Yosys maps onto carry
chains of the full word. They now test the bits above the result for equal
signs, which takes a few LUTs per step.

Carry-save trees. Yosys merges every sum of three or more terms into one
`$macc` cell and maps it as a carry-save tree of full adders in LUTs with one
final carry chain. On this device that costs about twice the cells of plain
two-input chains (a five-term 34-bit sum took 236 LUT4 and 17 CCU2C against
68 CCU2C as four chains). A `keep` on the partial sums did not stop the
merge, it only duplicated them. `jc_rls_add` therefore places the chain by
hand (CCU2C with the same table that Yosys uses for `$alu`), and the pi, fit,
quadratic-form, spectrum and P-update sums use it. The fit's six terms now
ride on the pi adders: the E products were moved so that lanes 0 to 4 and 5
to 9 carry five terms of each part, and lanes 10 and 11 the sixth. With the
carry-save trees still in place that move alone saved only 126 cells in
Yosys, because the merged fit sums duplicated the pi trees.

The first smoke build with the chains in simulation ran for over 30 minutes
in Verilator (the public symbols of several hundred CCU2C cells) and was
stopped. The testbenches now take the plain sum under `VERILATOR`, and
`est-add` checks the chain itself in Icarus after Yosys elaboration, as the
four-state top-level run sees it.

Sharing. The three spectrum forgetting adders became one (W in cycle 9, Cr in
cycle 4 and Ci in cycle 5), the six tap adders three, and the six tap
rounders two. The P update forms the renormalized word, the difference and
the pass-through on one add-or-subtract chain per unit.

Run 9a dropped the two extra roundings of `k0` that feed lanes 6 to 9, to
see whether they still pay for themselves. The placed design came out 40
cells larger and 1 MHz slower, so they stay.

Some steps gave little because Yosys had already shared the logic: the P
update's reuse of the shifters' read saved 66 cells for 216 flip-flops, the
tap clears by synchronous reset 40, the shared A operand of lanes 0 and 5
24, and the operand roundings as increments 13.

Shifter. The two-way shifter is now one floor shift by `~amount` for both
directions, coarse then fine, with the rounding step shared. It saves about
140 cells a shifter, less than hoped, because the ten-way coarse stage over
46 bits is most of it.

Denominator. The core now forms gamma scaled by 2^-(A-17), as
2^17 - 2^(17-m) + (q >> (A_raw - 17)). The low bits of 2^A - 2^(A-m) and the
floor 2^(A-1) are multiples of the scale, so the truncated mantissa and `eg`
of step 6 are unchanged, and the 42-bit sum, its 42-bit leading-one search
and the 26-way mantissa shift become a 35-bit sum, an 8-bit search and an
8-way shift. `est-gamma` checks the scaled form against steps 5 and 6 over
300,000 random cases and fails on a variant with the shift limit one short.
The pi rounding now takes s = 0 through the same shift, as
((2v >> s) + 1) >> 1.

Timing. Run 2 moved the critical path into the new shifter's limits, which
were carry-chain compares. They are bit tests since run 3, and since run 6
each shifter decodes its amount a cycle before the value. Run 4 put the phase
select of the shared tap adders in front of the adders, and run 5 picks their
inputs a cycle ahead. Run 6 stopped on the 42-bit leading one of gamma, which
the scaled gamma removed. Run 7 stopped on four carry chains in one cycle
(pi adders, then the sixth fit term), and run 9 adds the sixth term in the
error's cycle instead. The gain broadcast of run 0 remains the other limit.

## Where the area is

Measured alone in Yosys at 67466ec, a shifter takes 440 LUT4 and 22 CCU2C
(608 and 42 at the start) and the reciprocal 122 LUT4 and 27 CCU2C (359 and
33). The rest we estimate from the structure:

- operand multiplexers of the fourteen lanes, about 1,500 LUTs (about 125
  sources of 18 bits over 28 operands, and the late bypass of 18 operands),
- the three shifters, about 1,450 cells,
- the six pi roundings and six gain roundings, about 1,300 cells, all needed
  in one cycle each by the recursion,
- carry chains for the exact sums, about 1,100 CCU2C,
- the P update (source words for moves and resets, forgetting shift by m,
  limits), about 700 cells,
- the sequencer, records and lag tracking.

## Not reached

The target of about 4,500 COMB cells is not reached. The last run has
10,021 COMB cells (run 9), 22% below the start, with the same fourteen
multipliers and one EBR. Eight instances would take about 80,000 of the
device's 83,640 cells, so the plan's estimator row still does not fit. The numerics need, in every 7-cycle
slot, fifteen variable shifts of 37-bit words, twelve variable roundings,
about 60 exact additions and 184 operand loads, and the 28-cycle recursion
leaves no cycle to spread the pi and gain roundings. The remaining large
parts can only shrink with a different lane plan or other resources:

- ALU54B would take most of the sums off the fabric. Yosys ships only a
  black box for it, and the installed tools give no model of its opcodes, so
  a model written here could not be checked against the device. We did not
  use it.
- A lane plan in which each lane keeps one operand for several phases would
  cut the operand multiplexers, at the cost of a new schedule and recursion
  check.
- State in LUT RAM or EBR would not save LUTs, because the flip-flop rings
  take none, and a 512x36 EBR port cannot carry the nine 36-bit P words of a
  chain in and out every 7 cycles.

## Not checked

- Only seed 1 was run for every step, and seed 2 for run 9 alone.
- The top-level lint and four-state runs do not elaborate on this branch
  (port type mismatches in `jc_top`, unrelated to the estimator), so the
  carry-cell model has only been exercised by `est-add`.
- Hold time is not reported by the out-of-context run.
