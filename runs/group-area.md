# Area of the window buffers and the shared correlators

The image at cbf8382 packed into 79.4% of the LUT sites and did not route
(`runs/place-cbf8382.md`). The eight groups and the four shared correlators
took about 12,900 LUT sites of it. Two cuts in them keep every output the
same in every cycle, with the same latency, schedule and numerics. The RTL
before is that of 554de45 (the same group RTL as cbf8382), after that of
676cfe0 with comments changed in 298d10a.

## Changes

- A group kept each chain's rows in a reference RAM and a feedback RAM of
  its own, eight RAMs of 512 x 48 bits in 16 DP16KD. A RAM that was not read
  returned zero, and the read data was the OR of the four chains' RAMs, one
  LUT4 per bit of `rd_ref` and `rd_fb` (96 per group). Writes and reads
  serve one chain a cycle, so the four chains now share one RAM per stream
  of 2,048 rows, addressed by `{chain, half, row}`. It maps to six DP16KD in
  2048x9 mode, and `rd_ref` and `rd_fb` take the RAM output directly. A
  cycle without a read still leaves zero through the RAM's output reset.
- The correlator formed each of its 64 sign products from the four signs
  and the window bit's valid flag, five inputs and three LUT4 per product.
  The window now carries an empty flag (the inverse of the valid flag), and
  an empty bit clears its two products through the synchronous reset of
  their flip-flops, which leaves one LUT4 per product.
- `flow/floorplan.py` expects 12 block RAMs per group instead of 16, and
  each group keeps three of its four blocks: blocks 0 to 2 and 4 to 6 of row
  Y46 for groups 7 and 6, and blocks 2k and 2k + 1 of row Y70 and block 2k
  of row Y82 for the others.

