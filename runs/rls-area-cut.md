# Estimator wrapper area cut after the load rules

At d5cf7c6 the image packs into 73,470 of the device's 83,640 LUT sites
(87%), where neither placer legalises it, and the eight `jc_rls` wrappers
hold 22,193 LUT4 and 2,568 CCU2C of it. The lag-move settle rules and the
restart after a change of load had added about 384 LUT4 and 94 CCU2C to
each wrapper since fcd27bb. This record follows a cut of `jc_rls` alone that
keeps every output port the same in every cycle.

## Cause

Most of the added logic formed a value for all four chains in every cycle,
although only the chain of a row or a result ever uses it. The figures in
parentheses are the cells each part took, from the carry cells' source lines
at d5cf7c6 or from removing the part alone from a tree of the work:

- the exponents after a move and after a restart, a compare and an adder
  for each chain, with every compare against a constant built as a carry
  chain (40 CCU2C for the two);
- the hold that `S_DECIDE` sets, a four-way choice with its own floor compare
  for each chain (77 LUT4 when removed alone);
- the steady and confirmation counts, an incrementer and a compare each for
  each chain;
- the kept lag-one parts behind a four-way read (80 LUT4 with the job's
  parts), and a load distance with two negations;
- the settle-round diagonals and skip counts, copied at the handoff into
  flip-flops and read through four-way multiplexers for the records (92 and
  about 30 LUT4).

## Fix

- Compares with constants are bit tests.
- The exponent that a move or a restart sets is formed once, from the
  exponent of the chain at its row, into one register a chain.
- The load decision and counts come from copies of the chain in work. The
  kept parts and counts sit in a 4 x 24 LUT RAM read at the next row's chain.
- The hold of a row's decisions is written in the cycle after the row, with
  the counts, so the four chains share one write value. Until the handoff
  the chain's result is the only reader of its hold, and the settings do not
  change within a job.
- The diagonals go into an 8 x 32 LUT RAM by job parity in the settle round,
  and the skip counts join the record's exponent and lag (8 x 26).
- The load distance takes a negative difference `d` as `~d` and adds the
  missing one as the sum's carry in or takes it off the limit. A Python loop
  over every pair of real parts and every imaginary difference gave the same
  decision as the old form (the loop is not kept).
- One limiter serves the base lag and the reset peak.

Two tries were dropped: a 16-bit saturating subtraction for the corrections
(7 LUT sites more) and a hold choice rewritten without moving its write
(no change).

## Figures

    yosys: read_slang -v cells_bb.v rtl/common/jc_pkg.sv rtl/est/jc_est_pkg.sv rtl/est/jc_rls_pkg.sv \
           rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv rtl/est/jc_rls_core.sv \
           rtl/est/jc_rls.sv --top jc_rls -G GROUP=0 -G SHARED_CORE=1 -G PHASE_OFFSET=0 \
           -G SEED_FILE="rtl/est/jc_rls_seed.hex"
           synth_ecp5 -nowidelut -top jc_rls -json rls.json; stat
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --json rls.json

Yosys 0.69, flat, alone. `GROUP=7 SHARED_CORE=0` gives group 7 with its own
core, which is unchanged, so its totals are compared. "LUT sites" counts one
a LUT4, two a CCU2C and four a DPR16X4. nextpnr's "Total LUT4s" counts six a
DPR16X4, and TRELLIS_COMB is the line the image's records use.

| `jc_rls` | Commit | LUT4 | CCU2C | DPR16X4 | FF | LUT sites | Total LUT4s | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| Group 0, shared core | d5cf7c6 | 1,400 | 194 | 40 | 1,688 | 1,948 | 2,028 | 2,208 |
| Group 0, shared core | c1aba52 | 1,131 | 120 | 57 | 1,297 | 1,599 | 1,713 | 1,801 |
| Group 7, own core | d5cf7c6 | 9,875 | 1,176 | 40 | 8,883 | 12,387 | 12,467 | 12,941 |
| Group 7, own core | c1aba52 | 9,687 | 1,104 | 57 | 8,492 | 12,123 | 12,237 | 12,621 |

