# Clean place and route of fcd27bb, and the image after the reset and estimator fixes

## Routing the release netlist again

A clean `make release` at fcd27bb (the RTL of release 1.0, 715ac5e) on
another machine of this kind stopped all four routers at the flow's 5 h
limit with 23,815, 22,886, 20,715 and 30,737 arcs left, where the release
record had 14,736 to 17,025 s of router1 (`runs/release-715ac5e.md`). We
placed and routed a clean clone of fcd27bb again (`make pnr-seeds` with
`PNR_ROUTE_HOURS=5`, seeds 1 and 2 in one make and seeds 3 and 4 in a second
started 3 minutes later).

Synthesis gave the release netlist again (key `5b54ae183573c356`, 47,341
LUT4, 6,260 CCU2C, 56,937 flip-flops, 66,560 of 83,640 LUT sites). The four
placements took 14.5 to 17.7 minutes, and their estimates equal the release
record's to the last digit (seed 1: est_clk 59.19, eth_clk 108.32, cor_clk
131.91, ctl_clk 73.29, link_clk 153.75 MHz). The placements are therefore
those of the release run, router1 repeats its work exactly, and only the
time it takes can differ.

The routers shared the machine with up to eight other jobs (unit and
top-level simulations, Verilator builds, the model's acceptance runs and
three CI runs at nice 10), at a load of 15 to 22 on 15 cores for the first
two hours. At about 7,200 s we set the routers to nice -5, and the load fell
to 10 to 15. Arcs left in router1's queue, of 311,806 at the start:

| Seed | 1,800 s | 3,600 s | 7,200 s | 10,800 s | 14,400 s | End |
|---|---|---|---|---|---|---|
| 1 | 141,127 | 110,178 | 76,112 | 55,225 | 40,428 | 27,755 at 17,956 s |
| 2 | 132,271 | 100,982 | 69,778 | 49,373 | 37,838 | 25,893 at 17,974 s |
| 3 | 140,659 | 103,824 | 71,187 | 50,318 | 38,667 | 24,020 at 17,964 s |
| 4 | 143,160 | 115,065 | 79,636 | 62,050 | 49,552 | 36,483 at 17,979 s |

Every router reached the limit (`timeout` exit 124) with 24,020 to 36,483
arcs left, as on the other machine, so `pnr-seeds` gave no routed figure,
no hold or crossing check and no bitstream.

The queue fell by about 56 arcs a second in the first hour, 9 to 10 in the
second and 3 to 4 in the fifth, after the routers had been given priority,
so the last arcs are the slow ones. The release run's routers finished
in 4.1 to 4.7 h on a machine that routed faster. On this kind of machine
the same placements need more than the flow's limit; we did not route them
on an idle machine. A release run therefore needs less routing work: the
image fills 79% of the LUT sites against the static placer's 70% target
(README, place and route).

## The image after the fixes

The RTL on main at 82548b4 adds the dual-clock FIFO flush, the reset pairs,
the SPI target's reset rule, the lag-move settle rules and the restart after
a change of load. `make pnr SEED=1` on a clean clone (route limit cut to
72 s, to see the placement only) synthesized 51,723 LUT4, 7,058 CCU2C and
61,031 flip-flops, which pack into 73,470 of 83,640 LUT sites (87%, against
79% at 715ac5e), with 170 DP16KD and 106 MULT18X18D. The global placement
ended with 10.0% LUT overlap at a half-perimeter wire of 671,798, and the
strict legaliser then had not finished after 96 minutes, when we stopped it.
At 79% it takes a few minutes. No placement of the changed image exists.

## Other runs at 82548b4

- `.ci/run` in a clean clone with an empty HOME: 195 passed, 0 failed and the
  one listed known failure (`model-load-changes`), in 33 minutes beside the
  four routers, the placement above and the acceptance runs.
- `make acceptance` in a clean clone, with the restart after a change of load
  on by default: the step, partial-load, lag, idle and move runs met every
  target, and the hour run met its targets with every state bounded
  (99.5% to 99.6% of updated windows within the targets, largest P diagonal
  2.92, 16, 14, 13 and 12 lag moves on the four chains and none undone within
  48 windows). `acceptance-loads` gave 0 records beyond the targets in 100
  runs of each of the five single changes and of the two steady loads, and
  4,926 and 3,294 in 46 and 40 of 100 runs of the two slot-by-slot
  sequences, so `make acceptance` fails on them as listed.

Not run: the routed crossing check with the new reset rule, hold and every
routed clock of the changed image, `tb-full`, `tb-coverage`, the netlist
cases and `make release`.
