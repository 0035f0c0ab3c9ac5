# Estimator wrapper memories in block RAM

At 554de45 each `jc_rls` wrapper holds 57 TRELLIS_DPR16X4, 228 of its 1,599
LUT sites and, at six TRELLIS_COMB a cell, 342 of its 1,801 packed
TRELLIS_COMB. The flat image of main has all 57 in each of the eight
wrappers (`build/impl/synth/jc_top.json`, cells `g_group[g].rls.*_ram`), so
none of them is tied off in the image. They were:

| Memory | Size | Cells | Written | Read |
|---|---|---|---|---|
| `target_ram` | 8 x 48 | 12 | configuration row (`S_CONFIG`) | correction, in the cycle after the result |
| `estimate_ram` | 4 x 48 | 12 | result, power-up round | correction, record |
| `correction_ram` | 4 x 48 | 12 | correction, power-up round | record |
| `diag_ram` | 8 x 32 | 8 | phase 2 of `S_SETTLE` | record |
| `window_ram` | 8 x 26 | 7 | phase 6 of `S_RUN` | record |
| `load_ram` | 4 x 24 | 6 | cycle after the row's decision | next row, unregistered |

## Change

The image has 38 spare DP16KD, so a wrapper can take four. A DP16KD gives
36 bits that are read together and written together, with an enable for each
9-bit lane, so we looked for memories that never need two writes or two read
addresses in one cycle.

- The targets, the record fields and the diagonals are written in
  `S_CONFIG`, `S_RUN` and `S_SETTLE` only. They share one 8 x 108 job RAM in
  three DP16KD, each field in its own lanes (26 + 1, 32 + 4 and 45 bits).
  Bits 2:0 of the targets stay in an 8 x 3 LUT RAM.
- Bits 47:12 of the corrections take the fourth DP16KD, bits 11:0 a 4 x 12
  LUT RAM.
- The records read the block RAMs a cycle ahead, at the record index and the
  finished job's parity of the next cycle (`rec_index + record_taken`, or 0
  and `parity` at the handoff).
- The target is read while the result waits in `result_full` and registered
  once more (`target_read`, 45 flip-flops).
- The job RAM's write is registered once more (109 flip-flops). The last
  write before a read, the diagonal of phase 2 before the handoff, lands
  before the first record is read.

No read meets a write of its own entry. Every write goes to the running
job's bank, reads go to the finished job's bank, and no result waits or
starts while the records are out. The memories are marked `no_rw_check`, so
Yosys adds no bypass logic. The estimates stay in LUT RAM because the
correction reads the estimate that the result wrote in the cycle before. The
load state stays because its read is not registered.

The first tree (28e7c5f without the target register) read the target
straight into the correction's carry chain, and the block RAM's
clock-to-output limited it:

```
clk-to-q  4.26  4.26 Source job_ram.0.2.DOB3
routing   1.83  6.09 Net job_read[93] (46,22) -> (46,4)
ERROR: Max frequency for clock 'est_clk': 101.30 MHz (FAIL at 123.00 MHz)
```

At 28e7c5f three of four seeds were 8 to 20 MHz slower than at 554de45, all
on the unchanged acquisition path but with 6.4 to 7.2 ns of routing in it
against 5.4 to 5.9 ns, so the placement around the block RAMs had spread the
wrapper. The write register of f8f5c4c lets the placer keep the job RAM's
sources apart from it, and brought the seeds back.

## Figures

    yosys: read_slang -v cells_bb.v rtl/common/jc_pkg.sv rtl/est/jc_est_pkg.sv rtl/est/jc_rls_pkg.sv \
           rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv rtl/est/jc_rls_core.sv \
           rtl/est/jc_rls.sv --top jc_rls -G GROUP=g -G SHARED_CORE=s -G PHASE_OFFSET=o \
           -G SEED_FILE="rtl/est/jc_rls_seed.hex"
           synth_ecp5 -nowidelut -top jc_rls -json rls.json; stat
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --json rls.json
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --seed N --json rls.json

Yosys 0.69, flat, each group with the parameters of `rtl/top/jc_top.sv`
(groups 0 to 6 with a shared core at phase offset g, group 7 with its own
core). The 554de45 figures are from its `jc_rls.sv` with the same sources
otherwise.

