# Group 7's RLS core in fewer LUT sites

At 554de45 group 7's own `jc_rls_core` packs into 10,328 TRELLIS_COMB alone,
the largest single block of the image, where router2 found most of the
congestion. The image needs about 3,000 fewer LUT sites to route. This record
follows a cut of the core that keeps every output the same in every cycle.

We first counted, in the core's netlist, the LUTs in the fan-in of each
register and carry cell (a throwaway script, shared LUTs split between their
loads). The fourteen lanes' operand multiplexers take about 1,900 LUT4, the
three shifters about 1,350, the six `π18` and eight gain roundings about
1,500 cells, the P source words and old-word read about 500 and the tap
moves about 500. The operand multiplexers were left as they are: their lane
plan already gives each lane the fewest P words for rows 0 to 2, and only a
few sources could be dropped.

## Cause and fix

- Roundings. Each gain and `π18` rounding ended in a 2:1 step of its shift
  and an increment on a carry chain. `jc_rls_round` puts the step into the
  chain's own LUTs, as `jc_rls_shift` does, with the step bit and its
  complement on C and D so that the cells generate nothing. `jc_rls_pick_add`
  does the same for the last step of the P forgetting shift, with
  `A ^ (C ? B : D)`, whose low quarter `A` is the generate term of a sum. The
  `π18` rounding takes its coarse step first (22 bits wide, not 31).
- Gates. A shifted step that its slot does not add is cleared as `sh_q` is
  registered, so the three 40-bit P chains lose their gate. The gains of a
  slot that does not run are not cleared, because its P products are never
  read.
- Lag moves. The taps of every slot pass through the three tap adders, and a
  move picks its words into the adders' input registers a cycle ahead, so the
  multiplexer behind the adders goes. P units 1 and 2 read the moved word
  through the old-word read, and the larger diagonal is a registered choice
  of `M11` against the unit's old word instead of two 36-bit registers and
  their pick.
- Operands. Lanes 0, 1, 4 and 5 keep the `k0` parts of phase 4 for group 1,
  lanes 12 and 13 keep the reciprocal for `k2` (`r_hold` goes), and the real
  part of the lag-one sum moves to lanes 12 and 13, where the power is
  formed.

## Commands

    yosys: read_slang -v cells_bb.v rtl/common/jc_pkg.sv rtl/est/jc_est_pkg.sv rtl/est/jc_rls_pkg.sv \
           rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv rtl/est/jc_rls_core.sv \
           [rtl/est/jc_rls.sv] --top jc_rls_core -G SEED_FILE="rtl/est/jc_rls_seed.hex"
           (or --top jc_rls -G GROUP=7 -G SHARED_CORE=0 -G PHASE_OFFSET=0)
           synth_ecp5 -nowidelut -top TOP -json x.json; stat
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --json x.json
    make est-ooc                                  # seed 1, 123 MHz
    make core-lockstep                            # against 554de45

The core has no parameter that `jc_top` sets other than the seed file, and
it has one instance (group 7), so the per-instance figures are the image's.

## Results

Yosys 0.69 and nextpnr-ecp5, out of context. LUT sites count one a LUT4, two
a CCU2C and four a DPR16X4.

| `jc_rls_core` alone | 554de45 | 8194362 | Change |
|---|---|---|---|
| LUT4 | 8,090 | 7,167 | -923 |
| CCU2C | 970 | 969 | -1 |
| TRELLIS_DPR16X4 | 0 | 0 | 0 |
| Flip-flops | 7,188 | 7,079 | -109 |
| LUT sites | 10,030 | 9,105 | -925 |
| TRELLIS_COMB | 10,328 | 9,397 | -931 |
| MULT18X18D, DP16KD | 14, 1 | 14, 1 | 0 |

| Group 7's `jc_rls` with its core | 554de45 | 35bb020 | Change |
|---|---|---|---|
| LUT4 | 9,097 | 8,302 | -795 |
| CCU2C | 1,102 | 1,103 | +1 |
| TRELLIS_DPR16X4 | 57 | 57 | 0 |
| Flip-flops | 8,486 | 8,377 | -109 |
| LUT sites | 11,529 | 10,736 | -793 |
| TRELLIS_COMB | 12,025 | 11,232 | -793 |

```
554de45  core  TRELLIS_COMB:   10328/  83640    12%
8194362  core  TRELLIS_COMB:    9397/  83640    11%
554de45  jc_rls group 7  TRELLIS_COMB:   12025/  83640    14%
35bb020  jc_rls group 7  TRELLIS_COMB:   11232/  83640    13%
```

The RTL of 8194362, 76f2170 and 35bb020 is the same apart from two lint
comments. Group 7's `jc_rls` shrinks by 138 cells less than the core alone,
which is within the spread of the flat mapping across the core (in the flat
image below it shrinks by 927 LUT sites). The steps, core alone:

| Commit | Change | LUT4 | CCU2C | FF | TRELLIS_COMB |
|---|---|---|---|---|---|
| 554de45 | start | 8,090 | 970 | 7,188 | 10,328 |
| b1fa939 | `π18` coarse step first, larger diagonal as a flag, `k0` held | 7,875 | 969 | 7,080 | 10,105 |
| 839130f | cleared `sh_q`, tap moves through the adders | 7,685 | 970 | 7,080 | 9,921 |
| cb8f00b | moved P words through the old-word read, `r` held, lag-one Re on lanes 12 and 13 | 7,512 | 983 | 7,065 | 9,780 |
| e51be6f | rounding steps in the carry chains | 7,246 | 969 | 7,079 | 9,480 |
| 8194362 | forgetting step in the forgetting adder | 7,167 | 969 | 7,079 | 9,397 |

