# Routing the whole image

The image placed at 5d183e3 (`runs/impl-shared.md`) did not route. Both of
nextpnr's routers were stopped far from converging, so we looked for
the cause in the placement, fixed the sites of the multipliers and block RAMs,
cut the longest paths between units in the RTL and changed the router's
settings. The image now places with three of its five clocks met after
placement, but it still does not route: at 85% of the LUT sites router2 stalls
above 30,000 overused wires whatever we tried, and even a diagnostic build at
72% did not converge. The image needs far fewer LUT sites, or a placement that
spreads them for routing, and until then no routed timing, hold figure,
crossing check or bitstream exists.

## Routing the first placement

The placement of 5d183e3, seed 1, was read back from its placed netlist
(`--no-pack --no-place`) and routed two ways.

| Router | Outcome |
|---|---|
| router1 | 328,354 arcs. About 277,000 were still unrouted after 50 minutes (2,962 s). Stopped. |
| router2, 8 threads | Overused wires 137,410, 108,422 and 97,875 after the first three iterations, the third taking over 10 minutes. Stopped. |

A list of the longest nets in the placed netlist (driver to farthest sink,
in tiles) showed why. The pipeline's P operand registers (`rls_pipe.p18_c0`)
drove multipliers 120 to 129 tiles apart, and its normalized operands
(`pi18_next`, logic, not registers) 124 to 126 tiles. The heap placer had put
the five multipliers of one pipeline sum up to 100 columns apart (terms of
`g_pv[5]` at X5, X18, X101, X105 and X109) and group 7's fourteen over the
whole width. Each group's window buffers were spread the same way, so its
write index (fanout 27 to 32) crossed the die.

## Floorplan

`flow/floorplan.py` now gives every MULT18X18D and DP16KD a site before
packing (`doc/spec/floorplan.rst`). On the same netlist the heap placer's
first analytical iteration went from 646 s to 96 s and its legalized wire
length from 3,143,718 to 1,393,050, and the final placement measured 650,029
against 978,411 before.

| Run (netlist 5d183e3) | est_clk | cor_clk | link_clk | eth_clk | ctl_clk |
|---|---|---|---|---|---|
| Constraint (MHz) | 92.16 | 122.88 | 150.0 | 125.0 | 61.44 |
| No floorplan, seed 1 | 53.44 | 117.81 | 136.80 | 128.02 | 68.52 |
| Floorplan, seed 1 | 50.04 | 156.62 | 108.85 | 127.02 | 68.17 |
| Floorplan, seed 2 | 49.39 | 145.45 | 145.43 | 127.02 | 74.57 |

These are nextpnr's estimates after placement. The correction clock now
passes. The link clock got worse on seed 1, because the placer moved the link
receiver's core to the right half, away from its pins on the left edge
(deframer at X89 to X124, training logic from X5 to X91). The floorplan was
then mirrored, so that the pipeline takes the right two thirds of the
multiplier rows, and `flow/regions.py` keeps the link receiver within X1 to
X40, Y36 to Y80.

## Where the estimator clock is lost

nextpnr prints no paths until routing ends, so `flow/place_paths.py` walks
the placed netlist with a coarse delay model (0.45 ns a LUT, 0.1 ns a carry
step, wire delay from the Manhattan distance). It reported 18.4 ns for the
first placement, where nextpnr gave 18.7 ns (53.44 MHz). Its worst paths by
pair of units, on the floorplanned placement of 5d183e3, seed 1:

| Model (ns) | Endpoints over 9.5 ns | From | To | Path |
|---|---|---|---|---|
| 20.4 | 166 | wrapper 5 | group 5 | wrapper state, `job_done`, the scheduler's allocation, accept, close, push, event count |
| 18.9 | 1,148 | group 7's core | itself | two carry chains in one cycle (`g_pre`) |
| 15.3 | 182 per group | a wrapper | every wrapper | record valid, the collector's search, `rec_in_ready`, the wrappers' record index |
| 14.8 | 187 | a wrapper | collector | the same search into the record register |
| 13.4 | 201 | extraction | itself | `req_valid[pick]`, `take`, the state, the datapath load 60 tiles away |
| 12.1 | 487 | pipeline | itself | operand distribution to multipliers |

With the first placement the order was the same, with the pipeline's own
paths at 13.9 ns. Three RTL changes cut the paths between units:

- The collector grants from a register (`jc_collect`, tb-collect, 19 top-level
  cases pass).
- The extraction unit registers its take (`runs/extract-take.md`).
- The wrapper drives every port to its group from a flip-flop
  (`runs/group-ports.md`). The group's scheduler still has up to 8 LUT levels
  behind `job_done`.

Group 7's core is unchanged (100 MHz alone, `runs/rls-lean.md`).

## Router settings and density

On the floorplanned placement of 5d183e3, seed 1:

