# jc_group out of context

`jc_group` (GROUP = 3) is synthesized alone and placed and routed out of context
on the LFE5U-85F, CABGA756, speed grade 8, with `est_clk` constrained to 123 MHz,
a third above 92.16 MHz.

```
make group-ooc GROUP_SEED=<n>
  yosys: read_slang -DSYNTHESIS --top jc_group -G GROUP=3 <GROUP_RTL>; synth_ecp5 -top jc_group -json build/group/jc_group.json
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --seed <n>
    --json build/group/jc_group.json --report build/group/seed<n>/report.json
```

## Result

All four seeds meet 123 MHz on the committed RTL. nextpnr exits with an error when
a clock fails, so the target fails the make run.

| Seed | Achieved | LUT4 and carry halves (TRELLIS_COMB) | FF | EBR (DP16KD) | RAM write ports | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 131.53 MHz | 4,654 | 2,758 | 16 | 19 | 0 |
| 2 | 134.70 MHz | 4,654 | 2,758 | 16 | 19 | 0 |
| 3 | 130.07 MHz | 4,654 | 2,758 | 16 | 19 | 0 |
| 4 | 135.41 MHz | 4,654 | 2,758 | 16 | 19 | 0 |

```
Info: Max frequency for clock 'est_clk': 131.53 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'est_clk': 134.70 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'est_clk': 130.07 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'est_clk': 135.41 MHz (PASS at 123.00 MHz)
```

Yosys maps the group to 745 CCU2C, 2,542 LUT4, 397 PFUMX, 22 L6MUX21,
19 TRELLIS_DPR16X4, 2,758 flip-flops and 16 DP16KD. The window RAMs take exactly
the 16 EBRs, and no multiplier is used.

The slowest paths left are the read of a window RAM (4.26 ns from the EBR clock to
its output, then the 4:1 chain selection into `rd_ref`) at seed 3, and the
excitation decision from `rho1` into the result register at seed 1.

## How it got there

| Step | Change | TRELLIS_COMB | FF | Seed 1 |
|---|---|---|---|---|
| 1 | First build: 64 lags in one pass with signed accumulators, autocorrelation magnitude in one cycle | 6,833 | 3,476 | 73.91 MHz, fail |
| 2 | Two passes of 32 lags with plain counters, the autocorrelation magnitude pipelined and shared by both sums | 5,031 | 2,806 | 116.75 MHz, fail |
| 3 | Range flags of the step indices registered | 4,878 | 2,809 | 128.50 MHz |
| 4 | One read-data register shared by the estimator and the correlator, feedback signs only in the correlator | 4,650 | 2,743 | 129.80 MHz |
| 5 | Lag product count from a registered lag, no spectrum field in the results | 4,654 | 2,758 | 131.53 MHz |

Step 1 failed on the magnitude of the lag-one and lag-two sums, which ran two
23-bit compares and two adds in one cycle. It became a four-stage pipeline shared
by both sums. Step 2 failed on the step enable, which came from four 12-bit range
compares and fanned out to the sign register, the counters and the row buffers;
the flags are now registered beside their indices. Step 4's worst path was the
count of products at each lag (an add, an absolute value and a subtract in one
cycle); it now starts from a registered lag and forms both signs side by side.

The counters replace the signed accumulators because every product of two complex
signs is one of +1, -1, +j and -j, so two 10-bit counters per lag give the sum.
Doing the lags in two passes halves the counters and the scan selection, and
costs a second read of the window (see the buffer chapter for the latency).

## Not met or not checked

- The group uses 4,654 LUTs against the 2,300 (500 for the buffers and 1,800 for
  the correlator) of the resource estimate. Most of it is the correlator: 64 lag
  counters of 10 bits (320 CCU2C), the 32:1 scan selection, and the 23-bit
  magnitude, divisions and decision of the spectrum check. Eight groups take about
  37,200 LUTs of the 83,640.
- `--out-of-context` routes the clock on fabric and places no global buffer, so
  the figures are for the group alone and not for the full device.
- nextpnr-ecp5 reports no hold analysis; hold inside the group was not checked.

# Area reduction

