# Whole image with the shared estimator datapath

With groups 0 to 6 on the shared RLS pipeline, one shared extraction unit and
the smaller estimator wrappers, the image fits the device at packing for the
first time, and it has been placed: the heap placer, with its attempt limit
lifted, placed 5d183e3 on seeds 1 and 2. Routing of seed 1 had not finished
when this record was written, so no routed timing, crossing check, bitstream
or placement picture of the image exists yet. nextpnr's estimate after
placement misses three clocks, the estimator clock by far.

## Flow

```
make synth                              # flow/synth.sh: read_slang ...; synth_ecp5 -top jc_top -nowidelut
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer <static|heap> --seed <n> [options]
  --json build/impl/synth/jc_top.json --lpf constraints/jc_top.lpf --report ... --write ...
```

`make pnr` ran the static placer through `flow/pnr.sh` until the runs below,
and runs the heap placer with `--placer-heap-cell-placement-timeout 0` since.
The heap runs below were started by hand on the same netlist with the options
given.

## Packing

| Commit | Design | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 88870fa | eight estimator cores | 108,748 (130%) | 73,689 (88%) | 148 | 112 |
| 9302b17 | shared pipeline and extraction | 80,051 (95.7%) | 56,780 (68%) | 156 | 106 |
| b73c6a5 | and the smaller wrappers and per-group settings | 71,675 (85.7%) | 56,195 (67%) | 156 | 106 |
| 5d183e3 | the same, merged on the main line | 71,356 (85.3%) | 56,209 (67%) | 156 | 106 |

At 5d183e3 Yosys gives 48,777 LUT4, 7,186 CCU2C, 782 TRELLIS_DPR16X4 and
56,209 flip-flops. 27,131 of the flip-flops (48%) take their D input from
another flip-flop (delay lines, accumulator rings, state rings), so they cannot
share a slice half with the LUT that feeds them. The flip-flops fall into
1,714 control sets (clock, LSR, CE and modes), of which 487 hold a single
flip-flop. The largest groups of flip-flop-fed flip-flops are group 7's core
(2,580), each group's correlator accumulators (about 930 each) and the
pipeline's delay lines (about 3,800).

## Placement attempts

| Netlist | Placer and options | Outcome |
|---|---|---|
| 9302b17 (95.7%) | static, seed 1 | Strict legalisation of 88,952 cells had not finished after about 75 minutes. Stopped. |
| b73c6a5 (85.7%) | static, seed 1 | Strict legalisation of 84,634 cells had not finished after about 50 minutes. Stopped. |
| b73c6a5 | heap, seeds 1 and 2 (default, `--placer-heap-beta 0.95`, `--placer-heap-no-ctrl-set`, `--placer-heap-cell-placement-timeout 50` and `200000`) | Every run stopped in its first legalisation: `Unable to find legal placement for cell 'g_group[0].group.u_corr.minus_sum[1]_TRELLIS_FF_Q_71' of type 'TRELLIS_FF' after 10001 attempts`. |
| 5d183e3 (85.3%) | heap, seed 3 | The same error on `ctl.regs.udp_cfg_TRELLIS_FF_Q_143`. |
| 5d183e3 | heap, seed 1, `--placer-heap-cell-placement-timeout 0` (and `-1`, stopped as a duplicate) | No attempt limit printed. Placed: 19 analytical iterations in 1,400 s (1,154 s of it strict legalisation, 596 s in the first iteration alone), then 37 refinement iterations in 1,051 s. Routing of 328,354 arcs started and had about 307,700 left after 280 s. |
| 5d183e3 | heap, seed 2, `--placer-heap-cell-placement-timeout 0` | Placed, in refinement when this record was written. |
| d79a5d3 (69%, not a valid image) | heap, seed 1 | Legalised and went on to annealing within 15 minutes. |

The netlist of d79a5d3 is not the image: with no extraction reading the taps
and spectrum, synthesis removed the a-priori error, tap update and spectrum
logic (30 multipliers). We ran it only to see whether the stall belongs to one
cell that fits nowhere or to the utilisation. Under the same placer it
legalised at once, and the cells named in the errors above are ordinary
flip-flops of large control sets, so we read the stall as a density problem:
at 85% of the LUT sites, with half of the flip-flops needing a slice of their
own control set and an M input, legalisation finds no room near the cell's
analytical position.

The attempt limit printed by the heap placer stayed at 10,000 for the 84,825
cells of this netlist whatever value the option had, while the 69% netlist
printed 236,082,329. Only 0 and -1 lifted it.

## Placement picture

A run with `--no-route` (same netlist, seed 1, same options) wrote the placed
netlist, from which `flow/impl_report.py` drew a picture: one square per
tile, coloured by the unit that has most cells in it. The pipeline filled the
left third of the device, group 7's core sat next to it, and groups 0 to 6
were spread over the right half, so every wrapper of groups 0 to 6 talked to
the pipeline across half the die. That picture is no longer kept;
`runs/placement.png` is of seed 3 at 261e181
(`runs/place-a0822a7.md`).

## Timing after placement

nextpnr's estimate after placement, seed 1 (before routing, so it rests on
the placer's delay model):

| Clock | Constraint | Estimate after placement |
|---|---|---|
| `est_clk` | 92.16 MHz | 53.44 MHz, fail |
| `cor_clk` | 122.88 MHz | 117.81 MHz, fail |
| `link_clk` | 150 MHz | 136.80 MHz, fail |
| `eth_clk` | 125 MHz | 128.02 MHz |
| `ctl_clk` | 61.44 MHz | 68.52 MHz |

```
Info: Max frequency for clock       '$glbnet$est_clk': 53.44 MHz (FAIL at 92.17 MHz)
Info: [ -7864,  -6685) |+
```

The slack histogram has a few hundred endpoints below -2 ns and a tail to
-7.9 ns, against most endpoints between 0 and 11 ns. The paths behind it are
printed only at the end of the run, so they are not known yet. The units met
123 MHz alone except group 7's core (100.1 MHz), so the loss comes from the
whole device's spread: the pipeline's 92 multipliers, its block RAM and the
seven wrappers it serves sit wherever the placer found room at 85%.

## Next

The image needs room. The steps that follow from the figures above:

- Flip-flop delay lines and rings to LUT RAM where they run in lockstep (the
  correlator's rotating accumulators, 640 flip-flops a group, the pipeline's
  longer delay lines, group 7's state rings), which frees slices at a small
  LUT cost.
- Fewer LUT sites: the shared pipeline's fifteen shifters are 39% of its
  area (`runs/rls-pipe.md`), and group 7's core alone is about 10,000 sites.
- Placement constraints that keep each group and its wrapper together, so that
  legalisation works region by region.

## Not run

Routed timing of any clock, hold, the routed crossing check and the bitstream
wait for a routed run. The picture is of the placement only.