| `jc_rls` | Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| Group 0, shared core | 554de45 | 1,131 | 120 | 57 | 1,297 | 0 | 1,801 |
| Group 0, shared core | f8f5c4c | 1,139 | 120 | 22 | 1,451 | 4 | 1,599 |
| Groups 0 to 6, sum | 554de45 | 7,907 | 840 | 399 | 9,085 | 0 | 12,597 |
| Groups 0 to 6, sum | f8f5c4c | 7,954 | 840 | 154 | 10,163 | 28 | 11,174 |
| Group 7, own core | 554de45 | 9,097 | 1,102 | 57 | 8,486 | 1 | 12,025 |
| Group 7, own core | f8f5c4c | 9,067 | 1,102 | 22 | 8,640 | 5 | 11,791 |

```
554de45 group 0  TRELLIS_FF   1297/83640   TRELLIS_COMB   1801/83640   TRELLIS_RAMW   57/10455
f8f5c4c group 0  TRELLIS_FF   1451/83640   TRELLIS_COMB   1599/83640   TRELLIS_RAMW   22/10455
```

The shared-core wrappers give 197 to 211 TRELLIS_COMB each (202, 197, 199,
211, 205, 204 and 205 for groups 0 to 6, 1,423 for the seven), and 35
DPR16X4 each. Group 7 gives 234, but its LUT4 move by 30 where a shared-core
wrapper's move by 4 to 8, because its flat mapping shifts across the
unchanged core. At 28e7c5f the same RTL less the write register gave 1,599
for group 0 and 105 for group 7 (9,200 LUT4).

The whole image was synthesized by `make test-synth-top` at f8f5c4c
(509 s) and compared with the image of main (`flow/synth.sh`, same RTL
as 554de45 in every other unit). It was not packed or placed.

| Whole image | 554de45 | f8f5c4c |
|---|---|---|
| LUT4 | 46,154 | 46,199 |
| CCU2C | 6,300 | 6,305 |
| TRELLIS_DPR16X4 | 774 | 494 |
| Flip-flops | 57,891 | 58,808 |
| DP16KD | 170 | 202 |
| LUT sites (one, two, four) | 61,850 | 60,785 |

Packed, the 280 DPR16X4 that left are 1,680 TRELLIS_COMB at six a cell, so
the image should pack into about 64,760 of the 66,389 TRELLIS_COMB of
cbf8382 (`runs/place-cbf8382.md`). This is arithmetic, not a packing run.

Group 0 was placed and routed out of context at 123 MHz. The worst path of
every run is in the acquisition decision (`due_up_focus` into `decide_lag`
and the per-chain enables), with the same 3.0 ns of logic.

| Seed | 554de45 | 28e7c5f | f8f5c4c |
|---|---|---|---|
| 1 | 113.26 MHz | 120.45 MHz | 120.15 MHz |
| 2 | 120.15 MHz | 106.63 MHz | 110.67 MHz |
| 3 | 112.01 MHz | 105.64 MHz | 118.86 MHz |
| 4 | 117.66 MHz | 97.77 MHz | 122.04 MHz |

`make est-ooc` (group 7 with its own core, synthesized without
`-nowidelut`, seed 1) gives 91.02 MHz at f8f5c4c against 108.68 MHz at
cbf8382 (`runs/place-cbf8382.md`). Its worst path is the same acquisition
decision, with 8.0 ns of routing, one net of 1.76 ns from `due_up_focus` at
(74,11) to its LUT at (52,2). The same netlists on other seeds, run with the
command above:

| Group 7, own core | 554de45 | f8f5c4c |
|---|---|---|
| Seed 1 | 108.68 MHz | 91.02 MHz |
| Seed 2 | 115.86 MHz | 119.46 MHz |
| Seed 3 | 120.80 MHz | 91.20 MHz |

```
f8f5c4c seed 1  ERROR: Max frequency for clock 'est_clk': 91.02 MHz (FAIL at 123.00 MHz)
f8f5c4c seed 2  ERROR: Max frequency for clock 'est_clk': 119.46 MHz (FAIL at 123.00 MHz)
f8f5c4c seed 3  ERROR: Max frequency for clock 'est_clk': 91.20 MHz (FAIL at 123.00 MHz)
```

