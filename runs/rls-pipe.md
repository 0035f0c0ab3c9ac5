# Shared RLS pipeline runs

`jc_rls_pipe` replaces the cores of groups 0 to 6 with one datapath that takes
a slot every cycle (specification, shared RLS pipeline chapter). It is
synthesized and placed alone, full size (seven groups, 28 chains, 92
multipliers, every sample), with its ports left unplaced:

    make est-pipe-ooc EST_PIPE_OOC=build/pipe/runN          # EST_PIPE_OOC_SEED=1
    yosys: read_slang ...; synth_ecp5 -top jc_rls_pipe
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --placer static --seed 1

The target is 123 MHz, a third above the 92.16 MHz of `est_clk`, and an area
well under 20,000 LUT sites. The figures are nextpnr's utilisation lines and
its final "Max frequency" line after routing. Every commit in the table passed
`est-pipe-random` (seven `jc_rls_core` against the pipeline on random slot
streams, two settings, and a planted fault), and commits 20653e6, b90218e,
1a04ebe, d8b41c8 and ddf601b also passed `est-pipe-diff` (2,000,000 cycles of
wrapper-like slot streams, 3,999,887 P and 1,999,943 tap and spectrum
comparisons, three planted faults).

## Runs

| Run | Commit | COMB | FF | DSP | EBR | LUT RAM | Max frequency | Critical path |
|---|---|---|---|---|---|---|---|---|
| 1 | 20653e6 | 20,169 | 13,957 | 92 | 14 | 214 | 96.36 MHz | tap step multiplier: `e` to six multipliers, 3.9 ns in, 3.1 ns through, 3.1 ns out |
| 2 | 1a04ebe | 18,665 | 16,958 | 92 | 14 | 96 | 110.98 MHz | one shifter decode shared by nine P shifters, because synthesis merged their amount copies |
| 3 | 3b05a2b | 19,249 | 17,334 | 92 | 14 | 96 | 119.03 MHz | gain rounding from one `eg` register for all six parts |
| 4 | d8b41c8 | 18,844 | 18,033 | 92 | 14 | 96 | 119.46 MHz | `nπ`: magnitudes, OR and encoding of the six parts, 6.7 ns of routing |
| 5 | 2dd319d | 18,906 | 18,123 | 92 | 14 | 96 | 126.25 MHz | `π18` rounding from an `nπ` copy into a Q multiplier (7.92 ns, 5.7 ns routing) |
| 5, seed 2 | 2dd319d | 18,906 | 18,123 | 92 | 14 | 96 | 118.62 MHz | `e` rounding into six tap step multipliers (8.43 ns, 6.0 ns routing) |
| 6 | ddf601b | 18,886 | 18,083 | 92 | 14 | 96 | 124.70 MHz | `π18` rounding from an `nπ` copy into a Q multiplier (8.02 ns, 5.7 ns routing) |
| 6, seed 2 | ddf601b | 18,886 | 18,083 | 92 | 14 | 96 | 129.03 MHz | the same (7.75 ns, 5.6 ns routing) |
| 7 | f0e41b0 | 18,968 | 18,269 | 92 | 14 | 96 | 119.60 MHz | length of the largest old diagonal for the forgetting test, a 36-bit encoder after the OR (8.36 ns, 6.4 ns routing) |
| 8 | 27b43a5 | 19,022 | 18,339 | 92 | 14 | 96 | 124.58 MHz | `q` scaled and added to `λ` into `γ` (8.03 ns, 4.7 ns routing) |
| 9 | 07f236a | 18,488 | 18,341 | 92 | 26 | 0 | 126.01 MHz | `nπ`: OR of the six magnitudes and the encoder into the `nπ` copies (7.94 ns, 5.5 ns routing) |
| 9, seed 2 | 07f236a | 18,488 | 18,341 | 92 | 26 | 0 | 120.50 MHz | intake OR, negation of a sample, 3.6 ns route into a P·v multiplier (8.30 ns) |
| 10 | 57c7153 | 18,053 | 18,253 | 92 | 26 | 0 | 125.16 MHz | `π18` rounding into a Q multiplier (7.99 ns, 4.9 ns routing) |
| 10, seed 2 | 57c7153 | 18,053 | 18,253 | 92 | 26 | 0 | 125.60 MHz | negation of a sample into a P·v multiplier (7.96 ns, 5.0 ns routing) |
| 10, seed 3 | 57c7153 | 18,053 | 18,253 | 92 | 26 | 0 | 123.58 MHz | negation of a sample into a P·v multiplier (8.09 ns, 3.7 ns on the last route) |

