# Place and route with the estimator reset on a global line and the pipeline's sums at their multipliers

## What changed

`runs/place-57b1da0.md` found where router1 spent its search on seed 2 of
57b1da0: 55% on the shared pipeline's nets, whose P times v products ran
40 to 60 columns from their multipliers to their adders, and 10% on the
estimator reset, one LUT driving 8,473 flip-flop reset inputs on fabric
wires. Two changes address those causes:

- **Estimator reset on a global line** (abe68b9). `jc_clocks` sends the
  inverted output of the estimator's reset synchronizer through a DCCA and
  inverts it again; synthesis folds the second inversion into the 8,473
  reset inputs and the 32 LUTs that read the reset as data, so the DCCA
  drives them all (`flow/synth.sh` output at abe68b9: one DCCA, 42,711 LUT4
  against 42,681, 6,215 CCU2C against 6,220). nextpnr routes the net on a
  global before the router runs. The simulation model `sim/ecp5/DCCA.sv`
  has its unit test, and a copy that ignores CE fails it
  (`ecp5-models-bad`).
- **Sum registers beside their multipliers** (868d687). Each of the six
  five-term sums of P times the regressor has a placement region from one
  column left of its first multiplier to two columns right of its last,
  Y3 to Y22, holding its 320 registers: the 160 kept product bits
  (`pv_c2`), the two pair sums, the fifth term and the four-term sum. The
  adders stay free.

## Placement

The netlist of abe68b9 (the same at 868d687; synthesized in two clean
trees, byte-identical). Each placement ran with the flow's options
(`--placer static`, four threads). The placements that finished left the
static placer's strict legaliser within about three minutes of entering it;
we stopped the others after 8 to 27 minutes in it, most of them after about
ten.

| Regions of the pipeline's sums | Estimator reset | Seeds placed | Seeds stopped in the strict legaliser |
|---|---|---|---|
| registers and the three first adders | global | none | 1, 2, 3, 4, and 1 again |
| adders only | global | none | 1, 3 |
| none | global | none | 1, 3, and 1 again with `--debug-placer` (which printed nothing from the legaliser) |
| registers only (868d687) | global | 2, 3, 5 | 1, 4, 6 |
| registers only | fabric (2a361e6, not on main) | 1, 3 | 2, 4 |

At 57b1da0, with no sum regions and the reset on fabric wires, seeds 2 to 4
had placed and seed 1 had not. We found no cause for the legaliser's stops:
nextpnr prints nothing from the strict legaliser, and the binary has no
symbols. A stop does not depend on the regions alone, since it happened
with none. The flow now stops a placement after `PNR_PLACE_MINUTES`
(45) and fails the seed with exit 124 (3983f38), where before
`make pnr-seeds` waited without end.

With the registers in their regions the placer moved the adders after them:
on seed 3 each part's four adders sit within 10 columns of its multipliers
(part 0 at X51 to X68, part 5 at X109 to X115), where at 57b1da0 all six
sum trees sat at X100 to X121.

Placer figures after annealing (wire length, then the placer's estimates in
MHz; constraints 92.17, 125.00, 122.88, 61.44 and 150.01):

