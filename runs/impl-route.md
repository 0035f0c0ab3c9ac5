# Routing the whole image

The image placed at 5d183e3 (`runs/impl-shared.md`) did not route. Both of
nextpnr's routers were stopped far from converging, so we looked for
the cause in the placement, fixed the sites of the multipliers and block RAMs,
cut the longest paths between units in the RTL and changed the router's
settings. At 85% of the LUT sites router2 stalled above 30,000 overused wires
whatever we tried. router2's congestion by net then showed the overuse spread
over the whole design in proportion to each unit's size, so the area came
down: the eight correlators became four shared ones and the record
multiplexer an OR of registered ports, which took the image to 76.7%. The
overuse after each routing iteration fell by about a quarter, and the static
placer lowered it further, but no run has converged yet, and until one does no
routed timing, hold figure, crossing check or bitstream exists.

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

## Where the overuse is

With `--router2-heatmap` router2 writes its overuse by net, by wire type and
by tile after every iteration. On seed 1's placement of db6a92d, routed with
the alternate weights and without timing weights:

- After iteration 2 the 129,164 overused wire uses belong to 52,293 nets.
  The 100 worst nets hold 8,784 (6.8%) and the 1,000 worst 27,446 (21%).
  The largest single nets are the estimator reset (297), a configuration
  table address (241) and the collector's record select (198 and less).
- By unit the overuse follows the LUT count: pipeline 32,062 (25%), group
  7's wrapper and core 18,675 (14%), group 0 7,941, control unit 6,788, link
  5,392, every other group 2,600 to 3,800 and every wrapper 1,900 to 2,500.
- By tile it covers X5 to X100 and Y6 to Y84 without a hot spot. The right
  edge from X105 is lighter.
- By wire type after iteration 10, with each general wire type used at 54% to
  70%: V02 9,589 overused, H06 6,717, H02 4,374, H01 3,572, H00 2,507, and
  10,795 tile-local wires.

The same placements, routed in other ways (stopped in every case):

| Run on db6a92d's netlist | Iterations | Overused wires |
|---|---|---|
| seed 2, router2 alternate weights, timing driven | 1, 10, 25 | 75,760, 46,667, 43,162 |
| seed 1, router2 default weights, no timing weights | 1, 5, 6 | 120,654, 48,489, 49,948 (rising) |
| seed 1, router2 alternate weights, no timing weights | 1, 10, 18 | 71,229, 41,877, 39,053 |
| seed 1, router1 | after 98 minutes | 115,332 of 328,354 arcs left |

router2 scales an arc's congestion cost by one minus the square of its
criticality, with a floor of 0.05. With `est_clk` at two thirds of its
target nearly every estimator arc is critical and its congestion is all but
ignored, so `flow/pnr.sh` now routes without timing weights. The placement
stays timing driven, and the timing report after routing is unchanged by
this.

The static placer on 7e82d85's netlist (seed 1) took 29 minutes, with a wire
length of 722,730 and, after placement, `est_clk` 43.27 MHz, `cor_clk`
99.01, `link_clk` 168.86, `eth_clk` 135.56 and `ctl_clk` 77.03. Its first
routing iterations were no better than the heap placements' on that netlist
(42,052 overused wires at iteration 13, against 44,998 and about 40,500 for
the two heap placements of db6a92d).

## Shared correlators and the record path

Groups p and p + 4 share one correlator (`runs/corr-share.md`), and the
wrappers hand their records over as registers that are zero outside a take,
which the collector ORs (`runs/record-path.md`). Synthesized with
`flow/synth.sh` at d4c62df:

| Figure | db6a92d | d4c62df |
|---|---|---|
| LUT4 | 49,010 | 44,616 |
| CCU2C | 7,200 | 6,300 |
| TRELLIS_DPR16X4 | 686 | 638 |
| TRELLIS_FF | 56,380 | 51,675 |
| TRELLIS_COMB after packing | 71,061 (85.0%) | 63,963 (76.5%) |

| Clock (MHz) after placement | Constraint | Heap seed 1 | Heap seed 2 | Static seed 1 |
|---|---|---|---|---|
| `est_clk` | 92.16 | 61.59 | 70.22 | 49.32 |
| `cor_clk` | 122.88 | 111.31 | 101.50 | 99.01 |
| `link_clk` | 150.0 | 134.03 | 167.42 | 172.80 |
| `eth_clk` | 125.0 | 119.57 | 124.35 | 122.16 |
| `ctl_clk` | 61.44 | 72.12 | 63.10 | 73.31 |