## Commands

    yosys: read_slang -DSYNTHESIS --top MODULE [-G GROUP=g] rtl/common/jc_pkg.sv rtl/group/jc_group_pkg.sv rtl/group/*.sv
           synth_ecp5 -nowidelut -top MODULE -json MODULE.json; stat
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --json MODULE.json
    make test-synth-top                        # whole image, synth_ecp5 -nowidelut as in flow/synth.sh
    make group-ooc GROUP_SEED=1..4             # at 554de45 (clean export) and at 298d10a
    make group-lockstep                        # against 554de45

`jc_group` was synthesized for each `GROUP` from 0 to 7, as `jc_top`
instances it. `jc_group_share` has no parameters. Alone it keeps the
multiplexer of the two sides' settings, which `jc_top` ties together.

## Results out of context

TRELLIS_COMB is from `--pack-only`, the LUT4, CCU2C, DPR16X4 and FF counts
from Yosys `stat`.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| `jc_group`, 554de45, GROUP 0 to 7 | 568 to 589 | 16 | 6 | 678 | 16 | 646 to 667 |
| `jc_group`, 676cfe0, GROUP 0 to 7 | 463 to 485 | 16 | 6 | 678 | 12 | 541 to 563 |
| `jc_group_share`, 554de45 | 1,198 | 231 | 12 | 1,679 | 0 | 1,894 |
| `jc_group_share`, 676cfe0 | 1,100 | 231 | 12 | 1,679 | 0 | 1,796 |

| Instances | LUT4 before | after | TRELLIS_COMB before | after | Change | DP16KD before | after |
|---|---|---|---|---|---|---|---|
| Eight groups (sum over GROUP 0 to 7) | 4,621 | 3,791 | 5,245 | 4,415 | -830 | 128 | 96 |
| Four correlators | 4,792 | 4,400 | 7,576 | 7,184 | -392 | 0 | 0 |
| Together | 9,413 | 8,191 | 12,821 | 11,599 | -1,222 | 128 | 96 |

CCU2C, DPR16X4 and flip-flop counts are unchanged in every instance.

```
Info: 	        TRELLIS_COMB:    1894/  83640     2%
Info: 	        TRELLIS_COMB:    1796/  83640     2%
```

## The whole image

`make test-synth-top` at 676cfe0 against `flow/synth.sh` at 554de45 (the
figures of `runs/place-cbf8382.md`), the same Yosys commands on the same
sources:

| Cells | 554de45 | 676cfe0 |
|---|---|---|
| LUT4 | 46,154 | 45,005 |
| CCU2C | 6,300 | 6,308 |
| TRELLIS_DPR16X4 | 774 | 774 |
| Flip-flops | 57,891 | 57,891 |
| DP16KD | 170 | 138 |
| LUT sites (LUT4 + 2 CCU2C + 4 DPR16X4) | 61,850 | 60,717 |

The image has 1,133 fewer LUT sites, 149 more than the LUT4 alone count,
because ABC mapped eight more carry cells elsewhere. A count by net names of
the flat netlist puts the change in the eight groups and the four
correlators, about 1,300 sites together, with the collector unchanged.
`--pack-only` of the whole image was not run, so no packed figure of it
exists.

## Timing out of context

`make group-ooc` (groups 3 and 7 with their correlator, 123 MHz), after
routing:

| Seed | 554de45 | 298d10a |
|---|---|---|
| 1 | 136.67 MHz | 129.05 MHz |
| 2 | 134.44 MHz | 125.38 MHz |
| 3 | 126.28 MHz | 130.63 MHz |
| 4 | 133.53 MHz | 135.72 MHz |

```
Info: Max frequency for clock 'est_clk': 136.67 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'est_clk': 129.05 MHz (PASS at 123.00 MHz)
```

Every seed meets 123 MHz in both. The worst paths of both versions run
through logic that did not change: the scheduler's queue read into the
correlator's take and lag selection, the scheduler's event compare into its
status and accept logic, and the correlator's step enable. None runs through
a window RAM or a sign product. The pair packs into 2,863 TRELLIS_COMB and
24 DP16KD against 3,173 and 32.

## Bit-exactness

The RAM change alters the memories and the product change alters registers,
so the proof is a lockstep run. `make group-lockstep` takes the group RTL of
554de45 from the history, renames its modules, and binds a copy beside every
`jc_group` and `jc_group_share` (`sim/group/jc_group_lockstep.sv`). Every
output is compared with `!==` in every cycle, in reset too.

| Run | Instances | Result |
|---|---|---|
| Smoke testbench, 60 events, seeds 1 to 8 | one group and its share unit | pass, no difference |
| Pair testbench | four groups, three share units | pass, no difference |
| Share testbench, with resets and cut windows | one share unit | pass, no difference |
| Top-level cases `tb_smoke`, `tb_burst_excite`, `tb_reset_est`, `tb_lag_move`, zero initial values | eight groups, four share units | pass, no difference |
| Smoke testbench against a reference whose correlator counts minus products at empty bits | one group and its share unit | fails as required, `result differs in cycle 7330` |

## Tried and not kept

- The scheduler's count of free halves as a full-adder tree. The 16 carry
  cells of a group belong to the event compare and the timeout timer, and
  the count gave no cut.
- The rho2 distance test as one subtraction and one compare, checked over
  every input. It saved 3 TRELLIS_COMB.
- The collector's record OR with groups 4 to 7 on the synchronous set of the
  output register, two LUT4 a bit instead of three (188 LUT4). It relies on
  every `rec_in` being zero when no record arrives. When `est_rst_n` falls
  in the cycle after a take, `arriving` clears at once while the wrapper
  still drives the record, and `rec` would change where it now holds, so
  the collector was left as it was.

## Checks

At 20b9728, whose RTL is that of 676cfe0 with two comments changed, these
passed (`make TEST_JOBS=2 TB_JOBS=2 test-NAME`): `lint-group`,
`lint-group-bad`, `group-smoke`, `group-smoke-bad`, `group-x`, `group-x-bad`,
`group-pair`, `group-pair-bad`, `tb-group-share`, `tb-group-share-bad`,
`tb-collect`, `tb-collect-bad`, `planted-faults`, `lint-top`, `synth-top`
(the same cell counts as above), `tb_smoke`, `tb_burst_excite`,
`tb_lag_move` and `tb_reset_est`. `make group-sim-long` passed at
b8a0145, with the same RTL, and compared 5,894 windows over eight seeds with
the model, as before the cut. `make group-lockstep` with its top-level cases
passed on the same RTL in 5 min 12 s.

The floorplan rules were run against the cell names of the synthesized image
in a stand-in of nextpnr's context: they place the 138 DP16KD and 106
multipliers, and the rules of 554de45 stop on the new netlist as they must.

## Not run

- `pack-top`, `fit-top`, `floorplan-bad` and place and route of the image,
  because nextpnr was not run on the whole image here. The floorplan change
  has been checked only in the stand-in above.
- A lockstep run of the other top-level cases, and of any case with random
  initial values, under which the non-reset read data registers of the two
  copies differ before their first read.