| Run | HPWL after legalising | Wire length | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|---|---|
| 868d687 seed 2 | 825,049 | 760,216 | 55.73 | 94.93 | 135.12 | 52.28 | 204.42 |
| 868d687 seed 3 | 817,055 | 750,439 | 65.72 | 119.56 | 137.42 | 51.11 | 181.42 |
| 868d687 seed 5 (outside the flow's four) | 810,225 | 747,331 | 63.88 | 89.65 | 135.12 | 57.91 | 199.16 |
| 2a361e6 seed 1 | 823,309 | 755,023 | 51.60 | 75.76 | 140.37 | 72.33 | 169.95 |
| 2a361e6 seed 3 | 816,857 | 742,644 | 55.66 | 118.27 | 154.54 | 72.61 | 166.14 |

Seed 3 of the trial outside the flow and seed 3 of the flow at 868d687 gave
the same placement to the last digit.

## Routing

router1 with the flow's settings. Arcs left in the queue:

| Run | 600 s | 1,800 s | 3,600 s | 5,400 s |
|---|---|---|---|---|
| 868d687 seed 2 | 185,664 | 185,671 | 91,684 | 72,594 |
| 868d687 seed 3 | 120,278 | 60,329 | 33,189 | 10,048 |
| 2a361e6 seed 1 (stopped) | 263,514 | | | |
| 2a361e6 seed 3 (stopped) | 157,382 | | | |
| 57b1da0 seeds 2 to 4 | 201,042 to 237,825 | 141,694 to 236,827 | 105,592 to 236,451 | 71,265 to 236,335 |
| cbf8382 seeds 1 to 4 | 186,442 to 196,547 | 127,665 to 130,861 | 89,214 to 93,503 | 68,874 to 79,209 |

The two routers of 2a361e6 were stopped after about 650 s to give their
cores to the others. At 600 s its seed 3 had 157,382 arcs left, against
120,278 for seed 3 of 868d687, whose netlist differs from it in the reset
net alone.

Seed 3 finished in 6,534 s, against 14,736 to 17,025 s for release 1.0's
four seeds (`runs/release-715ac5e.md`). Seed 2 went from 185,862 to
72,746 arcs between 322 s and 5,956 s with long stalls: one batch of 1,000
arcs took 1,156 s. Its last report was 56,778 arcs left at 12,302 s,
and we stopped it soon after, before the end of the session. A 25-minute
`--debug-router` run on its placement (the same summing filter as in
`runs/place-57b1da0.md`) routed 349,999 arcs and visited 326.0 million
nodes: 22% on the pipeline's nets, 8% on group 7's wrapper and core, 6% on
group 0's wrapper, no reset net among them, and the costliest single net a
carry net of group 2's window buffer with 1,032 arcs and 8.0 million visits.

## Seed 3 of 868d687

`flow/pnr.sh` in a worktree of 868d687 with a new build folder, then
`flow/impl_report.py` on its output. Synthesis key `5987c561d062d56b`:
42,711 LUT4, 6,215 CCU2C, 486 DPR16X4, 58,592 flip-flops, 171 DP16KD,
106 MULT18X18D, 60,940 TRELLIS_COMB (72.9%).

| | est_clk | eth_clk | cor_clk | ctl_clk | link_clk | Hold | Crossing check |
|---|---|---|---|---|---|---|---|
| 868d687 seed 3 | 64.37* | 156.18 | 161.52 | 64.64 | 185.32 | passed, worst 0.408 ns, 128,881 inputs | failed, two causes below |
| 715ac5e seeds 1 to 4 | 53.65* to 62.01* | 137.97 to 153.02 | 114.06* to 163.64 | 64.65 to 72.14 | 172.38 to 192.42 | passed, 0.408 ns | passed |

Targets 92.17, 125.00, 122.88, 61.44 and 150.01 MHz; a star marks a miss.
`ecppack` packed the routed seed (`jc_top.bit`).

```
Info: Router1 time 6533.65s
Info: Max frequency for clock '$glbnet$link.link_clk': 185.32 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock       '$glbnet$ctl_clk': 64.64 MHz (PASS at 61.44 MHz)
Info: Max frequency for clock       '$glbnet$cor_clk': 161.52 MHz (PASS at 122.88 MHz)
ERROR: Max frequency for clock       '$glbnet$est_clk': 64.37 MHz (FAIL at 92.17 MHz)
Info: Max frequency for clock       '$glbnet$eth_clk': 156.18 MHz (PASS at 125.00 MHz)
```

`est_clk` misses with 1,243 failing endpoints. The worst unit pairs are the
wrappers and the group schedulers; neither the shared pipeline nor the
reset's recovery paths is among the 35 failing unit pairs:

```
   worst ns  count levels  carry  from -> to
     -4.687     76     12      1  g_group[5].rls -> g_group[5].rls
     -4.072    109     10      0  g_group[4].group.u_sched -> g_group[4].group.u_sched
     -3.733     36      5     14  g_group[4].rls -> g_group[4].rls.correction_ram
     -3.344    108     12      0  g_group[1].group.u_sched -> g_group[1].group.u_sched
     -3.149     57     12      0  g_group[0].group.u_sched -> g_group[0].group.u_sched
```

The crossing check found all 1,072 endpoints that nextpnr timed between
clocks and failed on two causes:

```
FAIL: clocks.est_rst_buf_CLKI_LUT4_Z_D_TRELLIS_FF_Q -> ctl.sync_levels.meta_TRELLIS_FF_Q: passes through logic ('TRELLIS_COMB', 'DCCA', 'TRELLIS_COMB')
FAIL: clocks.ctl_sync.chain_TRELLIS_FF_DI -> ctl.cor_pair.b_first_TRELLIS_FF_Q: reset 8.195 ns over bound 8.138 ns into a first stage
FAIL: ctl.regs.ready_pipe_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q -> ctl.cor_pair.b_first_TRELLIS_FF_Q: reset 8.195 ns over bound 8.138 ns into a first stage
```

- The control unit samples the estimator reset as a status level in
  `ctl_clk`. With the global line that level reached its synchronizer
  through the two inverters and the DCCA, which the check does not allow
  before a first stage. 881dd2d gives the control unit the reset at the
  synchronizer's flop on fabric wires (`est_rst_level_n`, clocks chapter).
- The control reset reaches the correction side of the control unit's
  correction reset pair 57 ps beyond its bound of one `cor_clk` period: its
  first stage sits in the correction region at the pins and the source at
  the control synchronizer. Not mended.

The picture of this placement is no longer kept; `runs/placement.png` is of
seed 3 at 261e181 (`runs/place-a0822a7.md`).

## The crossing fix at 881dd2d does not place

881dd2d changes only where the control unit takes the estimator reset
(synthesis key `6340fde77750a9c3`, 42,724 LUT4, 6,237 CCU2C, 58,592
flip-flops). In a clean clone, `make pnr-seeds` and `flow/pnr.sh` for seeds 5
to 8 beside it: all eight placements were still in the strict legaliser when
the flow's new limit stopped them after 45 minutes.

```
pnr: seed 1 placement stopped after 45 minutes
run build/impl/seed1: nextpnr exit 124
FAIL: committed seed 1 failed
FAIL: no seed other than the committed one passed
```

On the same netlist, with fewer constraints, placements that had not left
the strict legaliser when we stopped them (a placement that finishes takes
12 to 15 minutes in all on this machine):

| Seed | Constraints | Stopped after |
|---|---|---|
| 3 | all regions but group 7's core | 25 minutes |
| 3 | all regions but the four at the pins (link, correction, UDP, correction leaves) | 25 minutes |
| 3 | floorplan only, no regions | 25 minutes |
| 1, 3 | neither floorplan nor regions | 18 minutes |

So on this netlist the stop comes neither from the regions nor from the
fixed multiplier and block RAM sites.
In a copy of the 881dd2d netlist edited by a throwaway script, the 27 LUT
inputs that read the estimator reset's global line as data (in the UDP
streamer, the link receiver, the collector, the correction transmitter
and the wrappers) were moved to the buffer's input, the same level one
inverter earlier. Seed 1 then placed (HPWL 814,290 after legalising), the
first placement of the committed seed with the reset on a global line;
seed 3 was still in the strict legaliser after 17 minutes. One placement
is too few to name a cause; the edit is not in the flow.