The heap placer took 21 minutes and the static placer 22. A run of the
heap placer with `--placer-heap-beta 0.8` gave the same placement as the
default on this netlist, cell for cell in its final wire length and
frequencies, so the density limit was not tried further.

router2 with the alternate weights and without timing weights:

| Iteration | Heap seed 1 | Static seed 1 |
|---|---|---|
| 1 | 62,488 | 61,081 |
| 5 | 35,303 | 30,904 |
| 10 | 28,870 | 24,692 |
| 15 | 26,268 | 21,894 |
| 20 | 25,156 | 20,680 |
| 24 | 24,477 | 20,451 |
| 29 | | 19,536 |

At iteration 10 the heap placement of d4c62df has 28,870 overused wires
against 41,877 for db6a92d's (seed 1, same router settings), and the static
placement 24,692. The decrease has slowed to a few hundred wires an
iteration. At iteration 6 of heap seed 1 the pipeline held 17,156 of the
68,520 overused wire uses (25%) and group 7's wrapper and core 12,450 (18%),
with the densest tiles around X5 to X60, Y42 to Y54.

## One input register per group

The net list by congestion showed `g_group[0].group.bus` among the worst
nets. Synthesis had merged the eight groups' input registers of the
deframer bus, which the plan re-registers near each group, into one set of
124 flip-flops, and each bit then fanned out to 32 block RAMs across the die.
The register is now kept per group (23462b1, 931 flip-flops more). Placed at
23462b1, seed 1:

| Clock (MHz) after placement | Constraint | Heap | Heap, group 7's multipliers over three rows | Static |
|---|---|---|---|---|
| `est_clk` | 92.16 | 63.75 | 59.96 | 45.72 |
| `cor_clk` | 122.88 | 96.64 | 88.67 | 104.12 |
| `link_clk` | 150.0 | 135.54 | 168.01 | 189.75 |
| `eth_clk` | 125.0 | 125.14 | 118.68 | 140.39 |
| `ctl_clk` | 61.44 | 85.02 | 81.12 | 65.56 |

The variant with group 7's fourteen multipliers spread over blocks 0 to 3
of all three rows (not committed) routed no better than the committed
floorplan (29,646 overused wires at iteration 8).

| Iteration | Heap | Static |
|---|---|---|
| 1 | 63,493 | 62,929 |
| 5 | 33,946 | 32,848 |
| 10 | 28,268 | 26,017 |
| 15 | 25,883 | 23,618 |

On both netlists the static placement left fewer overused wires after every
iteration, so `flow/pnr.sh` now places with the static placer. Its estimator
clock after placement is 18 MHz lower than the heap placer's.

## Router settings on the static placements

router2 with the alternate weights keeps the present-congestion weight
fixed at 5 and weighs the history cost by 0.5, where its default weights
start the present weight at 0.5 and raise it by 2 every iteration. On the static placement of d4c62df it fell to 19,126 overused
wires at iteration 34 and then stayed between 18,800 and 19,800 up to
iteration 54 (18,803), when it was stopped. Three changes of its
settings, each set in the placed netlist's settings, were tried on the same
placement:

| router2 setting | Iterations | Overused wires | Against the alternate weights |
|---|---|---|---|
| present-congestion weight growing by 1.0 an iteration, history 1.0 | 2, 7, 9 | 42,155, 24,403, 25,307 | better early, stalled at iteration 8 and rose at 9 |
| history weight 1.5 | 2, 7 | 47,045, 30,725 | worse (27,578 at iteration 7), stopped |
| bounding-box margin 6, history 1.0 | 2, 9 | 45,769, 26,258 | no better (25,472 at iteration 9), stopped |

router1, also without timing weights, kept lowering the number of arcs
left on every placement, more slowly as it went:

| Netlist | Placement | Arcs | 30 min | 60 min | 90 min | 120 min | At the stop |
|---|---|---|---|---|---|---|---|
| d4c62df | heap seed 2 | 307,190 | 131,119 | 92,707 | 72,302 | 54,942 | 31,058 at 178 min |
| d4c62df | heap seed 1 | 307,285 | 136,429 | 93,738 | 72,391 |  | 69,798 at 96 min |
| d4c62df | static seed 1 | 306,683 | 130,499 | 105,244 | 78,791 |  | 74,814 at 106 min |
| 23462b1 | heap seed 1 | 309,697 | 112,101 | 72,202 | 49,192 |  | 44,975 at 96 min |
| 23462b1 | static seed 1 | 309,189 | 89,538 | 47,798 | 30,205 |  | 23,895 at 106 min |
| 23462b1 | static seed 2 | 309,173 | 77,708 | 60,570 |  |  | 61,633 at 76 min |
| 23462b1 | static seed 3 | 309,285 | 72,653 | 40,718 |  |  | 31,780 at 78 min |

