# Top-level runs with the shared extraction unit

The top-level testbench was built at ea36477, with the shared RLS pipeline for
groups 0 to 6 and the shared extraction unit, and run for every CI case of
`mk/tb.mk` and for the full-length release run. The RTL is the same through
93db446.

```
make tb-build TB_JOBS=2
make test-<case> for the 19 cases of TB_CASES, two at a time
make test-tb_xcheck test-tb_plant
make tb-full
```

## Result

All 19 cases pass, and so do `tb_xcheck` (Icarus four-state run) and `tb_plant`
(every planted expectation caught). The three cases that were listed as known
failures because the extraction was missing now pass their bit-exact estimate
check, and they are off the list.

| Case | Records equal to the model | Worst latency |
|---|---|---|
| `tb_large_lag` | 96 of 96 | 377.5 us |
| `tb_cfg_every_window` | 160 of 160 | 407.4 us |
| `tb_cfg_double_commit` | 128 of 128 | 392.4 us |
| `tb_smoke` | 96 of 96 | 356.5 us |
| `tb_full` (four DDDSU periods) | 1,536 of 1,536 | 429.6 us |

```
tb: 5355 correction frames, 1536 fresh, worst latency 429.6 us, peak backlog 124.7 us
PASS est_model                1536
PASS cor_latency              1536
```

An earlier build at 5dd8dd8, before the last timing changes of the unit,
passed the same 19 cases with the same record counts, and so did builds at
1b4fefd, after the shared pipeline's final schedule was merged, and at
0cb142e, after the netlist fix below.

## Whole image

`make test-synth-top test-pack-top test-fit-top` ran at 0919966 and again at
1b4fefd, with groups 0 to 6 on the shared pipeline and the shared extraction
unit. All three tests pass both times, so `fit-top` is off the known failures.
The figures below are from 1b4fefd (synthesis 712 s). At 0919966 packing took
80,929 LUT sites.

```
LUT4                                    54566
carry cells (CCU2C)                      8910
flip-flops (TRELLIS_FF)                 57434
distributed RAM (TRELLIS_DPR16X4)         638
EBR (DP16KD, PDPW16KD)                    156
multipliers (MULT18X18D)                  106
Info: 	        TRELLIS_COMB:   80873/  83640    96%
```

The 156 EBRs are one more than the plan's 155, the device has 208. These
figures are not valid as a measure of the image: the shared pipeline's run
record finds the wrappers' slot kind and shift bits undefined in the
synthesized netlist and the pipeline's P update dropped at ca628cf, which is
in this build. The `fit-top` pass therefore does not show that the image
fits. Without
the extraction, synthesis removed the taps' and reference spectrum's logic of
the RLS datapaths, and the image took 59,615 LUT sites at 3b05a2b (run record
of the shared pipeline). Most of the 21,258 more are that logic. The unit
itself took 2,423 LUT4 and 389 CCU2C when synthesized with two request
sources (`runs/extract-ooc.md`).

## Elaborated netlist

The unit testbench's `est-extract-elab` runs the unit as Yosys elaborates it
(read_slang, proc). At b862881 it failed: 94 of 1,036 edge cases and 249 of
3,280 random cases, all traced states passing, while every Verilator run of
the RTL passed.

```
  edge       1036 checked,     94 failed
  random     3280 checked,    249 failed
  trace       336 checked,      0 failed
```

The scaled middle tap `scaleK(t1)` was off by about 3 for odd negative words.
The rounding `32'(tap_mid >>> 1) + 32'(tap_mid[0])` was elaborated with
bit 3 sign-extended, so one was subtracted instead of added, and the
synthesized image carried the same fault. At 0cb142e the carry is a
concatenation, and the test passes (1,292 edge, 20,000 random and 336 traced
cases, 400 four-state vectors). No other size cast of a bit or part of a
signed word is left in the unit.

## Not run

Line coverage (`make tb-coverage`) was not rerun. The whole image was not
placed or routed, so the unit's timing inside the image is not known.

## After the registered collector grant and extraction take

`make tb-full` at 70e6ca0, which carries the collector's registered grant,
the extraction unit's registered take and the wrapper's registered group
ports: 1,536 of 1,536 records equal to the model, all 34 checks pass, worst
latency 429.9 us and peak backlog 125.0 us (429.6 us and 124.7 us before),
164 s of run time.

```
tb: 5355 correction frames, 1536 fresh, worst latency 429.9 us, peak backlog 125.0 us
PASS est_model                1536
```
