# Group 7's RLS core at 123 MHz

The estimator clock runs at 92.16 MHz, and each unit is timed alone at
123 MHz because the full device takes about a third back. In the routed image
at ac7b50c the estimator clock reached 60 to 66 MHz, and its worst path stayed
inside group 7's own core (`runs/impl-route.md`). This record follows the
retiming of `jc_rls_core` (and of `jc_rls_shift`, which the pipeline shares)
towards 123 MHz. The numerics are unchanged: every step below kept the core
bit-exact with the model, and the update still takes 28 cycles with a 7-cycle
slot.

The target is the estimator's own flow, `jc_rls` with its core and the
wrapper, placed and routed out of context:

    make est-ooc EST_OOC=build/est/rN EST_OOC_SEED=N        # EST_OOC_FREQ=123
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --seed N

The core alone was run the same way with `--top jc_rls_core` in Yosys, to
separate its paths from the wrapper's. COMB and FF are nextpnr's utilisation
lines, and the frequency its final "Max frequency" line after routing.

## Runs

| Run | Commit | COMB | FF | Seed 1 | Seed 2 | Stopped on |
|---|---|---|---|---|---|---|
| 0 | 07f236a | 11,681 | 7,666 | 88.17 MHz | 88.73 MHz | seed 1: `pos[3]` through the 36-bit compare of a lag move's larger diagonal and the source multiplexer into the `g_pre` chain (11.34 ns); seed 2: the forgetting test, OR of the diagonals, 36-bit length and bound compare (11.27 ns) |
| 1 | 6582e7c | 11,650 | 8,069 | 119.93 MHz | 108.55 MHz | seed 1: the whole gain shift behind the multiplier (8.34 ns); seed 2: three chains in a row in the fit sum (9.21 ns) |
| 2 | 2b75f31 | 12,391 | 8,069 | 102.90 MHz | 113.24 MHz | gain rounding into the operands of lanes across the multiplier row (9.72 and 8.83 ns, routes up to 2.3 ns) |
| 3 | e2b3cc2 | 12,402 | 8,070 | 104.36 MHz | 90.10 MHz | seed 1: the larger-diagonal compare into the source word (9.58 ns); seed 2: the wrapper's combinational slot exponent into the forgetting mask (11.10 ns) |
| 4 | 2057d36 | 12,349 | 8,142 | 110.60 MHz | 115.49 MHz | seed 1: the larger-diagonal compare and its 36-bit pick (9.04 ns); seed 2: gain rounding into the operands (8.66 ns) |
| 5 | e99ad70 | 13,597 | 8,501 | 110.85 MHz | 119.63 MHz | seed 1: the spectrum's old-value pick, forgetting shift and chain (9.02 ns); seed 2: q's last pair and its shift (8.36 ns) |
| 6 | 99b21f1 | 14,119 | 8,547 | **123.90 MHz** | 101.81 MHz | seed 1: passes, gain rounding with +59 ps; seed 2: the wrapper's acquisition decision (9.82 ns, below) |
| 7 | 7156b8d | 13,014 | 8,362 | 122.16 MHz | **125.94 MHz** | seed 1: a tap sum, its saturation and the lag move into `tap_ring[0]` (8.19 ns, misses by 56 ps); seed 2: passes, the wrapper's diagonal compare into `max_run` (7.94 ns) |
| 8 | 7c4fd10 | 14,103 | 8,362 | 113.99 MHz | 107.70 MHz | the tap sum of the next paragraph (8.77 and 9.28 ns; seed 3 104.47 MHz), reverted in 28c0061 |
| 9 | c7977bc | 13,063 | 8,362 | 102.00 MHz | 111.00 MHz | the wrapper's acquisition decision on seeds 1 to 3 (9.80, 9.01 and 12.06 ns; seed 3 82.90 MHz), reverted in 5c330d9 |

Run 0 is the tree this work started from. Its seed 1 path is the one the
routed image stopped on.

    Info: Max frequency for clock 'est_clk': 88.17 MHz (FAIL at 123.00 MHz)     run 0, seed 1
    Info: Max frequency for clock 'est_clk': 123.90 MHz (PASS at 123.00 MHz)    run 6, seed 1
    ERROR: Max frequency for clock 'est_clk': 101.81 MHz (FAIL at 123.00 MHz)   run 6, seed 2
    ERROR: Max frequency for clock 'est_clk': 122.16 MHz (FAIL at 123.00 MHz)   run 7, seed 1
    Info: Max frequency for clock 'est_clk': 125.94 MHz (PASS at 123.00 MHz)    run 7, seed 2