The figures are the arcs still to route at each time. On the static seed 1
placement of 23462b1 router1 gained only 2,800 arcs in its last ten minutes,
and in its last two it lost 150 again.

None had finished when the runs were stopped. With both routers stalled on
the best placements, the image needs fewer LUT sites still, first in the
shared pipeline and group 7's own core, which hold the largest shares of
the overuse.

The placement picture of 23462b1 was replaced by the routed one at the end
of this record.

## The first routed image (71642b0)

The netlist of 71642b0 (RTL unchanged since 23462b1) routed to the end on
every placement we gave router1 without timing weights. We placed it three
times side by side with the static placer and routed each placement
straight after, one core each:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --threads 4 --seed N \
      [--no-tmdriv] --pre-pack flow/floorplan.py --pre-place flow/regions.py --no-route ...
    nextpnr-ecp5 ... --router router1 --no-tmdriv --no-pack --no-place --write routed.json ...

| Placement | HPWL | Arcs | Left at 30 min | 60 min | 80 min | Router1 time | Whole run |
|---|---|---|---|---|---|---|---|
| seed 1, no timing weights | 692,287 | 309,596 | 44,690 | 16,128 | 2,536 | 4,965 s | 90 min |
| seed 2, no timing weights | 695,065 | 309,499 | 44,122 | 14,366 | 4,630 | 5,308 s | 96 min |
| seed 1, timing weights | 718,167 | 309,190 | 44,287 | 23,503 | 9,523 | 6,185 s | 114 min |

The same seed 1 placement without timing weights had routed once before,
in 12,858 s of router1 with 71,463 arcs left at 30 minutes, on a slower
machine of the same kind. The earlier runs in the table above were
stopped at 76 to 178 minutes, most of them before the point where these
finished, so router1 on the static placements was slow rather than
stalled.

A routed netlist read back without packing keeps none of the clock
constraints that the packer derives through the PLLs, so the routing run
times every clock against the default 12 MHz. `flow/pnr.sh` now ends with
a timing stage: `flow/route_lpf.py` adds a `FREQUENCY NET` line for every
clock of the placement log to the LPF, and nextpnr analyses the routed
netlist against it (`timing.log`, `report.json`, about 90 s).

| Clock | Target MHz | seed 1 | seed 2 | seed 1, timing weights |
|---|---|---|---|---|
| `est_clk` | 92.17 | 56.05 | 55.09 | 51.90 |
| `cor_clk` | 122.88 | 130.51 | 120.70 | 131.58 |
| `eth_clk` | 125.00 | 103.16 | 100.50 | 126.81 |
| `ctl_clk` | 61.44 | 40.95 | 38.93 | 83.12 |
| `link_clk` | 150.01 | 195.77 | 195.81 | 196.35 |

The PLL gives the estimator clock as 92.17 MHz, which the packer uses in
place of the 92.16 of the plan. Utilization is the same in all three:
64,167 of 83,640 LUT sites, 52,606 flip-flops, 638 of 10,455 distributed
RAM slices, 168 DP16KD, 106 MULT18X18D, 2 EHXPLLL, 40 I/O, 14 IOLOGIC and 6
SIOLOGIC. Every bitstream packed (`ecppack --compress`).

The placement with timing weights meets every clock but the estimator
clock. Without them the control clock lost its worst path to 20 ns of
routing through the register file's counters (`ctl.regs.counters` to a
distributed RAM, 4.1 ns of logic) and the Ethernet clock to the streamer's
queue read, so `flow/pnr.sh` places with timing weights again. The
estimator clock's worst path is in group 7's own core in all three:

    Source g_group[7].rls.g_own.core.phase_pu ... (44,43)
    routing  4.89  Net ... (44,43) -> (115,41)   u_spec_forget.g_slice[20]
    routing  2.74  Net ... (115,41) -> (57,41)   u_spec_forget.g_slice[18]
    routing  2.95  Net ... (57,41) -> (113,36)   u_spec_forget.g_slice[2]
    ... carry chains u_spec_forget and u_spec_add, endpoint spec_ring

Of its 16,503 placed cells, 1,252 lay between columns 60 and 124, among the
shared pipeline's, and the path crossed the die three times. The next
run keeps `g_group[7].rls.` in a region of columns 1 to 56, rows 4 to 64,
which holds its multipliers and block RAM.

