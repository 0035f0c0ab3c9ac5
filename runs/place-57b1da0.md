# Place and route after the second area cuts

## Why the image was cut again

The image at cbf8382 placed on all four seeds, but router1 did not finish in
2.8 h (`runs/place-cbf8382.md`). We started the flow's 5 h routes of the same
four placements on a machine at a load of 16 to 20 and stopped them after
about 3,800 s, with 97,523 to 103,895 arcs left, to give their cores to the
area work below. They were about 10,000 arcs behind the 2.8 h trial at the
same time, which ran at a load of about 7.

router2's congestion map of seed 2's placement (`make congestion SEED=2
CONG_MINUTES=35`, stopped after iteration 8) fell to 38,908 overused wires at
iteration 6 and rose again to 41,869 at 8, the stall seen before. The hottest
blocks were the column X64 to X79 from Y24 to Y71, where the shared
pipeline's cells lie among the wrappers of groups 0 to 4 and 6:

```
hottest blocks, share of the sum and main units (cells):
  X64 to X79, Y48 to Y59: 3489 (4.1%)  rls_pipe 585, g_group[6].rls 295, g_group[3].rls 283, g_group[2].rls 272
  X64 to X79, Y36 to Y47: 3334 (3.9%)  rls_pipe 681, g_group[1].rls 220, g_group[0].rls 206, g_group[2].rls 202
  X64 to X79, Y60 to Y71: 3055 (3.6%)  rls_pipe 549, g_group[6].rls 312, g_group[1].rls 256, g_group[4].rls 201
```

## The cuts

Five units were cut, each with every output the same in every cycle as at
554de45, and each with its own lockstep check against that commit:

| Unit | Record | Check | TRELLIS_COMB alone, before and after |
|---|---|---|---|
| RLS wrapper, job RAM and corrections in four DP16KD | `runs/rls-block-ram.md` | `est-lockstep` | 1,801 to 1,599 a shared-core instance (seven) |
| Group 7's own core | `runs/core-area-cut.md` | `core-lockstep` | 10,328 to 9,397 |
| Shared pipeline | `runs/pipe-area.md` | `est-pipe-lockstep` | 15,153 to 13,775 |
| Window buffers (one RAM per stream) and correlator products | `runs/group-area.md` | `group-lockstep` | 12,821 to 11,599 (eight groups and four correlators) |
| Control unit | `runs/ctl-out-area.md` | `ctl-lockstep` | 4,159 to 3,735 |

The UDP streamer's cut was taken out at merge (`runs/ctl-out-area.md`). The
wrappers' block RAMs use the block that the window buffers freed beside each
group (`doc/spec/floorplan.rst`), so the image keeps 171 of the 208 DP16KD.

`flow/synth.sh` and the packer (`make pnr-seeds` at 57b1da0, key
`ff4923f36f533b7d`):

| Figure | cbf8382 | 57b1da0 |
|---|---|---|
| LUT4 | 46,154 | 42,681 |
| CCU2C | 6,300 | 6,220 |
| DPR16X4 | 774 | 486 |
| Flip-flops | 57,891 | 58,592 |
| DP16KD | 170 | 171 |
| TRELLIS_COMB | 66,389 (79.4%) | 60,920 (72.8%) |
| Router arcs | 317,717 | 297,823 |

## A trial of the partly merged branches

Before every branch was done we synthesized a merge of their commits at the
time (60,650 TRELLIS_COMB) and placed seeds 1 and 2 with the same wrapper
block RAM sites. Seed 1 placed with a wire length of 783,713 after
annealing, against 738,390 for seed 1 of cbf8382, and its router1 still had
127,324 of 296,229 arcs after 3,288 s, where cbf8382's trial had 89,214 to
93,503 at 3,600 s. Seed 2's strict legaliser had not finished after 58
minutes. A third placement that kept each group's wrapper and buffers in a
region around its block RAMs did not leave the strict legaliser in 20
minutes either. All three were stopped.

So 9% fewer LUT sites did not make routing faster, and the wire length
went up by 6%. The wrappers now read their job RAMs from the block RAM
rows, but a variant without those block RAMs (below) did not route faster
either.