LUT RAM counts TRELLIS_DPR16X4. nextpnr places each in six LUT sites (four
RAM LUTs and two for its write port), which are part of the COMB figure.

## Causes and fixes

Run 1 was the plain pipeline: every product a MULT18X18D between fabric
registers, delays in LUT RAM. The multiplier paths failed, with about 3.5 ns
of routing on each side of the 3.07 ns multiplier. From run 2 the operands are
registered inside the MULT18X18D (`jc_rls_pipe_mul`), so a product leaves the
multiplier 3.05 ns after the edge and the route in ends the cycle before. That
cost a cycle for the gain vector, which feeds 30 multipliers from six rounding
units, and the reciprocal's leading one and seed address now share a cycle to
pay for it. Run 2 also moved the short delay lines from LUT RAM to flip-flops
(118 fewer TRELLIS_DPR16X4, 708 LUT sites) and folded the operand gates of the
P update, forgetting and spectrum sums into the carry chains' LUTs
(`jc_rls_pipe_add`).

Runs 2 and 3 were limited by copies that synthesis had merged: `(* keep *)` on
an array of registers keeps the wires but not separate registers, so the nine
P shifters shared one decode of their amount. Every copy is now a kept
register in its own generate block, which costs 584 LUT sites, because the
shifters no longer share their decode logic. Run 3's slack histogram also
showed a few hundred endpoints failing by up to 3 ns, which were the input
ports: each group's slot went through a 7-to-1 multiplexer selected from
group 0's phase. From run 4 each group's inputs are registered in its own
phase 6 and cleared otherwise, and cycle 0 ORs the seven registers, which is
exact. Run 4, which also gives every gain rounding its own copy of `eg`, is
405 LUT sites smaller than run 3.

Run 4 stopped on `nπ`, the OR of six 32-bit magnitudes and its encoding.
From run 5 the magnitudes are formed and registered with the five-term sums.
Run 5 met 123 MHz on seed 1 but not on seed 2, which stopped on the error
`e`, rounded and sent to six multipliers in one cycle. The tap steps are off
the recursion, so from run 6 `e` is registered first and the tap step
multipliers take `k` and `e` a cycle later, which leaves the taps complete in
cycle 27, still before the tail reads them in cycle 28.

Run 6 meets 123 MHz on both seeds with no failing endpoint (worst slack
+111 ps on seed 1 and +380 ps on seed 2). Both stop on the `π18` rounding,
which feeds a quadratic-form multiplier in the same cycle, because the
recursion leaves no cycle to register it first.

    Info: Max frequency for clock 'clk': 124.70 MHz (PASS at 123.00 MHz)     seed 1
    Info: Max frequency for clock 'clk': 129.03 MHz (PASS at 123.00 MHz)     seed 2
    Info:          TRELLIS_FF:   18083/  83640    21%
    Info:        TRELLIS_COMB:   18886/  83640    22%
    Info:        TRELLIS_RAMW:      96/  10455     0%

## Settings per group (runs 7 and 8)

From f0e41b0 each group has its own `lambda_shift` and `p_bound_log2` port,
taken with the group's slot in its phase 6 and carried with it: five bits of
`λ` through the slot and control delay lines to cycle 25, and the bound to the
forgetting test in cycle 0, where it now comes out of the intake OR like the
exponent. That cost 186 flip-flops and 82 LUT sites. Run 7 failed at
119.60 MHz on a path that the change did not touch: the OR of the three old
diagonals and the 36-bit leading-one encoder behind it, from `fresh_c27` to
the length register, seven logic levels and 6.4 ns of routing. In run 6 this
path had passed.

