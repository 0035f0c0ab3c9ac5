# Estimator wrapper and record collector area runs

With the shared RLS pipeline and the shared extraction unit, packing the image
asked for 80,929 of the device's 83,640 LUT sites at 0919966. Eight `jc_rls`
wrappers took about 2,300 LUT sites each, although only group 7 still has a
core of its own, and `jc_collect` took about 3,700 more. This record follows
the work that cut both without changing what their ports carry.

The wrapper was synthesized flat, alone, in both settings, and packed out of
context. The figure is nextpnr's "Total LUT4s" line, which counts logic LUTs,
two per CCU2C and six per TRELLIS_DPR16X4 (four RAM LUTs and two for its write
port). The whole image's records give its TRELLIS_COMB line instead, which
leaves out the write ports and adds the packer's feed-through LUTs, so both
are given where they are compared.

    yosys: read_slang -v cells_bb.v rtl/common/jc_pkg.sv rtl/est/jc_est_pkg.sv rtl/est/jc_rls_pkg.sv \
           rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv rtl/est/jc_rls_core.sv \
           rtl/est/jc_rls.sv --top jc_rls -G SHARED_CORE=1 -G SEED_FILE="rtl/est/jc_rls_seed.hex"
           synth_ecp5 -top jc_rls -json rls.json; stat
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --json rls.json

The same with `SHARED_CORE=0` gives the wrapper with its own core, and
`--top jc_rls_core` gives the core alone, whose figure is subtracted. The
collector was synthesized the same way, once alone and once inside a stand-in
that ties the record fields which the estimators drive as constants (chain
bits 4:2 to the group, the spare flags and skip count bits 15:10 to zero), as
the flat image does.

## Results

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | LUT sites |
|---|---|---|---|---|---|---|
| 0919966 | before | 1,533 | 325 | 22 | 1,199 | 2,315 |
| 0f5afec | decisions per chain after its row and its result, record fields in LUT RAM | 1,181 | 144 | 65 | 548 | 1,859 |
| 529109a | shared write values, shift lines for diagonals, shifts and skip counts | 802 | 126 | 52 | 762 | 1,366 |
| 7e2d57d | decision operands registered, history ring, bit tests | 831 | 116 | 40 | 984 | 1,303 |
| c2990d7 | one comparator for the diagonals | 838 | 100 | 40 | 977 | 1,278 |

| Unit, LUT sites | 0919966 | c2990d7 |
|---|---|---|
| `jc_rls`, `SHARED_CORE=1` | 2,315 | 1,278 |
| `jc_rls`, `SHARED_CORE=1`, TRELLIS_COMB | 2,531 | 1,346 |
| `jc_rls`, `SHARED_CORE=0` | 12,304 | 11,168 |
| `jc_rls_core` alone | 9,941 | 9,941 |
| `jc_rls`, `SHARED_CORE=0`, less the core | 2,363 | 1,227 |
| `jc_collect` alone | 3,943 | 3,036 |
| `jc_collect` with the constant fields tied | 3,726 | 1,228 |

Out of context at 123 MHz (seed 1), the wrapper at `SHARED_CORE=1` reaches
150.92 MHz after routing at c2990d7.

The whole image was synthesized and packed again with the tree of c2990d7
(`make test-synth-top test-pack-top test-fit-top`, synthesis 561 s, all three
pass). The image's LUT sites are its TRELLIS_COMB line, as in the earlier
records.

| Whole image | 0919966 | c2990d7 |
|---|---|---|
| LUT4 | 54,652 | 49,266 |
| CCU2C | 8,900 | 7,140 |
| TRELLIS_DPR16X4 | 638 | 782 |
| Flip-flops | 57,384 | 55,649 |
| TRELLIS_COMB | 80,929 (96.8%) | 71,713 (85.7%) |

```
TRELLIS_FF          55649 of    83640   66.5%
TRELLIS_COMB        71713 of    83640   85.7%
TRELLIS_RAMW          782 of    10455    7.5%
```

In this netlist, as in the earlier ones, the wires named
`g_group[g].rls.slot` (and `core_slot`) show the slot kind and shift bits as
undefined. A trace through the netlist finds every bit of the pipeline's
`slot_c0` fed by its seven groups' intake flip-flops, whose inputs are driven,
the shift bits straight from the shift line's flip-flops and the kind bits
from LUTs, and all 106 multipliers are kept. Stopping the synthesis after each
of its stages shows the shift bits go undefined in `map_ffram` and the kind
bits in `map_ffs`, both of which replace undriven wires with undefined values.
The named wires seem to keep only the name once the multiplexer behind them is
folded into the reading flip-flops' enable and clear, but the synthesized
netlist was not simulated, so this is not shown.

