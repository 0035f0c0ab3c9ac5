# Area of the rounding shifter

`jc_rls_shift` is instanced eighteen times (nine P words and six tap steps in
`jc_rls_pipe`, three in `jc_rls_core`). At d5cf7c6 it took 449 LUT4 and 20
CCU2C out of context. Its first stage shifted a 46-bit copy of the value left
or right by whole bytes, the second shifted right by 0 to 7 bits, and the
clamp was a 38-bit multiplexer behind the rounding carry chain.

At 59c90f2 the value is placed 40 bits up, so both stages shift right only,
and the first stage keeps 45 bits. The two-cycle timing, the registered
amount decode and every result are unchanged. In intermediate versions of
the module, about 80 LUT4 came from the one-direction first stage with left
shifts of 37 or more taken as 37, and about 80 from putting the second
stage's last step and the clamp into the LUTs of the carry cells. The clamp
only forces both selects of that step, so the cells' generate term stays
zero. The lost-bit test keeps its three-bit comparisons as nets, which saves
about 10 LUT4 against ABC's own split into all-zeros and all-ones trees.

## Commands

    yosys: read_slang rtl/est/jc_rls_pkg.sv [rtl/est/jc_rls_add.sv] rtl/est/jc_rls_shift.sv --top jc_rls_shift
           synth_ecp5 -nowidelut -top jc_rls_shift -json shift.json; stat
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 92.16 --seed 1 --json shift.json
    flow/synth.sh <dir>                          # whole image, at d5cf7c6 and at 59c90f2
    make shift-equiv                             # proof against d5cf7c6

`jc_rls_add.sv` is read for the declaration of the carry cell. The module has
no parameters, so these are the figures of every instance. The registered
row wraps the shifter with its value and amount registered at the inputs and
its result registered, as `jc_rls_pipe` and `jc_rls_core` register it, so
that the second stage is timed too.

## Results

Yosys 0.69 and nextpnr-ecp5 seed 1, out of context:

| Figure | d5cf7c6 | 59c90f2 |
|---|---|---|
| LUT4 | 449 | 279 |
| CCU2C | 20 | 20 |
| Flip-flops | 59 | 57 |
| LUT sites (LUT4 + 2 CCU2C) | 489 | 319 |
| TRELLIS_COMB after packing | 495 | 325 |
| Max frequency, bare | 250.56 MHz | 265.82 MHz |
| Max frequency, registered | 160.59 MHz | 153.09 MHz |

```
Info: 	        TRELLIS_COMB:     495/  83640     0%
Info: 	        TRELLIS_COMB:     325/  83640     0%
Info: Max frequency for clock 'clk': 160.59 MHz (PASS at 92.16 MHz)
Info: Max frequency for clock 'clk': 153.09 MHz (PASS at 92.16 MHz)
```

The registered path of 59c90f2 runs from the second stage's registers through
the clamp test and the select of the last step into the carry chain (6.53 ns
against 6.23 ns before), well inside the 10.85 ns of `est_clk`.

The whole image through `flow/synth.sh`:

| Cells | d5cf7c6 | 59c90f2 |
|---|---|---|
| LUT4 | 51,723 | 48,687 |
| CCU2C | 7,058 | 7,079 |
| TRELLIS_DPR16X4 | 638 | 638 |
| Flip-flops | 61,031 | 60,995 |
| LUT sites (LUT4 + 2 CCU2C + 4 DPR16X4) | 68,391 | 65,397 |

The shifters' carry cells are 360 in both runs. The 21 more CCU2C are in
`jc_ctl_regs`, whose source did not change, so they come from Yosys mapping
the control unit differently in the other design.

## Checks

`make shift-equiv` proved the shifter equal to d5cf7c6 by k-induction, with
the carry cells (the Yosys reading, with the CCU2C model) and with the plain
sum that Verilator takes, for any register contents after two cycles. A copy
with one wrong LUT entry in the carry cells failed in the base case, as
required. The whole target takes about 10 s.

At 59c90f2 these passed: `est-shift`, `est-smoke`, `est-pipe-diff`,
`est-pipe-random`, `lint-est`, `lint-pipe`, `planted-faults`, `tb_smoke`,
and also `lint-est-offset-bad`, `est-jobseq`, `est-load-bad`,
`est-lag-limit`, `est-port-bad`, `lint-top`, `lint-top-standins`,
`tb-group-share` and `tb_reset_est`. The release target `est-pipe-netlist`
passed as well. It simulates the pipeline as Yosys reads it, with the
fifteen shifters' carry cells on the CCU2C model, against the reference
cores for 300,000 cycles:

```
compares: tail_p 599873, tail_taps 299936, tail_spectrum 299936
PASS
```

No placement of the whole image and no `tb-netlist` run were made, and the
packed image size was not measured.