The forgetting flag is not needed before cycle 24, so from 27b43a5 the OR is
registered in cycle 27, the length is found six bits at a time in cycle 0 and
put together in cycle 1, and the bound is compared in cycle 2. Run 8 meets
123 MHz on seed 1 with every endpoint's slack positive (lowest histogram bin
from +103 ps).

    ERROR: Max frequency for clock 'clk': 119.60 MHz (FAIL at 123.00 MHz)    run 7, seed 1
    Info: Max frequency for clock 'clk': 124.58 MHz (PASS at 123.00 MHz)     run 8, seed 1
    Info:          TRELLIS_FF:   18339/  83640    21%
    Info:        TRELLIS_COMB:   19022/  83640    22%

| | Run 6 (ddf601b) | Run 7 (f0e41b0) | Run 8 (27b43a5) |
|---|---|---|---|
| LUT sites | 18,886 | 18,968 | 19,022 |
| Flip-flops | 18,083 | 18,269 | 18,339 |
| Max frequency, seed 1 | 124.70 MHz | 119.60 MHz | 124.58 MHz |

Both commits passed `lint-pipe`, `est-pipe-random` (random settings per
group) and `est-pipe-diff` with its new live run (`runs/pipe-diff.md`).

## Margin at 57c7153 (runs 9 and 10)

Since 3c9d646 the two tap delay lines sit in block RAM (26 DP16KD, no LUT
RAM), and the pipeline was not timed again. Run 9 is that tree as it stands
at 07f236a. It passes seed 1 at 126.01 MHz, stopped by `nπ`, and fails seed 2
at 120.50 MHz on a path the change did not touch: a sample from the intake OR
through its 13-bit negation and a 3.6 ns route into a P·v multiplier.

    Info: Max frequency for clock 'clk': 126.01 MHz (PASS at 123.00 MHz)     run 9, seed 1
    ERROR: Max frequency for clock 'clk': 120.50 MHz (FAIL at 123.00 MHz)    run 9, seed 2

Two cheap changes went in at 57c7153:

- The magnitudes of the six parts of `π` are ORed in cycle 4, with the sums
  that form them, so the register between cycles 4 and 5 holds 15 bits
  instead of 90 and cycle 5 holds only the encoder and its copies.
- Each P word's forgetting shift decodes `m - 10` from `λ` a cycle ahead,
  where it used to decode it in front of the shift and the chain. The shared
  `down_m` left the package with it.

Run 10 passes both seeds, 125.16 and 125.60 MHz, in 435 LUT sites and 88
flip-flops less, and seed 3 at 123.58 MHz. Its margin is still small. Both seeds stop at a multiplier
input register: the `π18` rounding (which the recursion leaves no cycle to
register) and a negated sample, each with 4.9 to 5.0 ns of routing. We did
not duplicate the negation near each multiplier. In a small trial, synthesis
merged two equal chains even with their instances marked `keep`, and kept
them apart only with `keep` on every carry cell, which would need an adder
module of its own. That was not tried on the pipeline.

    Info: Max frequency for clock 'clk': 125.16 MHz (PASS at 123.00 MHz)     run 10, seed 1
    Info: Max frequency for clock 'clk': 125.60 MHz (PASS at 123.00 MHz)     run 10, seed 2
    Info:          TRELLIS_FF:   18253/  83640    21%
    Info:        TRELLIS_COMB:   18053/  83640    21%

| | Run 9 (07f236a) | Run 10 (57c7153) |
|---|---|---|
| LUT sites | 18,488 | 18,053 |
| Flip-flops | 18,341 | 18,253 |
| Max frequency, seed 1 | 126.01 MHz | 125.16 MHz |
| Max frequency, seed 2 | 120.50 MHz | 125.60 MHz |

Both commits' pipelines passed `lint-pipe` and `est-pipe-random`; 57c7153
also passed the tests listed at the end of `runs/rls-core-timing.md`.

## Before and after

The before column is seven `jc_rls` instances of `runs/rls-lean.md` run 9
(de8fd9c, 10,021 LUT sites and 6,373 flip-flops each). Their wrappers stay in
the image, so the after column adds seven wrappers, synthesized alone with
`SHARED_CORE = 1` in Yosys at d8b41c8 (831 LUT4, 168 CCU2C, 22
TRELLIS_DPR16X4 and 532 flip-flops each, about 1,300 LUT sites with six
sites per LUT RAM as nextpnr places them), to the pipeline of run 6.