## Placement of 57b1da0

`make pnr-seeds` in a clean clone of 57b1da0. Seeds 2 to 4 placed in 12 to
15 minutes beside the other release targets:

| Seed | HPWL after legalising | Wire length after annealing | Annealing (s) | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|---|---|---|
| 2 | 829,435 | 760,942 | 598 | 59.17 | 106.88 | 147.47 | 69.31 | 177.43 |
| 3 | 840,948 | 773,656 | 531 | 56.08 | 87.70 | 128.11 | 62.59 | 152.30 |
| 4 | 822,426 | 754,145 | 517 | 52.92 | 108.32 | 135.65 | 69.64 | 181.42 |

The clock figures are the placer's estimates in MHz (constraints 92.17,
125.00, 122.88, 61.44 and 150.01). Seed 1 did not leave the strict
legaliser, once for 23 minutes until the stop below and once for 85 minutes
until we stopped it, so the committed seed has no placement.

## Routing

router1 on the placements of seeds 2 to 4, side by side beside the release
targets, with `PNR_ROUTE_HOURS=2.5` (restarted after the stop below). Arcs
left in the queue, with cbf8382's trial (`runs/place-cbf8382.md`) and the
variant without the wrappers' block RAMs (below):

| Run | Arcs | 600 s | 1,800 s | 3,600 s | 5,400 s | At the stop |
|---|---|---|---|---|---|---|
| 57b1da0 seed 2 | 297,823 | 237,825 | 236,827 | 236,451 | 236,335 | 236,260 at 7,093 s |
| 57b1da0 seed 3 | 297,748 | 201,042 | 158,735 | 105,592 | 71,265 | 54,575 at 7,177 s |
| 57b1da0 seed 4 | 297,869 | 203,830 | 141,694 | 108,506 | 77,377 | 51,260 at 7,184 s |
| Without wrapper block RAMs, seed 1 | 305,846 | 224,591 | 173,570 | 115,725 | 77,531 | 70,062 at 6,132 s |
| cbf8382 seeds 1 to 4 | 317,662 to 317,807 | 186,442 to 196,547 | 127,665 to 130,861 | 89,214 to 93,503 | 68,874 to 79,209 | 55,342 to 65,286 at 7,200 s |

Seeds 3 and 4 have as many arcs left at 5,400 s as cbf8382's seeds,
although they start with 20,000 fewer, and seed 2 stopped gaining after
600 s: from then on each thousand arcs took 90 to 320 s, with few
rip-ups. No seed finished, so there is no routed figure, hold,
routed crossing check or bitstream.

To see where router1 spends its time, we ran it again on seed 2's placement
with `--debug-router` for 25 minutes and summed the nodes its search
visited by net (a throwaway filter, not kept). In the first 1,500 s it
routed 196,146 arcs and visited 282.8 million nodes:

| Nets | Nodes visited | Arcs routed |
|---|---|---|
| Shared pipeline (`rls_pipe.`) | 154.5 million (55%) | 36,783 |
| Estimator reset (`clocks.est_rst_n_LUT4_D_Z`, 8,473 loads) | 29.5 million (10%) | 17,045 |
| Control unit | 11.1 million (4%) | 15,672 |
| Group 7's wrapper and core | 9.3 million (3%) | 27,528 |

The pipeline's costly nets are the P times v products and their register
stages (`pv_c1`, `pv_c2`, `fifth_c3`), each arc visiting 100,000 to 300,000
nodes. In the placement the stages of one product lie far apart:

```
rls_pipe.pv_c1[205]   MULT18X18D P25 (59,10)  ->  flip-flop (96,8)
rls_pipe.pv_c2[67]    flip-flop (53,9)        ->  adder LUT (109,8)
rls_pipe.fifth_c3[3]  flip-flop (69,11)       ->  flip-flop (112,8)
```

The multipliers of a sum are fixed in neighbouring sites of row Y10, but the
registers between them and the adders are free, and the placer spreads them
over 40 to 60 columns along the row. The estimator reset leaves one LUT for
8,473 flip-flops on fabric wires, and its arcs were routed about twice over
in that time. Both come from the structure rather than the area, which
would explain why the cut did not help.