## Not run at 868d687

`make acceptance`, the Murphi models, `sched-model`, `sched-candidates`,
`link-ooc`, `link-io-trial` and the unit out-of-context runs: their RTL and
models are those of 57b1da0, where they ran (`runs/place-57b1da0.md`).
The top-level targets that read `jc_clocks` ran at 3983f38, whose RTL is
that of 868d687, in a clean clone at nice 10 beside the routers:

| Target | Result |
|---|---|
| `tb-full`, `tb-full-excite` | 1,536 fresh corrections, worst latency 422.4 and 429.1 us |
| `tb-lag-move-long` | 1,568 records released, 0 beyond the targets |
| `tb-coverage` | line coverage of `rtl/` 95.8% |
| `tb-netlist`, `tb-netlist-smoke`, `tb-netlist-cases` | passed, planted runs caught, 28 of 28 cases on the mapped netlist |
| `synth-units` | 49,608 LUT4, 6,248 CCU2C, 60,907 flip-flops hierarchically; `jc_clocks` 29 LUT4 and 46 flip-flops |

`.ci/run` at 3983f38 in a clean clone with an empty HOME: 196 passed,
1 failed (`lint-top-standins`, mended in 43d7a68) and the listed known
failure, in 24 minutes beside the routers. At 3b51913: 197 passed, 0 failed
and the known failure, in 29 minutes beside eight placements and a router.
