# Placing the image after the reset and estimator fixes

## The image at d5cf7c6 does not place

`flow/synth.sh` at d5cf7c6 gives 51,723 LUT4, 7,058 CCU2C, 638 DPR16X4 and
61,031 flip-flops. `nextpnr-ecp5 --pack-only` with the floorplan packs them
into 73,470 of 83,640 TRELLIS_COMB (87.8%) and 61,031 TRELLIS_FF (73%), in
1,949 control sets. We placed the same netlist five ways, with
`--threads 4` and the floorplan of `flow/floorplan.py` in every run:

| Placer | Regions | Seed | Outcome |
|---|---|---|---|
| heap | yes | 1 and 2 | "Unable to find legal placement for all cells, design is probably at utilisation limit" after 3 minutes |
| heap | no | 1 | first analytical iteration 1,509 s, legalised wire 1,735,810 against 298,835 solved; stopped after 84 minutes |
| static | yes | 1 | strict legaliser of 89,419 cells (overlap COMB 10.0%, FF 3.7%) unfinished after 84 minutes; stopped |
| static | no | 1 | strict legaliser unfinished after 25 minutes; stopped |

At 79% (release 1.0) the static placer legalises in a few minutes, so the
cause is the 6,910 LUT sites that the reset and estimator fixes added.
`make synth-units` at fcd27bb and d5cf7c6 puts most of them in the eight
RLS wrappers, 3,536 LUT4 and 738 CCU2C more (5,012 LUT sites in the count
with the hierarchy kept), from the lag-move settle rules and the restart
after a change of load.

## Area cuts

Three units were cut with every output the same in every cycle
(`runs/shift-area.md`, `runs/rls-area-cut.md`, `runs/extract-area.md`):

- `jc_rls_shift` shifts one way from a word placed 40 bits up and keeps its
  clamp in the carry cells' LUTs, 489 to 319 LUT sites for each of its 18
  instances. `make shift-equiv` proves it equal to d5cf7c6's.
- `jc_rls` forms the move and restart exponents, the load counts and the hold
  once for the chain in work, and keeps the load state, the skip counts and
  the settle-round diagonals in LUT RAM, 1,948 to 1,599 LUT sites for a
  shared-core instance. `make est-lockstep` runs d5cf7c6's wrapper beside it
  under the plans of `est-jobseq` and `est-lag-limit` with no difference.
- `jc_extract` drops the pick of its one requester and two subtractors. The
  queue keeps its read-during-write bypass.

`make synth-units` (hierarchy kept, LUT4 / CCU2C / FF / DPR16X4):

| Unit | d5cf7c6 | cbf8382 |
|---|---|---|
| Eight `jc_rls`, group 7's core included | 22,193 / 2,568 / 20,705 / 320 | 19,629 / 1,977 / 17,571 / 456 |
| `jc_rls_pipe` | 12,929 / 2,357 / 18,288 / 0 | 10,480 / 2,356 / 18,258 / 0 |
| `jc_extract_queue` | 2,119 / 9 / 879 / 0 | 2,095 / 9 / 879 / 0 |
| `jc_extract` | 2,177 / 387 / 1,236 / 0 | 2,128 / 222 / 1,260 / 0 |
| Whole design | 59,257 / 7,105 / 63,031 / 638 | 54,471 / 6,358 / 59,891 / 774 |

The flat image (`flow/synth.sh`, key `e85e0b664de6dc83`) and its packing:

| Figure | 715ac5e (release 1.0) | d5cf7c6 | cbf8382 |
|---|---|---|---|
| LUT4 | 47,341 | 51,723 | 46,154 |
| CCU2C | 6,260 | 7,058 | 6,300 |
| DPR16X4 | | 638 | 774 |
| Flip-flops | 56,937 | 61,031 | 57,891 |
| TRELLIS_COMB | 66,560 (79.6%) | 73,470 (87.8%) | 66,389 (79.4%) |

## Placement of cbf8382

`make pnr-seeds` in the main checkout's build folder, all four seeds side
by side. The static placer legalised 81,435 cells on every seed, and each
placement took 10 to 14 minutes:

| Seed | HPWL after legalising | Annealing (s) | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|---|---|
| 1 | 821,320 | 479 | 57.50 | 120.45 | 150.22 | 62.46 | 183.49 |
| 2 | 811,945 | 423 | 59.76 | 108.32 | 148.10 | 67.42 | 162.63 |
| 3 | 814,582 | 318 | 51.61 | 124.16 | 143.53 | 60.15 | 158.28 |
| 4 | 816,605 | 575 | 54.95 | 100.87 | 150.22 | 65.27 | 173.61 |

