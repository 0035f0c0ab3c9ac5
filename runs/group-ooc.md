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