The group above took 4,654 LUT sites against the 2,300 of the resource
estimate, and 1,235 to 1,250 cycles per window. We rebuilt the correlator
around population counts and moved the wide arithmetic of the spectrum check
to a bit-serial unit. The numerics, the ports, the scheduler's behaviour and
the 16 EBRs are unchanged, and the smoke testbench still compares every
window's results and internal sums with the C++ model.

## What changed

- The 64 per-lag counter pairs of a pass and their 32:1 scan selection went.
  A pass now holds 32 reference signs in a sliding window against a block of
  32 feedback signs, so every step gives one lag 32 products. Two full-adder
  trees count them into 32 rotating pairs of sums (correlator chapter, *Sizes
  and timing*).
- The peak and far strengths are found in one scan as the last block leaves
  the sums, so the 64 stored strengths and the 64-cycle far scan went.
- The autocorrelation keeps sums of `x·j^m`, one selected part with a
  conditional negation per term, instead of two-operand terms. `r = (1 - j)·R`
  is formed in the spectrum check.
- The spectrum check (23-bit magnitudes and two restoring divisions) runs
  bit-serially on 24-bit words within the second pass.
- The window RAMs return zero when they are not read, through the block RAM's
  synchronous output reset, so the read data merges the chains with an OR
  instead of a 4:1 multiplexer. One address multiplexer serves all chains.
- Range compares, small counters and constant compares that yosys maps to
  carry chains became equalities, row marks and copies. nextpnr adds four
  LUT sites to every carry chain when it packs it (a 12-bit adder alone packs
  to 18 TRELLIS_COMB, two to 34, four to 66), so a 5-bit counter costs ten.
- `group-ooc` now synthesizes with `-nowidelut`, as `flow/synth.sh` does.
  The former RTL packs to 4,589 TRELLIS_COMB that way, against 4,656 without.

## Steps

TRELLIS_COMB, FF and EBR are from `nextpnr-ecp5 --pack-only` on a
`-nowidelut` synthesis of each commit. The clock is from the `group-ooc`
run of seed 1 made at that commit, which synthesized without `-nowidelut`
before de113e3 (29c541d was run again here and gave 135.01 MHz against the
131.53 MHz above). The window cycles are from `make test-group-smoke`
(seed 1, all windows).

| Commit | Change | TRELLIS_COMB | FF | EBR | Seed 1 | Cycles per window |
|---|---|---|---|---|---|---|
| 29c541d | Former correlator | 4,589 | 2,758 | 16 | 135.01 MHz | 1,235 to 1,250 |
| 235fdf9 | Sign window, population counts, rotating sums, one-scan peak | 3,113 | 2,231 | 16 | 136.95 MHz (without `-nowidelut`, 3,117 sites) | 1,108 to 1,122 |
| 155775b | Bit-serial spectrum check, two units | 2,725 | 2,098 | 16 | not run | 1,108 to 1,122 |
| de113e3 | RAM read merge by OR, one address multiplexer | 2,477 | 2,096 | 16 | 114.76 MHz, fail | 1,108 to 1,122 |
| b42b280 | Serial source bits fetched a cycle ahead | 2,482 | 2,106 | 16 | 121.64 MHz, fail | 1,108 to 1,122 |
| 00f5390 | One serial unit for r1 then r2, CHECK cycle | 2,433 | 2,040 | 16 | 134.61 MHz | 1,109 to 1,123 |
| 46592e4 | Step flags on equalities, far strength without a running maximum | 2,344 | 2,034 | 16 | 131.08 MHz | 1,109 to 1,123 |
| 8092282 | Row marks, copied serial bit, equalities, timer load | 2,281 | 2,054 | 16 | 142.35 MHz | 1,109 to 1,123 |

At 7a5d0a3, which is 8092282 with names and comments changed, all four seeds
meet 123 MHz. Yosys maps the group to 239 CCU2C, 1,533 LUT4,
18 TRELLIS_DPR16X4 and 16 DP16KD, with no multiplier.

| Seed | Achieved | TRELLIS_COMB | FF | EBR (DP16KD) | RAM write ports | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 143.70 MHz | 2,281 | 2,054 | 16 | 18 | 0 |
| 2 | 132.59 MHz | 2,281 | 2,054 | 16 | 18 | 0 |
| 3 | 138.64 MHz | 2,281 | 2,054 | 16 | 18 | 0 |
| 4 | 144.38 MHz | 2,281 | 2,054 | 16 | 18 | 0 |