## Variants tried beside

- **Without the wrappers' block RAMs.** 57b1da0 with the wrapper cut
  (d935390) reverted and its block RAM rules taken out, 62,532
  TRELLIS_COMB. Seed 1 placed with a wire length of 711,078, 6% less than
  seeds 2 to 4 of 57b1da0, but routed no faster (table above). So the
  wrappers' block RAMs do not explain the routing time. The branch is not on
  main.
- **Heap placer at 72.8%.** Seed 1 with `--placer heap`: its main analytical
  placement had not ended after 54 minutes and was stopped.

We stopped the routers after about 7,200 s, when it was clear that none
would finish within the session: seeds 3 and 4 then gained 5 to 10 arcs a
second with 51,260 and 54,575 left.

## The disk-full stop

About ten minutes into routing the machine's disk filled (build folders of
earlier sessions' clones beside this session's) and every run stopped: the
three routers, seed 1's legaliser, a fifth seed's placement and the release
targets still running. We removed the old build folders and started the
routers again from the saved placements of seeds 2 to 4 with
`PNR_ROUTE_HOURS=2.5`, so that they end inside the session, and placed seed
1 again.

## Other release targets at 57b1da0

In the same clean clone, at nice 10 beside the routers. The ones that had
finished before the stop kept their results, and the rest were run again.

| Target | Result |
|---|---|
| `tb-full`, `tb-full-excite` | 1,536 fresh corrections, worst latency 422.4 and 429.1 us |
| `tb-lag-move-long` | 1,568 records released, 0 beyond the targets |
| `tb-coverage` | line coverage of `rtl/` 95.8% |
| `tb-netlist`, `tb-netlist-smoke`, `tb-netlist-cases` | passed, planted runs caught, 28 of 28 cases on the mapped netlist |
| `est-pipe-long`, `est-pipe-live`, `est-pipe-netlist`, `extracttest-long`, `group-sim-long` | passed |
| `est-lockstep`, `core-lockstep`, `est-pipe-lockstep`, `group-lockstep`, `ctl-lockstep`, `shift-equiv` | passed, planted references caught |
| `est-pipe-ooc` | 134.81 MHz, seed 1 |
| `est-extract-ooc` | 127.63 MHz, seed 1 |
| `group-ooc` | 129.05 MHz, seed 1 |
| `ctl-ooc` | ctl_clk 100.77, est_clk 140.11, cor_clk 194.29, eth_clk 232.61 MHz |
| `ooc-out` | cor 175.53, udp 166.61 MHz |
| `est-ooc` | 119.16 MHz, the listed miss (108.68 at cbf8382) |
| `synth-units` | 49,632 LUT4, 6,248 CCU2C, 60,907 flip-flops, 486 DPR16X4 hierarchically; the eight wrappers with group 7's core 17,813 LUT4, the pipeline 8,592 |

```
ERROR: Max frequency for clock 'est_clk': 119.16 MHz (FAIL at 123.00 MHz)
Info: Max frequency for clock 'clk': 134.81 MHz (PASS at 123.00 MHz)
tb: 5364 correction frames, 1536 fresh, worst latency 429.1 us, peak backlog 117.9 us
PASS line coverage of rtl/ 95.8%, target 90%
28 of 28 cases passed on the mapped netlist
```

`.ci/run` in a clean clone with an empty HOME: 194 passed and 1 failed at
57b1da0, `tb_plant`, whose planted row-parity fault named a line of the
wrapper that the block RAM cut had removed. The fault now follows the job
RAM's read address (6eec587), and at 6eec587 `.ci/run` gave 195 passed,
0 failed and the listed known failure, in 31 minutes.

Not run at 57b1da0: `make acceptance` (the model is unchanged since 82548b4
and every RTL change is shown bit-exact), the Murphi models, `sched-model`,
`sched-candidates`, `link-ooc` and `link-io-trial` (their RTL and models are
as at d5cf7c6, where they passed).