### Crossing check

`flow/cdc_check.py` on the routed netlists listed 62 buses of 1,016
crossing paths and 57 reset paths, and failed on two, the same in all
three runs:

- the lane-skew range, a control-clock flop, went through logic into the
  training logic's `window_start` and `frame_match` flops of the link
  clock (5.8 ns);
- the link release reached the first stage of its estimator-clock
  synchronizer through an inverter.

Both were fixed at ac7b50c. The skew range changes only while the link
domain is held in reset, more than 500 control cycles before its release,
and now passes a two-flop synchronizer in the heartbeat domain, which
runs through that reset. The release enters its synchronizer from its
flop, and the inversion follows the second stage.

## The routed image at ac7b50c

ac7b50c adds the two synchronizers, the group 7 region and placement with
timing weights. We ran `flow/pnr.sh` on seeds 1 to 4 side by side (static
placer, router1 without timing weights, timing stage as above). All four
routed and packed a bitstream, and the crossing check passed on all four.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `est_clk` | 92.17 | 64.27 | 60.34 | 62.05 | 66.23 |
| `cor_clk` | 122.88 | 129.55 | 115.62 | 116.01 | 119.06 |
| `eth_clk` | 125.00 | 121.71 | 100.79 | 118.19 | 122.03 |
| `ctl_clk` | 61.44 | 80.39 | 76.42 | 77.92 | 77.74 |
| `link_clk` | 150.01 | 210.84 | 188.82 | 192.94 | 185.36 |
| Router1 time | | 4,569 s | 5,151 s | 6,001 s | 6,374 s |
| Whole run | | 88 min | 99 min | 113 min | 118 min |

Utilization on seed 1: 63,838 of 83,640 LUT sites (76.3%), 52,608
flip-flops, 638 distributed RAM slices, 168 DP16KD, 106 MULT18X18D.

The region raised the estimator clock from 51.90 to 64.27 MHz on seed 1.
Its worst path now stays inside group 7's core, from the `pos` register
through the `g_pre` carry chains, with short nets (1.48 ns the longest at
its start), so what is left is the core's logic depth: the core reaches
about 100 MHz alone (`runs/rls-lean.md`), and the full device takes the
rest. No seed meets the estimator, Ethernet and correction clocks together;
seed 1 misses the Ethernet clock by 0.22 ns. The release bar of every
clock met on the committed seed and one other is not met.

The picture of this placement is no longer kept; `runs/placement.png` is of
seed 3 at 868d687 (`runs/place-868d687.md`).

That picture was drawn by `flow/impl_report.py` from the routed netlist of
seed 1 at ac7b50c: one square per tile, coloured by the unit with most
cells in it. Magenta is the shared pipeline, cyan group 7 with its core
on the left, red the link receiver at its pins, brown the extraction unit,
dark grey the control unit, black the output units, dark teal the four
shared correlators along the bottom and the other colours groups 0 to 6.

## The image at cde321c (placed, routing not finished)

With the job-sequence RTL, the retimed group 7 core and the pipeline changes
merged (cde321c, RTL as c219e9c apart from the link receiver's step rules),
`make pnr-seeds` placed all four seeds: 66,431 of 83,640 LUT sites (79%),
56,093 flip-flops, 170 DP16KD and 106 MULT18X18D. The placer's estimates
(not routed figures, and pessimistic on the estimator clock before) were:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| est | 92.17 | 45.54 | 44.29 | 51.18 | 50.66 |
| eth | 125 | 112.93 | 120.35 | 110.39 | 109.85 |
| cor | 122.88 | 92.22 | 100.87 | 99.62 | 85.38 |
| ctl | 61.44 | 67.59 | 75.31 | 74.12 | 70.24 |
| link | 150 | 154.58 | 143.58 | 154.58 | 172.80 |

On the same machine main's seed 1 at 07f236a placed at an estimated 61.82 MHz
for the estimator clock and routed at 65.66 MHz, so the estimates of this tree
are about 15 MHz lower. The routers ran side by side with other work and had
57,168 to 63,700 arcs left after 5,300 to 5,600 s when they were stopped at
the session's end, so this tree has no routed figure, no hold figure and no
crossing check. The rough path walk of seed 1 (`flow/place_paths.py`) puts
the estimator reset net's fanout, the group schedulers and the record path of
group 2's wrapper at the top.

## Not reported

None of these runs has a hold figure. nextpnr-ecp5 does check hold, but only
prints violations and applies clock delays between related clocks the wrong
way round. The project's hold check and its first figures are in
`runs/impl-paths.md`.