Group 7 is slower on two seeds of three, by 17.66 and 29.60 MHz, and just
below the estimator clock of 92.16 MHz on both. Logic levels are unchanged
(3.0 ns on every path), and the loss is in routing. On seed 3 one net of
3.51 ns runs from the decision logic at (32,2) to a chain register at
(75,30), so the registers between the decision and the records were pulled
away from the core toward the free block RAM sites, which this run does not
fix as the floorplan does.

We then fixed group 7's block RAMs and multipliers at their floorplan sites
(row Y22 at X22 to X31, the first 16 multiplier sites of row Y34) with a
throwaway `--pre-pack` script that is not kept, and ran the same netlists
again. With the sites fixed, f8f5c4c is 2.6 to 2.9 MHz faster than 554de45,
so the loss above comes from where the placer put the free block RAMs. The
tree of 28e7c5f, without the write register, gave 100.70 and 108.01 MHz on
seeds 1 and 3 with free sites.

| Group 7, floorplan sites fixed | 554de45 | f8f5c4c |
|---|---|---|
| Seed 1 | 118.09 MHz | 120.95 MHz |
| Seed 3 | 115.75 MHz | 118.39 MHz |

`make est-ooc` itself places the block RAMs freely and stays at 91.02 MHz.
The image's timing with the new sites has not been checked.

## On main

At merge (d935390) the group RTL had freed one block of its four in every
group (`runs/group-area.md`), so each wrapper's four block RAMs take that
block beside its group's window buffers instead of the spare sites of row
Y22: block 2k + 1 of row Y82 for groups 0 to 5, block 7 of row Y46 for
group 6 and block 3 of row Y46 for group 7. The image has 171 DP16KD. The
fixed-site runs above used group 7's sites of this branch (row Y22), and
were not repeated with the sites of main.

## Checks

`make est-lockstep EST_LOCKSTEP_REF=554de45` binds the wrapper of 554de45
beside the one in the tree and compares every output in every cycle. It now
runs the seven plans twice, once with group 0's own core and once with
`SHARED_CORE` set on `tb_rls_top` and the same core outside on the core
ports, which takes the wrapper's shared-core branch. At 28e7c5f and at
f8f5c4c every plan of both benches passed with no difference (232,646,
203,217, 5,357,593, 1,131,408, 927,452, 145,438 and 165,568 cycles each),
and the reference with restart exponent 4 stopped at cycle 837,373
(`core_slot` 180 against 200). A copy of 28e7c5f whose record read ignored
`record_taken` failed the shared-core bench's gap plan at the first record
(`rec differs in cycle 15121`). That copy is not kept. The shared-core
bench runs at phase offset 0 only, and the other offsets change only the
reset value of the phase counter.

The floorplan was run with a stand-in for nextpnr's context (a throwaway
script, not kept) on the netlist of `test-synth-top`. It placed the 202
DP16KD and 106 multipliers, and the floorplan of 554de45 stopped on the
same netlist (`rule g_group\[7\]\.rls\. takes 5 cells, expected 1`).

| Run at f8f5c4c (`make -j2 TEST_JOBS=2`) | Result |
|---|---|
| `lint-est`, `lint-est-offset-bad`, `lint-top` | pass |
| `est-smoke` | pass, 8,583 slots and 7,058 updates, and 8,584 and 7,054, bit-exact, both planted runs fail |
| `est-jobseq` | pass, the three planted expectations fail |
| `est-load-bad`, `est-lag-limit`, `est-port-bad` | pass |
| `planted-faults` | pass, 5 of 5 caught |
| `synth-top` | pass, 509 s, 202 DP16KD |
| `tb_smoke`, `tb_burst_excite`, `tb_lag_move`, `tb_reset_est`, `tb_lag_limit` | pass |

Not run: the rest of `make test` (`pack-top` among them, which would run
nextpnr on the whole image), `make acceptance`, and any placement or routing
of the whole image with the new block RAM sites.
