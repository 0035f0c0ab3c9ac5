# Record path from the wrappers to the collector

The collector took 3,076 LUT4 in the hierarchical synthesis of the image, for
an eight-way select of the 191-bit `est_rec_t` and a search arbiter. Records
are rare, 32 an event, so the select was far more than the path needs.

## Change

- Each `jc_rls` drives `rec` from a register that is loaded with the record
  when it is taken and cleared in every other cycle. The clear is the
  flip-flops' synchronous reset, so the register has no logic in front of it.
- `jc_collect` ORs the eight `rec` ports in the cycle after the take and
  registers the result. Chain bits 4:2 come from the grant.
- The search arbiter is replaced by a pointer that polls the streams in turn,
  one a cycle. A waiting stream is taken within eight cycles, against nine
  before, and one stream gets one record in eight cycles instead of one in two.
- `cor` is wired from the output record register instead of a copy of its
  fields.

The rules and the bounds are in the partition chapter (Record path). A record
leaves two cycles after its take instead of one, and a group's four records
take up to 32 cycles, 4.2 µs over a burst of twelve events at most.

## Area

Each unit alone with its hierarchy kept (the wrapper at `GROUP=0` with the
shared core), before at 7e82d85 and after at 896f4d0:

    read_slang rtl/common/jc_pkg.sv rtl/top/jc_collect.sv --top jc_collect
    synth_ecp5 -noflatten -top jc_collect; stat
    read_slang -v cells_bb.v rtl/common/jc_pkg.sv rtl/est/jc_est_pkg.sv rtl/est/jc_rls_pkg.sv \
      rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv rtl/est/jc_rls_core.sv \
      rtl/est/jc_rls.sv --top jc_rls -G GROUP=0 -G SHARED_CORE=1 -G SEED_FILE="rtl/est/jc_rls_seed.hex"
    synth_ecp5 -noflatten -top jc_rls; stat

| Unit | LUT4 | CCU2C | FF | DPR16X4 | PFUMX | L6MUX21 |
|---|---|---|---|---|---|---|
| `jc_collect` before | 1,120 | 0 | 204 | 0 | 51 | 23 |
| `jc_collect` after | 604 | 0 | 211 | 0 | 196 | 1 |
| `jc_rls` before | 949 | 100 | 997 | 40 | 176 | 54 |
| `jc_rls` after | 963 | 100 | 1,177 | 40 | 185 | 59 |

The collector plus eight wrappers' growth is 604 + 8 × 14 = 716 LUT4 against
1,120 for the collector before, measured the same way. The OR of 188 bits
takes 3 LUT4 a bit (564), and a copy of the collector with the OR cut to
one stream gave 143 LUT4 for the search arbiter before it was replaced by
the pointer. The wrapper's 14 LUT4 more were not traced. Its 180 flip-flops
more are the record register, less the bits that are constant in group 0.

The whole image was not synthesized again, so the 3,076 LUT4 of the
hierarchical image synthesis have no after figure, and neither does the
image's LUT site count.

The OR's mapping depends on the logic around it. A module holding only the
eight-input OR of 188 bits, with or without an output register, was mapped
to 1,692 LUT4, 752 PFUMX and 564 L6MUX21 (one LUT7 a bit), and with
`-nowidelut` to 564 LUT4. Marking the two four-input halves `keep` made it
2,068 LUT4. ABC maps for depth first, and a LUT7 is one level where three
LUT4 are two. Inside the collector, whose pointer and grant already take two
levels, it gave 3 LUT4 a bit. The image's synthesis may map it otherwise, and
that has to be checked before the figure is relied on. If it does not hold,
the OR can be built from LUT4 cells directly, which needs a LUT4 model in the
simulation flows.

## Checks

| Run | Result |
|---|---|
| `make test-lint-est test-lint-top` | pass |
| `make test-est-smoke` | pass, 8,637 slots, 7,058 updates and 14 estimates bit-exact, records taken with `rec_ready` low in a third of the cycles. The planted run with a stale value left on `rec` between records fails with "record bus not clear" |
| 19 top-level cases of `mk/tb.mk` | all pass (3 at a time, 3 min 15 s) |
| `make test-est-port-bad` | pass |
| `make test-lint-top-standins` | pass |
| `make test-smoke-top test-smoke-top-bad` | pass |
| `make test-tb_netlist_elab` | pass (322 s) |
| `make test-tb_coverage_report` | pass |
| `make test-tb_plant test-tb_xcheck test-tb_checker` | all pass (383 s, 202 s, 35 s) |
| `make tb-full` | pass, 1,536 of 1,536 records equal to the model, worst latency 433.0 µs and peak backlog 128.0 µs, against 429.9 µs and 125.0 µs at 70e6ca0 |
| `make test-tb-collect` | fails, 4,555 errors, longest wait 8 cycles. The testbench expects the old timing and drives every stream's record at all times |
| `make test-tb-top-bad` | pass, but its collector half shows nothing while `tb-collect` fails on the correct collector too |

## Not run or not met

- `tb-collect` fails until its testbench follows the new rules. Its checks
  were not changed here.
- The scheduling model still counts 4 `est_clk` cycles for the record
  collection, one fewer than the record path takes, and its backlog does
  not include the longer record phase. The full-length run's 3.1 µs more
  latency and 3.0 µs more backlog are within the 4.2 µs bound.
- No placement or timing run was made with the new path, and neither
  `synth-top` nor `synth-units` was run.
- `tb-coverage` was not run.