```
d5cf7c6  TRELLIS_FF   1688/83640   TRELLIS_COMB   2208/83640   TRELLIS_RAMW   40/10455
c1aba52  TRELLIS_FF   1297/83640   TRELLIS_COMB   1801/83640   TRELLIS_RAMW   57/10455
```

A shared-core wrapper gives 349 LUT sites (18%) and 407 TRELLIS_COMB. Group
7's flat total drops by 264 LUT sites and 320 TRELLIS_COMB, less than the
wrapper alone, which is within the spread of the flat mapping across the
core. An intermediate tree of the same change gave 397 TRELLIS_COMB there.

The whole image was synthesized with the tree of c1aba52 (`flow/synth.sh
build/area/image`, 6 min 23 s). Its d5cf7c6 figures are those of 82548b4,
which has the same RTL (`runs/route-fcd27bb.md`). It was not packed.
f73f8a9 changes one condition of the hold's write value that no test
reaches, and gives the same group 0 figures as c1aba52.

| Whole image | d5cf7c6 | c1aba52 |
|---|---|---|
| LUT4 | 51,723 | 49,489 |
| CCU2C | 7,058 | 6,463 |
| TRELLIS_DPR16X4 | 638 | 774 |
| Flip-flops | 61,031 | 57,903 |
| LUT sites (one, two, four) | 68,391 | 65,511 |

The LUT levels between registers, counted with the level rule of
`scripts/lut_depth.py` over every register input of the group 0 netlists
with a throwaway script, are 9 at most at both commits, with 76 inputs at 9
at d5cf7c6 and 79 at c1aba52, all behind the acquisition and the result's
move decision (`lag_next`, `do_move` and the copies of the chain in work).

The group 0 netlists above were also placed and routed out of context at
123 MHz (`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--freq 123 --seed N`). Both miss 123 MHz on every seed, and the cut is within
the spread of the seeds. The worst paths of both run from the copies of the
chain in work through the acquisition decision (`decide_reset`) into
`lag_next` or a per-chain enable.

| Seed | d5cf7c6 | f73f8a9 |
|---|---|---|
| 1 | 121.68 MHz | 113.26 MHz |
| 2 | 110.38 MHz | 120.15 MHz |
| 3 | 116.02 MHz | 112.01 MHz |
| 4 | 105.37 MHz | 117.66 MHz |

```
d5cf7c6 seed 1  ERROR: Max frequency for clock 'est_clk': 121.68 MHz (FAIL at 123.00 MHz)
f73f8a9 seed 1  ERROR: Max frequency for clock 'est_clk': 113.26 MHz (FAIL at 123.00 MHz)
```

## Checks

`make est-lockstep` binds the `jc_rls` of d5cf7c6 beside the one in the
tree and compares every output port in every cycle over the seven plans of
`est-jobseq` and `est-lag-limit`. At c1aba52 every plan passed with no
difference (232,646, 203,217, 5,357,593, 1,131,408, 927,452, 145,438 and
165,568 cycles), and the reference with restart exponent 4 stopped at the
load plan's restart in cycle 837,373 (`core_slot` 180 against 200). The same
run passed after each step of the change and at f73f8a9.

| Run at f73f8a9 (`make -j2 TEST_JOBS=2`) | Result |
|---|---|
| `lint-est`, `lint-est-offset-bad` | pass |
| `est-smoke` | pass, 8,583 slots and 7,058 updates, and 8,584 and 7,054, bit-exact, both planted runs fail |
| `est-jobseq` | pass, five plans, 2,056 records, the three planted expectations fail |
| `est-lag-limit`, `est-load-bad`, `est-port-bad` | pass |
| `est-pipe-diff`, `group-smoke` | pass |
| `planted-faults` | pass, 5 of 5 caught |
| `tb_smoke`, `tb_burst_excite`, `tb_lag_limit`, `tb_reset_est`, `tb_setting_mid_job`, `tb_lag_move`, `tb_cfg_every_window` | pass |

Not run: the rest of `make test`, the netlist cases, `tb-full`,
`make acceptance`, the out-of-context timing of group 7 and any packing,
placement or routing of the whole image. The lockstep covers group 0 with a core of its
own at phase offset 0. A shared core's groups at other offsets were run
only in the top-level cases, against the model.