At cb8f00b the two pair sums of the spectrum became two chains where Yosys
had shared one before (13 CCU2C more), which the dropped 26-bit pick only
pays back.

The whole image from `make test-synth-top` at 35bb020, against
`flow/synth.sh` at 554de45 (the same Yosys script), with the cells of group
7 counted by their name prefix in the flat netlist:

| Whole image | 554de45 | 35bb020 | Change |
|---|---|---|---|
| LUT4 | 46,154 | 45,271 | -883 |
| CCU2C | 6,300 | 6,328 | +28 |
| TRELLIS_DPR16X4 | 774 | 774 | 0 |
| Flip-flops | 57,891 | 57,782 | -109 |
| LUT sites | 61,850 | 61,023 | -827 |
| Group 7's core (`g_group[7].rls.g_own.core.`), LUT4 and CCU2C | 7,939 and 982 | 7,147 and 1,000 | -756 LUT sites |
| Group 7's `jc_rls` with its core, LUT sites | 11,588 | 10,661 | -927 |

The cut is there in the flat image. The CCU2C count of the image grows
because units that this work does not change map differently in the flat
run (`jc_ctl_regs` 20, `jc_group_corr` 10 and the pipeline 12 more chains
by source line), and the core's own chains move between source lines (156
more in `jc_rls_core.sv`, 96 fewer in the package's gain rounding and 60
fewer in `jc_rls_add`).

`make est-ooc` (`jc_rls` with the wide multiplexers, 123 MHz) packs into
12,121 TRELLIS_COMB at 76f2170 and at 35bb020.

| Commit | Seed | Max frequency | Worst path |
|---|---|---|---|
| cbf8382 (RTL of 554de45) | 1 | 108.68 MHz | (`runs/place-cbf8382.md`) |
| e51be6f | 1 | 113.91 MHz | wrapper, `due_up_focus` through a compare into `due_focus` (8.78 ns) |
| 76f2170 | 1 | 121.04 MHz | core, a Q product through its pair chain and the carry-save layer into `quad` (8.26 ns, 5.55 ns routing) |
| 35bb020 | 2 | 124.27 MHz | wrapper, into the enable of a `hold_write` register (8.05 ns, 5.05 ns routing) |
| 35bb020 | 3 | 120.95 MHz | wrapper, `due_up_focus` into the enable of a `moves_focus` register (8.27 ns, 5.21 ns routing) |

```
ERROR: Max frequency for clock 'est_clk': 113.91 MHz (FAIL at 123.00 MHz)     e51be6f, seed 1
ERROR: Max frequency for clock 'est_clk': 121.04 MHz (FAIL at 123.00 MHz)     76f2170, seed 1
Info: Max frequency for clock 'est_clk': 124.27 MHz (PASS at 123.00 MHz)      35bb020, seed 2
ERROR: Max frequency for clock 'est_clk': 120.95 MHz (FAIL at 123.00 MHz)     35bb020, seed 3
```

None of the cuts adds logic to a path that was critical before. The tap sum
no longer passes the lag move, the forgetting and rounding chains start one
LUT earlier, and the P chains start from registers without a gate.

## Checks

`make core-lockstep` (`mk/corelock.mk`) takes the core, recip, shifter, adder
and package of 554de45, renamed, and runs them beside the tree's core on
`tb_pipe_random`'s stimulus with random settings, comparing every output in
every cycle. At 35bb020 all five runs of 200,000 cycles passed with none
differing. Each run takes about 29,000 slots, of which 13,365 to 20,371
run, 808 to 4,362 are lag moves of each direction, about 2,300
renormalize, 1,100 clear and 290 reset, with 799 to 4,562 moves between
unequal diagonals. A reference
that writes the smaller diagonal was caught at cycle 138. Before that, it
proves `jc_rls_round` (widths 19 and 22) and `jc_rls_pick_add` (width 41)
with their CCU2C cells equal to the plain sums that Verilator takes, and a
copy with one wrong table entry in each fails. During the work the lockstep
caught a first version of the forgetting step whose conditional made the
shift logical (cycle 23,042 of seed 1).

| Check | Commit | Result |
|---|---|---|
| lint-est, est-smoke, est-jobseq, est-load-bad, est-lag-limit, est-gamma, est-add, est-shift | 76f2170 | pass |
| est-pipe-random | 76f2170 | pass, 79,830 comparisons a seed, the planted run fails |
| est-pipe-diff | 76f2170 | pass |
| lint-top | 76f2170 | failed on DECLFILENAME for the two new modules; passes at 35bb020 with the lint comments |
| lint-est, lint-top, est-smoke, est-jobseq, est-load-bad, est-lag-limit, est-gamma, est-add, est-shift | 35bb020 | pass |
| est-pipe-random, est-pipe-diff | 35bb020 | pass, 79,830 comparisons a seed in est-pipe-random |
| tb_smoke, tb_burst_excite, tb_lag_move, tb_reset_est | 35bb020 | pass |
| synth-top | 35bb020 | pass, figures above |
| planted-faults | 35bb020 | pass, 5 of 5 caught |
| core-lockstep | 35bb020 | pass, as above |

## Not run

- The whole image was synthesized but not packed, placed or routed with the
  cut, so its TRELLIS_COMB count and the estimator clock in it are not
  known.
- `est-ooc` ran on seed 1 at 76f2170 and on seeds 2 and 3 at 35bb020, not
  on seed 4, and 554de45 was not rerun on seeds 2 and 3.
- The operand multiplexers (about 1,900 LUT4), the shifters and the eight
  gain copies are unchanged.
