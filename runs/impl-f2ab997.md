# Place and route of f2ab997, and synthesis without wide multiplexers

f2ab997 carries the fixes that the routed seed 3 of 38d0065 asked for
(`runs/release.md`): the link slips cross into `ctl_clk` through capture
flip-flops with no logic in front, the UDP sender reads its header byte a
cycle ahead, and the correction framer's `sent_chain` is kept for the
netlist testbench. We ran `make pnr-seeds` on a clean clone of f2ab997 on
this machine, with `PNR_ROUTE_HOURS=4.0`.

## Netlist

`flow/synth.sh` (with the slices' wide multiplexers, as at 38d0065):

| Cells | 38d0065 | f2ab997 |
|---|---|---|
| LUT4 | 47,344 | 47,230 |
| CCU2C | 6,288 | 6,268 |
| PFUMX, L6MUX21 | 4,947, 95 | 4,943, 74 |
| TRELLIS_FF | 56,207 | 56,244 |
| DP16KD, MULT18X18D | 170, 106 | 170, 106 |
| LUT sites after packing | 66,631 | 66,467 |

The mapped netlist passes `scripts/check_driven.py` (all 1,498 probe bits
driven), and `tb_cor_late` and `tb_smoke` pass on it, `tb_cor_late` now
matching each fresh correction to its own chain's window (`make
net-case-tb_cor_late net-case-tb_smoke`).

A first synthesis of d332049 moved the correction framer's `known` decode to
the registered copy of the queue's read data. Synthesis then made the queue's
read synchronous and put the queue into three block RAMs (172 DP16KD, 566
distributed RAM slices against 638), and the floorplan stopped every
placement (`DP16KD rule cor_tx\. takes 3 cells, expected 1`). 9ed3f53 puts
the decode back.

## The other release targets at f2ab997

Every release target but the place and route ran on the same clone
(`make -k -j3` with the release list less `pnr-seeds`), beside the routers.
All passed but `est-ooc`, the listed miss (`jc_rls` 116.14 MHz against 123):
`acceptance` met all targets, the Murphi models passed (group_msg 63,980
states, group_cycle 186,368, group_cycle_grant 233,664; table 142,884,
history 1,344), `tb-full` 422.4 us and `tb-full-excite` 429.1 us worst
latency with 1,536 of 1,536 records equal to the model, line coverage of
`rtl/` 96.4%, 27 of 27 CI cases on the mapped netlist, `tb-netlist` with its
planted run failing `est_model` 96 of 96, and the out-of-context runs:

| Unit | Clock | MHz | Target |
|---|---|---|---|
| correction transmitter | `cor_clk` | 168.80 | 163.03 |
| UDP streamer | `eth_clk` | 166.78 | 166 |
| control unit | `ctl_clk`, `est_clk`, `cor_clk`, `eth_clk` | 102.24, 144.47, 211.82, 198.18 | |
| link receiver, seeds 1 to 4 | `link_clk` | 231.4, 238.4, 228.4, 228.2 | 200 |
| group pair | `est_clk` | 137.85 | 123 |
| extraction unit | `est_clk` | 127.55 | 123 |
| shared pipeline | `est_clk` | 125.16 | 123 |

The UDP streamer's out-of-context figure fell from 173.73 MHz at 38d0065
to 166.78, 0.02 ns inside its target: its worst path is now the estimate
buffer's block RAM output into the fabric register behind it (4.26 ns
clock-to-output, 1.73 ns of routing), which the header prefetch did not
touch. The link receiver's figures are 13 to 23 MHz below those of 38d0065
with the slip capture flip-flops, still above its 200 MHz target.

## Placement

The four seeds placed side by side in 17 to 21 minutes (static placer, 4
threads each). At 38d0065 the same flow had taken about 75 minutes beside
the other release runs.

| Seed | HPWL after legalising | Wire after annealing | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|---|---|
| 1 | 809,275 | 723,833 | 40.61 | 137.65 | 93.83 | 55.81 | 169.78 |
| 2 | 820,733 | 731,093 | 47.31 | 122.19 | 105.27 | 59.94 | 162.92 |
| 3 | 805,247 | 719,245 | 40.54 | 128.19 | 104.12 | 64.29 | 181.23 |
| 4 | 807,573 | 719,014 | 39.14 | 130.17 | 107.60 | 60.50 | 166.28 |

The clock figures are the placer's estimates in MHz, not routed figures. The
release placements of 38d0065 had 794,260 to 799,282 after legalising and
707,474 to 709,443 after annealing, and their estimates were eth_clk 112.16
to 121.32, cor_clk 108.05 to 112.08 and ctl_clk 76.31 to 76.84. The header
prefetch shows in eth_clk; the lower ctl_clk estimates were not explained.
The rough walk of seed 1 (`flow/place_paths.py`, its coarse model) gives
10.55 ns as the worst `ctl_clk` path against the 16.28 ns period, the
register file's read copy from the Ethernet lock level, so the walk and the
placer's estimate disagree by about 7 ns there.

## Routing

Arcs left in router1's queue, against the release placements of 38d0065 at
the same routing time:

| Routing time s | f2ab997 seeds 1, 2, 3, 4 | 38d0065 seeds 1, 2, 3, 4 |
|---|---|---|
| about 1,650 | 138,527, 146,504, 120,442, 130,090 | 95,207, 101,740, 92,575, 101,492 |
| about 4,335 | 89,404, 92,545, 76,852, 81,954 | 59,280, 61,634, 51,253, 57,681 |
| about 5,790 | 74,408, 79,362, 63,440, 72,253 | 47,107, 49,019, 38,670, 46,982 |

The placements of f2ab997 left 1.4 to 1.6 times as many arcs at every point.
Seed 3 of 38d0065 needed 16,088 s in all, so at the same rate none of these
would end in the four hours given, nor in a session. Seeds 1, 2 and 4 were
stopped at about 5,940 s; seed 3 was left running.

## Where the LUT sites go

LUT sites (TRELLIS_COMB cells) of seed 3's placement by unit:

| Unit | LUT sites | Share |
|---|---|---|
| RLS wrappers of groups 0 to 7, with group 7's own core | 21,197 | 31.9% |
| of which group 7's own core | 10,265 | 15.4% |
| shared RLS pipeline (groups 0 to 6) | 17,316 | 26.1% |
| shared correlators | 6,172 | 9.3% |
| window buffers and schedulers | 5,057 | 7.6% |
| control unit | 3,239 | 4.9% |
| link receiver | 2,841 | 4.3% |
| extraction unit and its request queue | 3,550 | 5.3% |
| UDP streamer, correction transmitter, collector | 3,833 | 5.8% |
| packer's cells without a unit name | 2,870 | 4.3% |

The other seven wrappers take 1,238 to 1,507 sites each. Group 7's core does
for four chains what the pipeline does for 28 at 59% of its size, because
the pipeline's 28-cycle recursion has one slot for each of the 28 chains of
groups 0 to 6 and none for group 7's.

## A placement without timing weights

Seed 1 was placed once more with `PNR_PLACE_TIMING=0`, because at 71642b0 a
placement without timing weights had routed in 4,965 s against 6,185 s with
them (`runs/impl-route.md`). Its wire after annealing was lower (703,337),
but the placer's estimates fell to eth_clk 69.34, ctl_clk 32.83 and link_clk
105.29 MHz, and router1 had 297,059 of its arcs left after 1,662 s and
296,802 after 2,032 s, almost no progress. It was stopped.

## Synthesis without wide multiplexers

The slices' wide-function multiplexers (PFUMX, L6MUX21) tie each pair of LUTs
that they join to one slice. With the image at 79% of the LUT sites, above
the static placer's 70% target, the strict legaliser moves the cells that the
global placement left on full slices, which added 165,539 to 181,407 to the
wire of f2ab997's placements (153,385 at 38d0065). Without the multiplexers
the netlist of 38d0065 packs into 66,446 LUT sites against 66,631 with them
(Yosys 0.69, same sources). 17339cb synthesizes the image, the CI fit
check's netlist and the mapped netlist of the netlist testbench with
`-nowidelut`; the out-of-context unit runs keep their synthesis as it was.

## Placement and routing of 17339cb

A clean clone of 17339cb (RTL as f2ab997) was synthesized and placed on the
four seeds: 47,145 LUT4, 6,274 CCU2C, no PFUMX or L6MUX21, 56,244 flip-flops,
170 DP16KD, 106 MULT18X18D, 66,394 LUT sites after packing (79.4% against
the placer's 70% target). The four placements took 12 to 14 minutes beside
the other runs.

| Seed | HPWL after legalising | Wire after annealing | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|---|---|
| 1 | 827,831 | 743,414 | 56.81 | 125.05 | 91.69 | 70.77 | 185.63 |
| 2 | 817,077 | 734,485 | 58.50 | 120.73 | 115.14 | 82.72 | 175.50 |
| 3 | 822,550 | 746,421 | 57.44 | 122.56 | 111.17 | 85.80 | 179.40 |
| 4 | 838,995 | 753,053 | 60.68 | 127.83 | 108.32 | 71.69 | 173.61 |

Placer estimates in MHz, not routed figures. The legaliser still added
170,350 to 192,718 to the wire, so the multiplexers' slice pairs were not
what it had to move. The estimator clock's estimate rose from 39 to 47 MHz
to 57 to 61 MHz, and the wire is 2 to 4% longer than f2ab997's.

The mapped netlist of the netlist testbench, now also without wide
multiplexers (47,095 LUT4, 6,268 CCU2C, 56,349 flip-flops with the probes
brought out), has every probe bit driven and passed again on the same clone:
`tb-netlist` with its planted run failing `est_model` 96 of 96,
`tb-netlist-smoke` with all 32 planted checks caught, and `tb-netlist-cases`
27 of 27.

| Routing time s | 17339cb seeds 1, 2, 3, 4 | f2ab997 | 38d0065 |
|---|---|---|---|
| about 1,650 | 116,636, 113,623, 132,393, 118,560 | 120,442 to 146,504 | 92,575 to 101,740 |
| about 4,335 | 62,472, 62,163, 74,098, 65,161 | 76,852 to 92,545 | 51,253 to 61,634 |
| about 5,790 | 48,749, 45,836, 62,121, 51,653 | 63,440 to 79,362 | 38,670 to 49,019 |

Without the wide multiplexers, seeds 1, 2 and 4 stand at the level of
38d0065's placements after about 5,800 s and seed 3 at that of f2ab997's.
Seed 3 of 38d0065 went from 38,670 arcs there to the end in another
10,300 s, so these placements would need about 4.5 to 5.5 hours of routing
in all. All four were stopped at about 5,900 to 6,000 s, before the
session's end, with their placements kept in the build folder. Seed 3 of
f2ab997, left running, had 25,302 arcs left after 13,055 s and was stopped
too.