## Causes and fixes

The old wrapper made every decision for the four chains at once: the
acquisition of `S_DECIDE` and the lag move, hold and correction at the end of
the extraction rounds each had four copies of their subtractors, compares and
saturation. The acquisition of a chain now runs in the cycle after its
configuration row, and the move, hold and correction after its extraction
result. Only the commits of the lag and the exponent stay in `S_DECIDE`,
because the `lag` port and the slot's exponent are seen outside. Targets,
estimates and corrections moved to LUT RAM, which the record and the chain in
work read without a multiplexer.

Yosys gave every per-chain register its own multiplexer when the register was
written from several places, even with the same value. Each register now takes
one shared write value and only its enable is per chain, which alone saved
298 LUT4 at 529109a. Reading a chain's state by index from inside the decision also
cost far more than the multiplexers themselves, since the delay-driven
mapping copied them into the logic behind. The decision now reads copies
registered in the row's or the result's cycle.

A select of constants (`bits[3] ? 2'd3 : ...`) became a synchronous set or
reset on every flip-flop, each with its own LUT, and the exponent limits and
the window range were carry chains against constants. All are now bit tests.
The regressor history left LUT RAM for a ring of flip-flops that turns with the
slots (192 flip-flops, 24 LUT sites fewer), and the largest diagonal takes one
comparator over phases 6 to 1 instead of two.

The collector's `rec_in[pick]` on a packed array became a shifter across all
eight records. A case on the pick gives the same multiplexer at a third of the
area. The arbiter, the registers and the cycle of every grant are unchanged.

## Checks

| Run | Result |
|---|---|
| `make test-lint-est` | pass |
| `make test-est-smoke` | pass, 8,625 slots, 7,058 updates and 14 estimates bit-exact, and the second settings' run |
| 19 top-level cases of `mk/tb.mk` at c2990d7 | all pass |
| `make tb-full` at c2990d7 | pass, 1,536 of 1,536 records equal to the model, worst latency 429.6 us, peak backlog 124.7 us, as at 0919966 |
| `make test-tb_plant test-tb_xcheck test-tb_checker test-tb_coverage_report` at c2990d7 | all pass (`tb_plant` 267 s, `tb_xcheck` 146 s) |
| `make test-lint-top test-tb-collect` at c2990d7 | pass |
| `make test-lint-est test-est-smoke` and the 19 top-level cases at 5d183e3, with the settings copy per group | all pass |
| `make tb-full` at 013b707 | pass, 1,536 of 1,536 records, worst latency 429.6 us, peak backlog 124.7 us |
| `make test-lint-pipe test-est-pipe-random` at 013b707 | pass |

A side-by-side testbench, kept in the build folder, ran the new and the
0919966 wrapper in the smoke test's bench with the same inputs and compared
every port in every cycle: job handshakes, reads and their addresses, `lag`,
configuration requests, records, extraction offers and status, and the slot,
regressor and sample of every slot in phase 6. The bench also forced the smoke
test's lag moves into both. With hold counts of 0, 1 and 16, move counts of 1
to 3, both settings, traffic seeds 11 to 13, twelve jobs and with and without
random stalls of `rec_ready` and `cfg_ack`, 108 runs at c2990d7 showed no
difference in about 26,000 slots, 23,644 reads, 46 offers and 48 records a
run. Spot runs of the same kind passed at each earlier commit. At 0f5afec a
planted correction with a negated phase was seen as a record difference once
the hold count let corrections out, and with the default hold of 16 it was
not, because the smoke test's four jobs never release a correction.

Every record leaves in the same cycle as before, so the latency figures and
the specification's latency text are unchanged.

## Not run or not met

- At `SHARED_CORE=1` the wrapper takes 1,278 LUT sites, 6% above the aim of
  about 1,200. Without its core it takes 1,227.
- Of what is left, the measure of the largest diagonal and its
  renormalization shift is about 210 LUT sites and the target, estimate and
  correction RAM 216. Removing a block and synthesizing again moves the total
  by up to about 50 LUT4 more than the block's own logic, so these shares are
  rough.
- The estimator settings are read per chain when its row or result is
  handled, not once per job. Since f0e41b0 each group keeps its own copy of
  the settings, which holds through a job, so this changes nothing at the
  ports. The
  side-by-side runs kept the settings fixed.
- The pipeline tests of `mk/pipe.mk` and `mk/pipetest.mk` do not build
  `jc_rls`. Only `lint-pipe` and `est-pipe-random` were run, and
  `est-pipe-diff` and the others were not.
- The whole image was synthesized and packed at c2990d7 only, before the
  settings copy per group came in with 5d183e3.
- The side-by-side testbench is not part of the project's tests.
