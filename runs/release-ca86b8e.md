# Release run at ca86b8e, and 0733b10 beside it

We ran the release targets from a clean clone of ca86b8e in an empty build
folder: the four seeds' place and route (`make pnr-seeds`, with
`PNR_ROUTE_HOURS=5.3`) first, seeds 5 to 8 on the same netlist with
`flow/pnr.sh` after the first four placements, and every other target of
`RELEASE` in a make of its own (`make -k -j3`), as `scripts/release.sh`
does. ca86b8e carries the two fixes of the last run (807b6f4, the UDP
sender's registered queue heads, and 83ed78a, the bus crossing's hold
register) on the RTL of 7ae2bd7.

The placement walk of ca86b8e then named a new worst Ethernet path, so
0733b10 (the sender's header shift register) was placed and routed on seeds
1 to 4 beside the first eight routers, from a clean clone, with its own run
of every other release target. Twelve routers, two release makes and two
CI runs shared the 15 cores, and router1 took longer than at 7ae2bd7.

## Netlists and placements

| Commit | Synthesis key | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | LUT sites |
|---|---|---|---|---|---|---|---|
| ca86b8e | `ed694beb44a7e5c2` | 47,159 | 6,268 | 56,355 | 170 | 106 | 66,394 (79%) |
| 0733b10 | `0948ef8ddd5aca89` | 47,232 | 6,285 | 56,801 | 170 | 106 | 66,503 (79%) |

Both have 638 TRELLIS_DPR16X4 and no PFUMX or L6MUX21. Synthesis took
3.6 minutes and each placement 10 to 14 minutes.

Placer estimates in MHz, against 92.17 (est), 125.00 (eth), 122.88 (cor),
61.44 (ctl) and 150.01 (link); not routed figures:

| Commit | Seed | Wire after annealing | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|---|---|
| ca86b8e | 1 | 727,002 | 59.98 | 121.85 | 107.60 | 70.72 | 155.55 |
| ca86b8e | 2 | 723,660 | 59.98 | 133.53 | 110.95 | 72.17 | 172.15 |
| ca86b8e | 3 | 714,692 | 58.67 | 124.36 | 109.05 | 73.48 | 168.55 |
| ca86b8e | 4 | 727,123 | 65.41 | 116.12 | 99.62 | 77.51 | 172.15 |
| ca86b8e | 5 | 732,210 | 61.82 | 137.87 | 83.18 | 77.18 | 164.93 |
| ca86b8e | 6 | 725,860 | 65.59 | 124.36 | 117.81 | 76.81 | 158.45 |
| ca86b8e | 7 | 735,810 | 62.39 | 119.66 | 94.93 | 77.73 | 157.06 |
| ca86b8e | 8 | 741,054 | 61.66 | 102.80 | 98.41 | 74.50 | 183.49 |
| 0733b10 | 1 | 733,861 | 60.23 | 141.62 | 100.13 | 73.32 | 153.92 |
| 0733b10 | 2 | 739,921 | 58.48 | 149.48 | 106.76 | 75.02 | 161.45 |
| 0733b10 | 3 | 726,666 | 61.14 | 142.88 | 104.12 | 81.47 | 160.03 |
| 0733b10 | 4 | 731,051 | 65.41 | 150.88 | 105.36 | 72.04 | 164.93 |

On the placements of ca86b8e, the walk (`flow/place_paths.py`, with the
cells' source lines read from the placed netlist) put every `eth_clk`
endpoint above 7.5 ns into `header_next`, the register behind the sender's
58-way header byte select (8.12 to 8.48 ns on its model against 8 ns),
launched from header field registers that sit by the queue heads at X80 to
X92. 0733b10 loads the header whole into a shift register in the last
preamble cycle; its worst walked `eth_clk` path is 6.53 ns (seed 2), the
shift register's enable. On ca86b8e seeds 1 and 4, the two walked for
`cor_clk`, its worst walked path is the correction framer's repeat-gap
comparison from the configuration register (8.98 and 8.96 ns on the
model); neither commit changes that logic, and 0733b10 was not walked for
`cor_clk`.

## The other release targets

At ca86b8e every target but `est-ooc`, the known miss, passed. At 0733b10
every target but `est-ooc` and `ooc-out` passed; `ooc-out` fails on the
streamer's seed 1 (below).

| Target | ca86b8e | 0733b10 |
|---|---|---|
| `acceptance` | all targets met | all targets met |
| `model`, `model-grant` | group_msg 63,980 states, group_cycle 186,368, group_cycle_grant 233,664, no error; planted copies caught | same |
| `ctl-model` | 142,884 and 1,344 states, planted copies fail | same |
| `tb-full` | 1,536 of 1,536 records, worst latency 422.4 us | same |
| `tb-full-excite` | 1,536 fresh, worst latency 429.1 us | same |
| `tb-coverage` | line coverage of `rtl/` 96.4% | 96.4% |
| `tb-netlist`, `tb-netlist-smoke` | passed, planted runs caught (all 32 checks of `tb_smoke`) | same |
| `tb-netlist-cases` | 27 of 27 | 27 of 27 |
| `ooc-out` | passed | cor 168.80 MHz (target 163.03); **udp 164.50 MHz against 166** |
| `est-ooc` | 116.14 MHz against 123, the known miss | same |
| `ctl-ooc`, `link-ooc`, `group-ooc`, `est-extract-ooc`, `est-pipe-ooc` | passed | passed: ctl 104.76, link 235.24 / 246.97 / 224.11 / 231.80, group 137.85, extraction 127.55, pipeline 125.16 MHz |
| the rest of `RELEASE` | passed | passed |

    ERROR: Max frequency for clock 'eth_clk': 164.50 MHz (FAIL at 166.00 MHz)      (ooc-out-udp, 0733b10)
    Info:   clk-to-q  4.26  4.26 Source est_ram.mem.0.0.DOB11
    Info:    routing  1.82  6.08 Net est_ram.ram_q[29] (37,22) -> (36,5)

The streamer alone misses its 166 MHz target on seed 1 on the block RAM's
unregistered output into the fabric register behind it, placed 17 rows
away; seeds 2 to 4 reach 174.00, 167.87 and 173.70 MHz on the same path
(`runs/out-ooc.md`). In the image that path has the whole 8 ns.

## Routing

router1 ran on the twelve placements side by side, without timing weights.
Eight of the twelve finished routing before the session had to stop;
the other four were stopped unfinished (overused wires left in brackets).

| Commit | Seed | router1 s | est_clk | eth_clk | cor_clk | ctl_clk | link_clk | Hold, worst ns | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| ca86b8e | 1 | stopped at 18,083 (2,008) | | | | | | | |
| ca86b8e | 2 | 13,223 | 68.10* | 124.35* | 121.45* | 72.90 | 157.83 | 0.408 | passed |
| ca86b8e | 3 | 16,813 | 63.89* | 108.70* | 131.86 | 76.48 | 158.88 | 0.408 | passed |
| ca86b8e | 4 | stopped at 18,125 (1,750) | | | | | | | |
| ca86b8e | 5 | 16,594 | 68.95* | 120.02* | 115.65* | 75.53 | 152.25 | 0.408 | passed |
| ca86b8e | 6 | 13,145 | 73.01* | 111.63* | 128.83 | 78.96 | 123.58* | 0.327 | passed |
| ca86b8e | 7 | 15,249 | 66.69* | 93.91* | 122.79* | 78.64 | 159.87 | 0.408 | passed |
| ca86b8e | 8 | stopped at 17,303 (3,685) | | | | | | | |
| 0733b10 | 1 | 14,514 | 64.07* | 135.34 | 110.62* | 72.32 | 162.79 | 0.327 | passed |
| 0733b10 | 2 | stopped at 16,578 (12,754) | | | | | | | |
| 0733b10 | 3 | 13,952 | 60.03* | 137.23 | 115.05* | 72.90 | 157.46 | 0.408 | passed |
| 0733b10 | 4 | 15,527 | 71.39* | 144.30 | 111.94* | 75.13 | 148.32* | 0.408 | passed |

router1 took 13,145 to 16,813 s on the seeds that finished, against
12,059 to 14,640 s at 7ae2bd7 with eight routers and one release make on
the machine.

Routed MHz against 92.17 (est), 125.00 (eth), 122.88 (cor), 61.44 (ctl)
and 150.01 (link); a star marks a miss. The hold check passed on every
routed seed and the crossing check found all 1,069 endpoints that nextpnr
times between clocks on each and passed. Each routed seed's bitstream
packed.

## Ethernet clock

At ca86b8e every routed seed missed `eth_clk` on the header byte select
into `header_next`, the path the placement walk named: on seed 2 through
the UDP length subtraction (sender line 119) into the select, 8 levels
with 6 carry steps, missing by 0.042 ns; on seeds 6 and 7 from the
sender's stage enable through the select (1.65 ns of logic and 7.30 ns of
routing on seed 6, 1.84 and 8.81 ns on seed 7). The path report names these endpoints
`udp_tx.flush_sync`, a name that synthesis gave the sender's cells from a
neighbouring net; their source lines (sender lines 119 and 140 in the
routed netlist's attributes; the worst endpoint of seeds 3 and 5 is line 140 too) place them in the header select, not in the
flush synchronizer. The queue-head paths of
7ae2bd7 are gone, and so are the crossing failures they caused: the
crossing check passed on every routed seed of both commits.

At 0733b10, with the header shift register, `eth_clk` met on every routed
seed: 135.34, 137.23 and 144.30 MHz on seeds 1, 3 and 4.

## Correction clock

Four different paths miss `cor_clk`:

- The correction framer's repeat-gap comparison, from the configuration
  register through the clamp, the subtraction, the increment and the
  comparison (22 to 25 carry steps): ca86b8e seed 2 by 0.096 ns, seed 5
  by 0.084 ns and seed 7 by 0.006 ns (launched from the control unit's
  configuration register, `jc_ctl.sv` line 190, by the cells' source
  lines; the path report names these `cor_tx.queue.rd_rs`, a name that
  synthesis took from a neighbouring net). ab1e857 keeps the threshold in a register; not routed
  (`runs/out-ooc.md`).
- The correction queue's distributed RAM read into the framer's `known`
  decode, 5 levels with 7.40 ns of routing between X98 and X123: 0733b10
  seed 3 by 0.554 ns and seed 4 by 0.795 ns. Not addressed: the framer's comment records that with
  `fresh` as the read data's only load synthesis moves the queue into block
  RAM, so registering the read needs the queue held in distributed RAM by
  other means.
- ca86b8e seed 5 also misses by 0.509 ns on one endpoint from the
  correction reset (`cor_pair_cor`) into the correction-state crossing.
- The control unit's correction-state crossing: on 0733b10 seed 1 its busy
  output (`req | ack_s`), one LUT that makes both the hold register's
  enable and the busy flag that the TDD unit reads, was placed at X61,
  between the crossing's source at X103 and its 122-bit hold register
  spread over X28 to X85. The TDD unit's paths through it go there and back
  (4.37 and 2.84 ns of routing) and miss by up to 0.902 ns on 43 endpoints.
  83ed78a made the enable from `src_busy` alone, which removed the 7ae2bd7
  path but leaves this one. A placement trial of seed 1 at ab1e857 that
  held the crossing's source side (hold register, `req`, the acknowledge
  synchronizer and the busy LUT) in the correction region raised the
  placer's `cor_clk` estimate to 115.30 MHz (100.13 at 0733b10) but
  dropped its `ctl_clk` estimate to 57.20 MHz against 61.44, so it was not
  kept.

## Link clock

ca86b8e seed 6 missed `link_clk` (123.58 MHz against 150.01) on one
endpoint in the link FIFO's write side, from its full flag through the
push and the next full flag, 7 levels with 6.44 ns of routing between X16
and X32; the placer's estimate for the seed had been 158.45 MHz. 0733b10
seed 4 missed on the same FIFO by 0.076 ns (148.32 MHz, 6 levels). Every
other routed seed met `link_clk`.

## Estimator clock

`est_clk` reached 60.03 to 73.01 MHz, the listed miss; 73.01 MHz (ca86b8e
seed 6) is the best routed figure so far. The worst groups are again the
group schedulers (group 4's on 0733b10 seed 3, -5.809 ns over 101
endpoints, 8 levels; group 0's on seed 1, -4.760 ns over 117, 10 levels).

## Outcome

Release 1.0 is not reached. 0733b10 closes the Ethernet clock on every
routed seed (135.34 to 144.30 MHz), with hold and the crossing check
passing, but `cor_clk` misses on all three of its routed seeds and
`link_clk` on one, and its seed 2 did not finish routing. ca86b8e misses
`eth_clk` on every routed seed. `est_clk` stays the listed miss.

Next: route the head of main, which adds the framer's repeat threshold
register (ab1e857), and address the correction queue's read into the
`known` decode and the correction-state crossing's busy LUT, then the link
FIFO's full flag. Twelve routers with two release makes were too many for
one session: four of twelve did not finish in 5 h.

The placement picture of 0733b10 seed 3 that stood here was replaced by that of 7df40c9 seed 2 (`runs/release-7df40c9.md`).

`flow/impl_report.py` draws one square per tile, coloured by the unit with
most cells there, with X left to right and Y downwards. Magenta is the
shared pipeline, cyan group 7 with its own core, dark teal the shared
correlators along the bottom, red the link receiver, brown the extraction
unit, dark grey the control unit, black the output units at the RGMII and
correction pins, and the other colours groups 0 to 6.

Not checked here: ab1e857 was timed out of context only, and the four
unfinished seeds have no routed figures.