The clock figures are the placer's estimates in MHz (constraints 92.17,
125.00, 122.88, 61.44 and 150.01). `eth_clk` misses on every seed and
`ctl_clk` on seed 3 as placed; at 715ac5e the estimates of seeds 2 to 4
met `eth_clk` and its routed figures met it on all four.

## Other release targets

In clean clones with an empty HOME, at nice 10 beside the placements and
routers. At d5cf7c6 (three jobs): `model`, `model-grant` and `ctl-model`
(after installing the `rumur` package, which the machine lacked at the
first attempt), `sched-model`, `sched-candidates`, `group-ooc` (136.67 MHz),
`link-ooc` (225.02 to 257.67 MHz on seeds 1 to 4), `ooc-out` (cor 175.53, udp 166.61 MHz),
`ctl-ooc`, `est-extract-ooc`, `group-sim-long`, `link-io-trial`,
`extracttest-long` and `synth-units` passed. `est-pipe-ooc` missed 123 MHz
on seeds 1 and 2 (115.73 and 122.44 MHz; 135.35 on seed 3), on the P·v
sums' 3.62 ns route to a multiplier 75 columns away. `est-ooc` missed as
listed (111.77 MHz).

At cbf8382, for the targets that cover the three cut units:

| Target | Result |
|---|---|
| `est-lockstep` | no difference from d5cf7c6's `jc_rls`; the planted reference caught in cycle 837,373 |
| `shift-equiv` | passed (22 s) |
| `tb-full`, `tb-full-excite` | 1,536 fresh, worst latency 422.4 and 429.1 us |
| `tb-lag-move-long` | 1,568 records released, 0 beyond the targets |
| `tb-coverage` | line coverage of `rtl/` 96.2% |
| `tb-netlist`, `tb-netlist-smoke`, `tb-netlist-cases` | passed, planted checks caught, 28 of 28 cases |
| `est-pipe-long`, `est-pipe-live`, `est-pipe-netlist`, `extracttest-long` | passed |
| `est-pipe-ooc` | 133.64 MHz, seed 1 |
| `est-extract-ooc` | 127.63 MHz, seed 1 |
| `est-ooc` | 108.68 MHz, the listed miss |

```
ERROR: Max frequency for clock 'est_clk': 108.68 MHz (FAIL at 123.00 MHz)
Info: Max frequency for clock 'clk': 133.64 MHz (PASS at 123.00 MHz)
tb: 5364 correction frames, 1536 fresh, worst latency 429.1 us, peak backlog 117.9 us
PASS line coverage of rtl/ 96.2%, target 90%
```

`.ci/run` at cbf8382: 195 passed, 0 failed, the listed known failure
`model-load-changes`, 24 minutes.

## Routing trial

router1 on the four placements, side by side, with `PNR_ROUTE_HOURS=2.8`
so that the runs would end within the session (the flow's limit is 5 h).
Each seed has 317,662 to 317,807 arcs, against 311,806 at fcd27bb. Arcs
left in the queue, with fcd27bb's clean run (`runs/route-fcd27bb.md`) at
the same times:

| Seed | 600 s | 1,800 s | 3,600 s | 5,400 s | 7,200 s | 9,000 s | Last, about 10,050 s | fcd27bb at 1,800 / 3,600 / 7,200 / 10,080 s |
|---|---|---|---|---|---|---|---|---|
| 1 | 196,547 | 130,861 | 93,503 | 75,228 | 63,974 | 54,395 | 48,173 | 141,127 / 110,178 / 76,112 / 58,520 |
| 2 | 186,442 | 127,665 | 89,214 | 68,874 | 56,648 | 46,704 | 42,201 | 132,271 / 100,982 / 69,778 / 51,251 |
| 3 | 189,312 | 129,805 | 91,839 | 79,209 | 65,286 | 54,946 | 54,418 | 140,659 / 103,824 / 71,187 / 53,070 |
| 4 | 191,057 | 128,887 | 90,800 | 71,871 | 55,342 | 47,299 | 41,271 | 143,160 / 115,065 / 79,636 / 64,268 |

Every router reached the limit (`timeout` exit 124). From the first half
hour the queue is 3 to 36% shorter than fcd27bb's at the same time, except
seed 3 at the end, 3% longer.
fcd27bb's routers shared a machine at load 15 to 22 for their first two
hours, whereas these ran at a load of about 7, so part of the difference
is load. From 7,200 s to the end the queue fell by 4 to 6 arcs a second. At
fcd27bb a 5 h run went from 51,000 to 64,000 arcs at 10,080 s down to
24,000 to 36,000, so these placements are not expected to route within
5 h either. No routed timing, hold, routed crossing check or bitstream
exists for cbf8382.

Not run: the 5 h route, the timing stage, `flow/hold.sh` and the crossing
check with the reset rule on routed delays.