```
Info: Max frequency for clock 'est_clk': 143.70 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'est_clk': 132.59 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'est_clk': 138.64 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'est_clk': 144.38 MHz (PASS at 123.00 MHz)
```

The slowest path of every seed runs from the correlator's phase register
through the step enable into `t_late` or `term_valid` (6.9 to 7.5 ns). At
8092282 the four seeds gave 142.35, 136.13, 138.93 and 141.24 MHz.

We also ran, on 7a5d0a3 or its RTL:

- `make test-group-smoke`, `test-group-smoke-bad`, `test-lint-group` and
  `test-lint-group-bad`, all passing. Seed 1 compared 213 windows and seed 3
  (lags over the whole signed range) 149 windows with the model, internal
  sums included.
- `make group-sim-long` at 8092282 and again at 7a5d0a3: eight seeds of 60
  events, 5,894 windows, no difference.
- `make test-group-x` and `test-group-x-bad`, new: the group as yosys
  elaborates it runs in Icarus through reset and two events with no unknown
  job or status bit (37,124 cycles checked), and the run fails within 140 ns
  of reset on a scheduler whose `job_valid` has no reset value.
- `make model`: both group models pass and each planted fault is found
  (`group_cycle` 186,368 states in 168 s). The timer change is below the
  models' level, because they let the timeout fall due at any cycle.

## What failed on the way

- A population count written as a loop of additions took 793 LUT4 for 64
  positions of both counts (abc merges the small adders into wide LUTs). The
  same counts as explicit full-adder trees took 55 LUT4 for two 15-input
  trees with `-nowidelut` and 101 LUT4 plus 40 PFUMX without it, which is
  why the flow option matters here.
- The first bit-serial spectrum unit failed the smoke test on `rho`: the
  word that picks the larger of blend and high read the blend and the
  feedback part without shifting them. Both registers now shift in that word.
- At de113e3 seed 1 failed at 114.76 MHz on the selection of the serial
  source bit, which ran from the bit counter through a 22:1 selection into
  the serial arithmetic. The bits are now fetched a cycle ahead.
- At b42b280 seed 1 failed at 121.64 MHz on the decision, from `rho1`
  through the expected-rho2 table and the distance compare into `result`.
  The table output and the tests are now registered in a CHECK cycle.
- One pass of 64 lags was tried and not kept. We set `BANK = 64` in the
  correlator of 7a5d0a3, counted each kind with a 63-input full-adder tree
  and the carry, and took the two side-by-side serial units of b42b280,
  because the spectrum check must now follow the pass. The smoke testbench
  passed on it with 828 cycles a window at seed 1 (828 to 925 at seed 3)
  and job latencies of 2,347 to 2,370 cycles, but it packs to 2,658
  TRELLIS_COMB and 3,093 FF (`-nowidelut`, pack only, not placed). It would
  put the last window about 23 µs after its frame instead of 36 µs, for 377
  more LUT sites a group.

## Not met or not checked

- The last window of a group is still correlated about 36 µs after its
  frame, against the 12.5 µs of the latency budget (buffer chapter,
  *Correlator schedule*). The scheduling model gives a worst correction
  latency of 416.1 µs at 1,123 cycles a window, inside the 0.5 ms.
- `mk/top.mk` synthesizes the whole design for its checks without
  `-nowidelut`, unlike `flow/synth.sh`. Synthesized that way, 7a5d0a3 packs
  to 2,427 TRELLIS_COMB, above the 2,300.
- `--out-of-context` routes the clock on fabric, and nextpnr-ecp5 reports no
  hold analysis, so hold inside the group was not checked.
- The top-level checks (`test-lint-top`, `test-synth-top`, `test-smoke-top`)
  fail on this branch's base and on the main line before they reach the
  group, on estimator fields that the stand-in estimator package lacks, so
  the group was not checked in the top level. The group's own four-state
  run above stands in for it at this level only.

## Since the correlator is shared

`make group-ooc` now builds groups 3 and 7 with their shared correlator
(`sim/group/jc_group_pair.sv`). Its first run, seed 1 only, is in
`runs/corr-share.md`: 136.20 MHz after routing.