| Router | Overused wires by iteration | Outcome |
|---|---|---|
| router2 | 114,668, 75,922, 56,113, 46,525, 42,474, 40,870, 40,585, 41,229, 42,665 | Rising again after iteration 7. Seed 2: 43,970 at iteration 6, 50,115 at iteration 10. Stopped. |
| router2 `--router2-alt-weights` | 69,420, 57,420, 50,747, 46,372, 43,195, 41,697, 40,250, 38,819, 37,594, 37,028, 36,146 | Falling on every iteration, about 1,000 wires an iteration at the end. Continued to 31,078 at iteration 26 and 31,208 at iteration 35. Stopped. |
| router1 | | 171,657 of 328,354 arcs left after 5,024 s, about 1,100 arcs a minute at the end. Stopped. |
| router2 after a placement with `--no-tmdriv` | 76,332 (iteration 2), 57,537, 49,508, 46,997 | Every clock failed after placement (est_clk 34.2 MHz, link_clk 79.9 MHz). Stopped. |

router2's congestion map after its first iteration (5d183e3 without the
floorplan) shows overuse spread over the whole die and over every kind of
general wire (H00 to H06, V00 to V06 and the tile-local wires), not a hot spot.
We read that as density: 85% of the LUT sites are used, and about half of
the 56,000 flip-flops are fed by flip-flops.

## Other changes tried

- One copy of the estimator reset's last flip-flop per unit (23 nets in place
  of one net of 6,722 loads), at 8737d4d. The placer's first analytical
  iteration took 964 s, against 96 s for 5d183e3's netlist with the same
  floorplan, and the single net's path was inside the period in the model, so
  the change was taken out.
- The pipeline's two tap delay lines moved from LUT RAM to block RAM (96
  LUT RAM cells, 576 LUT sites, for 12 block RAMs). The image packs at 70,734
  of 83,640 LUT sites (84.6%) with it and the collector change.

## The image at a819a76

a819a76 carries the collector, extraction and wrapper changes, the tap delay
lines in block RAM, the mirrored floorplan and the link region, synthesized as
`flow/synth.sh` did then (without the wide-function multiplexers). ABC's
`&mfs` step aborted during that synthesis (`abc_global.h:312: Assertion 'Lit
>= 0' failed`), and Yosys kept the mapping from before it:

| Figure | a819a76, flow synthesis | a819a76, CI synthesis (wide multiplexers) |
|---|---|---|
| LUT4 | 49,793 | 49,010 and 5,279 PFUMX |
| CCU2C | 7,257 | 7,200 |
| TRELLIS_DPR16X4 | 686 | 686 |
| TRELLIS_FF | 56,380 | 56,380 |
| TRELLIS_COMB after packing | 72,016 (86.1%) | 71,061 (85.0%) |
| DP16KD, MULT18X18D | 168, 106 | 168, 106 |

`flow/synth.sh` now synthesizes with the wide-function multiplexers, as CI
does. Placement took 1,144 s and 1,300 s of analytical placement and 1,398 s
and 964 s of annealing (seeds 1 and 2).

| Clock (MHz) | Constraint | Seed 1 | Seed 2 |
|---|---|---|---|
| `est_clk` | 92.16 | 55.05 | 57.70 |
| `cor_clk` | 122.88 | 88.68 | 81.10 |
| `link_clk` | 150.0 | 161.63 | 185.84 |
| `eth_clk` | 125.0 | 106.83 | 96.59 |
| `ctl_clk` | 61.44 | 79.30 | 68.57 |

```
Info: Max frequency for clock '$glbnet$link.link_clk': 185.84 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock       '$glbnet$est_clk': 57.70 MHz (FAIL at 92.17 MHz)
```

router2 with its alternate weights, seed 1: 73,103, 62,851, 57,022, 52,499,
49,700, 47,316, 45,642 and 44,617 overused wires in iterations 1 to 8. Seed
2: 73,515 at iteration 1 down to 41,139 at iteration 12. Both were stopped.

With the link region the link clock passes. The correction and Ethernet
clocks fail since the pipeline moved to the right, where their pins are. On
the same placement settings with the collector change only, the model put
the correction clock's worst paths into the control unit's correction-clock
logic near the SPI pins (9.7 ns against 8.14 ns), and the regions for the
correction transmitter and the UDP streamer in `flow/regions.py` come from
that. A region for group 7's own core (16,596 cells in X1 to X56, Y1 to Y44)
could not be legalized and was dropped.

## Density