| | Seven `jc_rls` with cores | Seven wrappers and the pipeline |
|---|---|---|
| LUT sites | 70,147 | about 28,000 (9,100 + 18,886) |
| Flip-flops | 44,611 | about 21,800 (3,724 + 18,083) |
| MULT18X18D | 98 | 92 |
| DP16KD | 7 | 14 |
| Max frequency, seed 1 | 100.12 MHz | 124.70 MHz (pipeline) |

The whole image packs with the pipeline. `make test-fit-top` at 3b05a2b (run 3's
pipeline, flat synthesis of `jc_top` in 659 s):

    TRELLIS_FF          42400 of    83640   50.7%
    TRELLIS_COMB        59615 of    83640   71.3%
    DP16KD                151 of      208   72.6%
    MULT18X18D             76 of      156   48.7%

against 108,748 LUT sites (130%) and 73,689 flip-flops (88%) at 88870fa
(`runs/impl-first.md`). These figures are low by the parts of the pipeline
whose results no unit reads yet: the extraction is not built, so nothing reads
`tail_taps`, `tail_spectrum` or the off-diagonal P words, and synthesis removes
the a-priori error, the tap steps and the reference spectrum (30 multipliers,
four block RAMs, the tap LUT RAM, six of the fifteen shifters and their logic,
about 5,500 LUT sites by the pipeline's own figures).

A second `make test-fit-top` at ca628cf (run 6's pipeline) packed into
50,792 LUT sites (60.7%), 38,900 flip-flops, 150 DP16KD and only 50
MULT18X18D. That figure is not valid. In its netlist the slot kind and shift
bits of every wrapper are undefined (`x` in the JSON netnames), so synthesis
dropped the pipeline's reciprocal, gain vector and P update (26 multipliers).
In the netlist of 3b05a2b, resynthesized from an archive of that commit, the
shared wrappers' slot bits are driven and the pipeline keeps its 62
multipliers of the recursion, but group 7's wrapper, which drives its own core,
already has the same undefined kind and shift bits. The elaborated design
(`proc; flatten; opt_clean`) drives all of them, so the loss happens in
synthesis. Its cause was not found. The first run of that `test-fit-top` ended
in a segmentation fault of Yosys in `opt_clean` after 45 s, and the rerun
passed.

## Storage

`M` of the 28 chains lives in nine block RAMs used as 36-bit delay lines from
cycle 27 to cycle 22 of the chain's next slot, and `W` and `C` in four more.
Only 32 of 512 entries are used, because a block RAM port moves one 36-bit word
a cycle and the loop needs nine words of `M` a cycle. The taps (192 bits a
chain, delays of 14 and 10 cycles) are in 96 TRELLIS_DPR16X4, which take 576
LUT sites where flip-flops would take 4,608. The short delay lines (samples,
`π18`, slot controls, 5 to 14 cycles) are flip-flops, about 4,000 of them,
because the image has more flip-flops to spare than LUT sites. The block RAM
count of the image is 151 with the extraction's unused parts removed and 155
with them, against the plan's 155.

## Where the area is

From Yosys at ddf601b: 12,890 LUT4, 2,371 CCU2C and 96 TRELLIS_DPR16X4. The
fifteen `jc_rls_shift` instances (nine P steps, six tap steps) take about
7,300 LUT sites (452 LUT4 and 23 CCU2C each in the hierarchical synthesis),
the carry chains of the sums about 4,000, and the rest is the intake, the
twelve variable roundings (`π18` and gain), the P update's source words,
forgetting shifts by `m` and limits, and the tap and spectrum logic.

## Not run or not met

- Only seed 1 was run for runs 1 to 4, 7 and 8, seeds 1 and 2 for runs 5,
  6 and 9, and seeds 1 to 3 for run 10. Seed 4 of run 10 was stopped unfinished
  to free its core for the estimator runs.
- Hold time is not reported by the out-of-context run.
- The whole image was packed but not placed or routed, and no simulation of
  the synthesized netlist was run, which would show whether the undefined slot
  bits above break the estimators in the image.
- The LUT-site aim of well under 20,000 is met only narrowly (19,022 in
  run 8). The
  shifters, which the recursion needs once per word and slot, are 39% of it.
- The MULT18X18D operand registers and their simulation model
  (`sim/ecp5/MULT18X18D.sv`) are checked against each other
  (`est-pipe-mul`), not against the device.