The committed tree from 5c330d9 on has run 7's core. Run 7 also gave 120.39 MHz
on seed 3 (the tap sum again, 8.31 ns) and 116.70 MHz on seed 4 (the
wrapper's diagonal compare into `max_run`, 8.57 ns).

Runs 8 and 9 tried to take the tap saturation off the end of the sum. Run 8
used a 32-bit chain with the top of the 39-bit sum formed beside it for both
carries into bit 31, but Yosys folded the pick back into a second chain behind
the first. Run 9 used a 34-bit chain and a test of the step beyond 33 bits
beside it, which leaves three bits of the sum to test. Both are exact (300,000
and 400,000 random and corner cases against the 39-bit form in a Python check
that was not committed,
and run 9 passed `est-pipe-diff` with 5,026 saturated taps seen), but both
came out slower on every seed they ran, and both were reverted.

The core alone (`--top jc_rls_core`, the same flow) shows its own paths
without the wrapper:

| Core alone | Commit | COMB | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| | 7156b8d | 11,813 | 7,185 | **123.72 MHz** | 115.33 MHz | **124.81 MHz** | 115.65 MHz |
| | c7977bc | 11,896 | 7,185 | 116.05 MHz | 113.57 MHz | | |

At 7156b8d the core alone meets 123 MHz on seeds 1 and 3. Seed 1 passes with
+47 ps on the tap sum into `tap_ring[0]`. Seed 2 stops on the pi sum into
`pi_part` (8.67 ns, of which 5.2 ns routing: 1.34, 1.41 and 2.47 ns between
the pair chain, the carry-save LUT, the last chain and the registers), and
seed 4 on the `π18` rounding into the Q operands (8.65 ns).

    Info: Max frequency for clock 'clk': 123.72 MHz (PASS at 123.00 MHz)    core alone, seed 1
    Info: Max frequency for clock 'clk': 124.81 MHz (PASS at 123.00 MHz)    core alone, seed 3

## Causes and fixes

Phase fan-out. The core decoded the wrapper's phase counter directly in most
of its units, so one counter fed several hundred selects and enables. The
core now takes only the next phase from it and keeps registered copies: three
one-hot copies for the rings, the datapath and the spectrum and taps, binary
copies for the shifters, the P update and the reciprocal, and one one-hot copy
for the operand loads.

P update. The path of run 0 went from `pos[3]` through the compare that picks
the larger diagonal in a lag move, the source multiplexer and the
subtraction chain. Every group stays in `pos[3]` until cycle 25, so the source
word is now formed and registered a cycle ahead of the subtraction, and the
larger diagonals are compared in cycles 20 and 22 and picked in 21 and 23. The
copy of `M01` for a move by -1 is no longer needed. The kind of the slot is
decoded a cycle ahead for the source, the gate of the shifted word, the
forgetting flag and the taps, and the forgetting shift `m - 10` is a register.

Forgetting test. The OR of the diagonals, a 36-bit leading-one length and the
bound compare shared cycle 0. The mask of the bits from the bound up is now
shifted from ones with the bound clamped to 37, which takes a few LUTs per bit
and no compare. Run 3 formed it from the slot's exponent in phase 6, which
comes from the wrapper's `exponent[turn]` multiplexer and crossed the die
(3.4 ns). It is now formed in cycle 0 from the registered exponent, and the
flag in cycle 1, which is ahead of its first use in cycle 3.

Sums. The pi and fit sums (five terms) and `q` (six terms) had three chains
in a row. The pair sums now meet the remaining term or pair in a carry-save
layer written out in LUTs (sum and majority of three bits), and one more
chain finishes them. `q` is complete in cycle 8, is shifted in cycle 9, and
`γ` is summed in cycle 10 in front of its leading one. The error is rounded a
cycle later (cycle 14), since the tap step multipliers first take it in
cycle 18. The spectrum picks each old value and its forgetting step two cycles
ahead of the sum and subtracts the step a cycle ahead.

Gains. The gain rounding, the run of run 0 and of the area runs, is split:
each product takes the step of four of its shift as it leaves the
multiplier, and the rest of the shift and the rounding follow in the next
cycle. In run 2 the four roundings still crossed the multiplier row, so each
group of lanes now rounds its own copy: `k0` and `k1` for lanes 0 to 5 and
`k_reg`, `k0` for lanes 6 to 9, and `k1` (then `k2`) for lanes 6 to 13, eight
copies.

Late operands. `π18` takes the last 2:1 multiplexer of lanes 6 to 11, and
the other late operands go ahead of the phase multiplexer, whose output is
kept as a net so that synthesis does not fold them into it. `nπ` is split per
part into a copy of its two fine bits and one of its two coarse bits.

Shifters. Each value is picked into a register in the cycle before its shift,
and each amount two cycles before. The shifter keeps the coarse step as a
direction and a byte count, which spares the first stage a negation.

Copies. Run 5 showed that synthesis had merged most of the copies of runs 1
to 4: registers written into one unpacked array are merged even in kept
processes, so four of ten gain copies and one amount decode for all three
shifters were left. Every copy is now a register of its own generate block,
as in the shared pipeline.

## Area

Per-lane phase copies for the operand loads (run 5 and 6) cost about 1,500
LUT4, 980 PFUMX and 450 L6MUX21 in the core alone, because each lane's
multiplexer became a binary tree and synthesis no longer shared the decoding.
Run 7 goes back to one shared one-hot copy and writes the phase multiplexer as
an OR of the picked candidates, with zero for a lane and phase that the table
leaves free (its product is never read).

| Core alone, Yosys | 07f236a | e99ad70 | 7156b8d |
|---|---|---|---|
| LUT4 | 8,002 | 10,567 | 9,549 |
| CCU2C | 971 | 1,005 | 983 |
| PFUMX | 952 | 2,022 | 1,532 |
| L6MUX21 | 21 | 571 | 415 |
| Flip-flops | 6,497 | 7,370 | 7,185 |
| MULT18X18D, DP16KD | 14, 1 | 14, 1 | 14, 1 |

## The wrapper's acquisition decision

From run 6 on, the paths that fail most are in `jc_rls`, which this work
does not change. The decision of a chain's acquisition runs in one cycle from
the focus registers: `peak_focus - lag_focus` on a carry chain, the far test,
`decide_reset`, the lag multiplexer `decide_lag` and `lag_write` into the four
`lag_next` registers, with `decide_reset` also gating `far_write`. Alone the
wrapper reaches 150.92 MHz (`runs/rls-wrapper.md`), but beside the core its
few cells are pulled apart, and two routes of 2.3 to 3.4 ns each appear:

| Run, seed | Path | Delay |
|---|---|---|
| 6, seed 2 | `lag_focus` to `lag_next` | 9.82 ns (101.81 MHz) |
| between 6 and 7, seed 1 | `peak_focus` to `lag_next` | 10.23 ns (97.73 MHz) |
| between 6 and 7, seed 2 | `peak_focus` to `lag_next` | 11.73 ns (85.22 MHz) |
| between 6 and 7, seed 3 | `peak_focus` to `lag_next` | 11.25 ns (88.89 MHz) |
| between 6 and 7, seed 4 | `lag_focus` to `lag_next` | 9.47 ns (105.56 MHz) |
| 9, seeds 1 to 3 | `peak_focus` or `lag_focus` to `lag_next` | 9.80, 9.01 and 12.06 ns |
| 7, seed 4 | `max_next` to the enable of `max_run` (diagonal compare) | 8.57 ns (116.70 MHz) |

The runs "between 6 and 7" are a tree that was not committed (one binary
phase copy for the operand loads, eight gain copies); its core differs from
run 7 only in the form of the phase multiplexer. On all four seeds the worst
path was this one, with 2.3 to 3.4 ns on each of the two long routes
(`far_write` to `decide_reset`, `decide_reset` to the `lag_write`
multiplexer).

The fix we propose for `jc_rls.sv`: form `decide_gap` and the far test in
the pick cycle from `lag_use[pick]` and `job_peak[pick]`, and register them
with the other focus copies, so that the decision cycle starts from
registered flags and only forms `decide_reset` and the lag multiplexer. The
compare of the largest diagonal (`max_next > max_run`, the enable of
`max_run`) can likewise be registered in phases 0 and 1 and applied a cycle
later, since the measure is not read before phase 2.

## The wrapper after the job-sequence rewrite (trial not kept)

The proposal above was tried in `jc_rls.sv` on top of the job-sequence
wrapper of d740650: each chain compared its peak with the three lags its
pending move can leave, the far flag, moved lag and limited peak were copied
at the pick, and the diagonal compares were registered and applied a cycle
later. Every record stayed exact (est-smoke, est-jobseq, est-lag-limit, six
top-level cases, `tb_netlist_elab`, synth-top and pack-top passed), but the
unit was not faster, so the change was left out and its commits are not in
this history. Same Yosys netlist of each tree, seeds 1 to 4, against 123 MHz:

| Seed | d740650 | Stopped on | Trial | Stopped on |
|---|---|---|---|---|
| 1 | 116.14 MHz | core, tap sum into `tap_ring` (8.61 ns) | 98.15 MHz | `present_focus` through `decide_reset` to `lag_next` (10.19 ns, routes of 3.68 and 4.02 ns) |
| 2 | 110.64 MHz | core, tap sum (9.04 ns) | 110.63 MHz | `rec_index` through `estimate_ram` into `correction_ram` (9.04 ns) |
| 3 | 111.88 MHz | the decision path above (8.94 ns, two carry chains) | 110.12 MHz | `slot_phase` through `pick_load` and `handoff` to the enable of `skip_done` (9.08 ns) |
| 4 | 113.53 MHz | the same decision path (8.81 ns) | 109.96 MHz | core, tap sum (9.09 ns) |

With the trial the remaining wrapper paths have 1.1 to 1.7 ns of logic and
7 to 9 ns of routing: on seed 1 `decide_reset` sat at (70,36), between its
sources at (25,3) and a `lag_next` register at (15,5), because it also drives
the chain registers beside the core. The next steps, a registered
`decide_reset` with a copy per chain or a placement region for the wrapper,
were not tried. At d740650 the unit misses 123 MHz out of context on all
four seeds (110.64 to 116.14 MHz), where 7156b8d, before the job-sequence
wrapper, met it on seed 2.

## Checks

Every commit in the runs table passed `lint-est` and `est-smoke` (8,637 and
8,641 slots, 7,058 and 7,054 updates and 14 estimates bit-exact in its two
runs, the three planted runs failing). `est-pipe-random` (seven cores against
the pipeline, 79,830 comparisons a seed) passed at 6582e7c, 2057d36, 99b21f1,
7156b8d and 7c4fd10, with the same forgetting counts (4,154 and 4,198) before
and after the flag moved to cycle 1. On the
final tree (5c330d9, run 7's core, the pipeline of 57c7153):

| Test | Result |
|---|---|
| `mk/est.mk`: lint-est, est-seed-table, est-smoke, est-shift, est-add, est-gamma | all pass; est-smoke 8,637 and 8,641 slots bit-exact |
| `mk/pipe.mk`: lint-pipe, est-pipe-random, est-pipe-add, est-pipe-mul | all pass |
| `mk/pipetest.mk`: est-pipe-diff | pass: 3,999,887 P and 1,999,943 tap and spectrum comparisons in the long run, 910,217 RUN slots of the reference cores against the model with none differing |
| `make est-ooc`, seeds 1 and 2 | 122.16 MHz (fails), 125.94 MHz (passes), as run 7 |
| tb_smoke, tb_large_lag | pass (33 and 35 checks, `est_model` 96 of 96 records) |
| tb_netlist_elab | pass (218 s) |
| synth-top, pack-top, fit-top, regions-bad (at 28c0061, the same RTL) | all pass; the image packs into 64,379 of 83,640 LUT sites (77.0%), 53,216 flip-flops, 168 DP16KD and 106 MULT18X18D |

The image was not placed or routed again, so the estimator clock of the full
device at this tree is not known.

## Not run or not met

- The unit (`jc_rls` with the core, `make est-ooc`) does not meet 123 MHz on
  two seeds. On the final tree it passes seed 2 at 125.94 MHz and misses
  seeds 1, 3 and 4 at 122.16, 120.39 and 116.70 MHz. Run 6 (99b21f1) passed
  seed 1 at 123.90 MHz but missed seed 2 on the wrapper. The core alone
  passes seeds 1 and 3 (123.72 and 124.81 MHz) and misses seeds 2 and 4
  (115.33 and 115.65 MHz).
- What is left in the core is routing: its worst paths have one carry chain
  and one or two LUT levels, with 4 to 6 ns of routing across the row of
  fourteen multipliers. The wrapper's decision path is the other limit and
  is not changed here.
- The core's area grew: 13,014 COMB cells and 8,362 flip-flops against
  11,681 and 7,666 at 07f236a (11% and 9%), from the kept copies, the
  carry-save layers and the registers of the new stages. The multipliers (14)
  and the block RAM (1) are unchanged.
- Hold time is not reported by the out-of-context runs.
- Only the seeds in the tables were run. Runs 1 to 6 ran seeds 1 and 2 only.