To see how far the area must come down, a diagnostic build took group 7's
core out (its wrapper built as a shared-core wrapper, with the pipeline's
unused tail words as its results; not a valid image, not committed). It
packs into 60,287 LUT sites (72%) and placed in 1,299 s. router2 with the
alternate weights went from 51,985 overused wires to 10,824 at iteration 28,
9,371 at iteration 42 and 7,887 at iteration 70, about 50 fewer an iteration
at the end, and was stopped. The same build placed with the heap placer's
density limit at 0.8 in place of 0.9 routed worse (18,137 overused wires at
iteration 11, against 15,996). Its estimator clock was 60.7 MHz after
placement, so group 7's core is not the only estimator limit either.

## The image at db6a92d

db6a92d is the flow as landed: the synthesis with the wide-function
multiplexers, the mirrored floorplan, and regions for the link receiver, the
correction transmitter and the UDP streamer (`flow/synth.sh` and
`flow/pnr.sh` on seeds 1 and 2, run in a checkout of 4a12ae1 with db6a92d's
`flow/regions.py`, which makes every file the same as at db6a92d). ABC's
`&mfs` step did not abort this time. The image packs into 71,061 TRELLIS_COMB (85.0%), 56,380 flip-flops, 686
TRELLIS_RAMW, 168 DP16KD and 106 MULT18X18D, and placed in 823 s and 570 s of
analytical placement and 1,092 s and 980 s of annealing.

| Clock (MHz) | Constraint | Seed 1 | Seed 2 |
|---|---|---|---|
| `est_clk` | 92.16 | 62.04 | 65.86 |
| `cor_clk` | 122.88 | 92.75 | 90.16 |
| `link_clk` | 150.0 | 151.68 | 164.02 |
| `eth_clk` | 125.0 | 130.19 | 137.01 |
| `ctl_clk` | 61.44 | 82.47 | 84.17 |

```
Info: Max frequency for clock       '$glbnet$eth_clk': 137.01 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$link.link_clk': 164.02 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock       '$glbnet$est_clk': 65.86 MHz (FAIL at 92.17 MHz)
Info: Max frequency for clock       '$glbnet$cor_clk': 90.16 MHz (FAIL at 122.88 MHz)
```

`flow/place_paths.py` on seed 1 (placed again with `--no-route --write`,
the same placement) finds 557 estimator endpoints above 10.85 ns, against
5,528 above 9.5 ns on the floorplanned 5d183e3. The paths from a wrapper
into its group, through the collector's search and through the extraction
unit's select are gone. What is left is inside group 7, inside the extraction
unit and the pipeline, and a few paths that start in one group and end in
another, whose cause was not looked at:

| Model (ns) | Endpoints over 10.85 ns | From | To |
|---|---|---|---|
| 15.3 | 302 | group 7's core | itself (`g_pre` carry chains) |
| 14.9 | 133 | group 7's group | group 7's wrapper |
| 13.2 | 76 | extraction | itself |
| 11.9 | 33 | pipeline | itself |
| 12.7 and less | 1 to 8 each | one group | another group |

The correction clock's worst paths run inside the control unit's
correction-clock logic (the TDD unit's registers at X121 and its counters at
X19 to X22, 9.4 ns in the model against 8.14 ns).

router2 with the alternate weights, seed 1: 76,023 overused wires at
iteration 1, 46,877 at 8, 45,468 at 10. Seed 2: 77,201 at iteration 1,
45,271 at 13. Both were stopped.

## Correction-clock region

The control unit keeps its correction-clock logic (the TDD unit, the
correction counters and their capture) in its own hierarchy near the SPI
pins, 80 to 100 columns from the correction transmitter. A region for all
`ctl.cor_` cells as well (seed 1) raised `cor_clk` to 144.15 MHz but took the
control-clock side of the configuration crossing along, and `ctl_clk` fell to
55.68 MHz. The region now takes `ctl.tdd_unit.`, `ctl.cap_cor.` and
`ctl.cor_acc` only. Placed on db6a92d's netlist with that `flow/regions.py`:

| Clock (MHz) | Constraint | Seed 1 | Seed 2 |
|---|---|---|---|
| `est_clk` | 92.16 | 61.36 | 63.54 |
| `cor_clk` | 122.88 | 108.32 | 102.80 |
| `link_clk` | 150.0 | 194.55 | 179.40 |
| `eth_clk` | 125.0 | 128.02 | 131.22 |
| `ctl_clk` | 61.44 | 70.22 | 81.51 |

The correction clock gains 15 and 13 MHz and still fails. These runs
were placed only (`--no-route`), not routed.

![Placement of db6a92d, seed 1](impl-placement.png)

The picture is drawn by `flow/impl_report.py` from the placed netlist: one
square per tile, coloured by the unit with most cells in it. Magenta is the
shared pipeline on the right two thirds, cyan group 7 (its core on the left),
red the link receiver at its pins, brown the extraction unit, dark grey the
control unit, black the output units along the top right, and the other
colours groups 0 to 6 in the lower half.

## Not run

Hold, the routed crossing check and the bitstream need a routed image.
