# Release run at 38d0065

We ran `make release` from a clean clone of main in an empty build folder on
this machine. The four seeds' place and route started first, at 3606aad, in a
make of its own. The other release targets started an hour later at 38d0065,
after the netlist shell had gained its settings and correction probes
(105fd00), with the same clone pulled forward. The two commits differ only in
`tb/top/jc_top_shell.sv`, `tb/top/tb_top.sv` and `mk/netlist.mk`. Synthesis
keys its result on the content of its script and sources, and the key at
38d0065 is the one of the netlist being routed (`1a32395eec0d6a79`), so the
routed image is that of 38d0065. Its RTL is that of d1f2e37, with the fixes
of review rows H1 and H4.

## Netlist and placement

`flow/synth.sh` (Yosys 0.69, `synth_ecp5`) gives 47,344 LUT4, 56,207
flip-flops, 6,288 CCU2C, 4,947 PFUMX, 95 L6MUX21, 638 TRELLIS_DPR16X4,
170 DP16KD and 106 MULT18X18D. ABC's `&mfs` step ran to its end.

`flow/pnr.sh` places with the static placer, fixed multiplier and block RAM
sites and the pin regions, then routes with router1 without timing weights,
four seeds side by side. The four placements took about 75 minutes:

| Resource | Used | Available |
|---|---|---|
| LUT sites (TRELLIS_COMB) | 66,631 | 83,640 (79%) |
| Flip-flops | 56,207 | 83,640 (67%) |
| Distributed RAM (TRELLIS_RAMW) | 638 | 10,455 |
| DP16KD | 170 | 208 |
| MULT18X18D | 106 | 156 |
| EHXPLLL | 2 | 4 |

The placer's estimates in MHz, which are not routed figures:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `est_clk` | 92.17 | 45.56 | 42.88 | 45.29 | 55.21 |
| `eth_clk` | 125.00 | 116.21 | 121.32 | 112.16 | 112.96 |
| `cor_clk` | 122.88 | 110.31 | 112.08 | 111.01 | 108.05 |
| `ctl_clk` | 61.44 | 76.42 | 76.84 | 76.31 | 76.47 |
| `link_clk` | 150.01 | 153.00 | 162.23 | 148.77 | 159.03 |

Half-perimeter wire after legalising was 792,273 to 799,282 and after
annealing 707,474 to 709,443 on the four seeds, the level of cde321c's
netlist (711,176 on seed 1, `runs/impl-release.md`).

The rough walk of seed 1's placement (`flow/place_paths.py`, its coarse
delay model) names one group of paths for each output clock:

    8.60 ns to udp_tx.est_queue.mem.0.7_DO_LUT4_B_Z_..._TRELLIS_FF_Q_1.DI (86, 7)
         0.50  (81, 7)  udp_tx.sender.count[0]
         ...   eight LUT levels between X68 and X69
         8.24  (86, 7)  udp_tx.sender.stage_en_..._Z[2]
    8.96 ns to cor_tx.queue.rd_rs.chain_..._TRELLIS_FF_Q.DI (124, 8)
         two carry chains in series, X122 to X124, Y4 to Y9

The first is the UDP sender's byte count through its header multiplexer into
the staged byte; the second is the correction queue's read side. Both stay
inside their units and their pin regions.

The picture of seed 3's placement is no longer kept; `runs/placement.png`
is of seed 3 at 868d687 (`runs/place-868d687.md`).

## The other release targets

All ran at 38d0065, three at a time, beside the four routers.

| Target | Outcome | Figures |
|---|---|---|
| `acceptance` | passed | `ACCEPTANCE: all targets met` |
| `model`, `model-grant` | passed | group_msg 63,980 states, group_cycle 186,368, group_cycle_grant 233,664, no error; the three planted copies caught |
| `ctl-model` | passed | table 142,884 states, history 1,344; both planted copies fail their assertion |
| `tb-full` | passed | 1,536 of 1,536 records equal to the model, worst latency 422.4 us |
| `tb-full-excite` | passed | 1,536 of 1,536 fresh, worst latency 429.1 us |
| `tb-coverage` | passed | line coverage of `rtl/` 96.4% (4,268 of 4,427), target 90% |
| `tb-netlist` | passed | `tb_large_lag` on the mapped netlist; the planted run fails `est_model` 96 of 96 |
| `tb-netlist-smoke` | passed | `tb_smoke` on the mapped netlist; all 32 planted checks caught |
| `tb-netlist-cases` | passed | 27 of 27 CI cases on the mapped netlist |
| `ctl-ooc` | passed | ctl 102.24, est 144.47, cor 211.82, eth 198.18 MHz |
| `link-ooc` | passed | link 246.0, 240.3, 240.4, 251.3 MHz on seeds 1 to 4 (target 200) |
| `group-ooc` | passed | 137.85 MHz (target 123) |
| `ooc-out` | passed | correction transmitter 168.04 MHz (`cor_clk`, target 163.03), UDP streamer 173.73 MHz (`eth_clk`, target 166) |
| `est-extract-ooc` | passed | 127.55 MHz (target 123) |
| `est-pipe-ooc` | passed | 125.16 MHz (target 123) |
| `est-ooc` | failed | `jc_rls` 116.14 MHz against 123, the known miss |
| `est-pipe-long`, `est-pipe-live`, `est-pipe-netlist`, `extracttest-long`, `group-sim-long`, `link-io-trial`, `synth-units`, `sched-model`, `sched-candidates` | passed | |

    tb: 5364 correction frames, 1536 fresh, worst latency 429.1 us, peak backlog 117.9 us
    PASS line coverage of rtl/ 96.4%, target 90%
    27 of 27 cases passed on the mapped netlist
    ERROR: Max frequency for clock 'est_clk': 116.14 MHz (FAIL at 123.00 MHz)

Three of the 27 netlist cases, `tb_setting_mid_job`, `tb_cor_late` and
`tb_reset_eth_setting`, need the settings and late-correction probes that
105fd00 brings out of the netlist. In a release run at 8ae1cb7 before it,
they were the only netlist cases to fail, each on a missing probe.

One probe of that set is empty on the netlist. Synthesis removes the
correction framer's `sent_chain` register, which nothing in the image reads,
so `cor_stat.sent_chain` has no driver (Yosys warns on bits 96 to 100).
`tb_cor_late` on the netlist therefore matches every fresh correction to
chain 16's window of its event. Its counts agree with the RTL run (32 fresh
corrections, 4 marked late, 4 inside the limit unmarked), but the
per-correction check is not a check of the right window there.

## Routing

router1 ran on all four seeds side by side, without timing weights. Arcs
left in its queue:

| Routing time s | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| about 3,200 | 69,419 | 76,126 | 61,586 | 69,780 |
| about 4,800 | 55,239 | 57,924 | 44,868 | 56,560 |
| about 7,400 | 35,763 | 39,105 | 28,776 | 37,583 |
| about 10,200 | 25,459 | 25,370 | 17,553 | 25,839 |
| about 11,900 | 19,207 | 22,158 | 11,886 | 20,388 |
| about 13,800 | 14,303 | 17,244 | 8,062 | 14,839 |

Over the last 1,800 s the queues fell by 1.9 to 2.9 arcs a second, and more
slowly than before. Seed 3 finished after 16,088 s of router1 (4 h 28 min,
322,154 arcs, 1,410,150 router iterations), a few minutes before the
session's stop ended the other three with 8,379 (seed 4, at 15,997 s),
11,326 (seed 1, at 16,146 s) and 11,375 (seed 2, at 16,032 s) arcs left.
Seed 3's timing stage and bitstream (`ecppack --compress`) ran before the
stop; its hold check, crossing check and path report were run in the next
session on the same files (`flow/impl_report.py`, unchanged since 38d0065).

## Seed 3, routed

| Clock | Target MHz | Seed 3 routed MHz | Result |
|---|---|---|---|
| `est_clk` | 92.17 | 51.46 | failed, 1,439 endpoints |
| `eth_clk` | 125.00 | 97.36 | failed, 7 endpoints |
| `cor_clk` | 122.88 | 124.15 | met, by 0.08 ns |
| `ctl_clk` | 61.44 | 79.18 | met |
| `link_clk` | 150.01 | 153.85 | met |

Hold (`flow/hold.sh` on the routed delays): passed, worst slack 0.408 ns on
every clock, 127,672 register inputs checked, 1,444 crossing paths left to
the crossing check.

Crossing check (`flow/cdc_check.py`): failed. It found all 1,047 endpoints
that nextpnr times between clocks among 4,776 crossing paths in 71 buses,
and failed on one bus only, the link receiver's frame and lane slips into
the held copies of the restart controller (`link_clk` to `ctl_clk`). The
slips reached the `ctl_clk` flip-flops through the multiplexer that either
loads them or steps them with a skew range (one or two LUTs, up to 7.83 ns
against its 6.67 ns bound):

    FAIL: link.core.train.window_start_..._Z_B_TRELLIS_FF_Q -> ..._Z_B_TRELLIS_FF_Q_1: passes through logic ('TRELLIS_COMB', 'TRELLIS_COMB')
    FAIL: link.core.train.window_start_..._Z_B_TRELLIS_FF_Q -> ..._Z_B_TRELLIS_FF_Q_1: 7.833 ns over bound 6.666 ns

(Synthesis named the flip-flops after the windows they feed; tracing the
routed netlist shows the sources on `link_clk` feeding `window_start` and
the destinations on `ctl_clk` with the synchronized header pulse's enable.)
The range step that added the multiplexer came in at a8a29a4, after the last
routed crossing check at 07f236a. 6b64dc9 captures the slips in flip-flops
with an enable and no logic in front and loads the held copies from them a
cycle later.

Failing endpoints by unit (`flow/route_paths.py`), the worst groups:

    clock $glbnet$est_clk: constraint 92.17 MHz, achieved 51.46 MHz, 1439 failing endpoints
       worst ns  count levels  carry  from -> to
         -8.584     67     10      0  g_group[2].group -> g_group[2].group.u_sched
         -4.176     37      8      0  g_group[4].rls -> g_group[4].group.u_sched
         -3.596     60     10      4  g_group[4].rls -> g_group[4].rls
         -3.102     77     12      1  g_group[6].rls -> g_group[6].rls
         -2.297     31      1      0  clocks -> cor_tx.drops
    clock $glbnet$eth_clk: constraint 125.00 MHz, achieved 97.36 MHz, 7 failing endpoints
         -2.271      5      8      0  udp_tx.sender -> udp_tx.est_queue.mem
         -0.844      2      8      0  udp_tx.est_queue.mem -> udp_tx.est_queue.mem

Paths into the shared correlators from outside them (the report's
`--focus` list) include the read grant: the worst, into the second
correlator's product registers from group 5's scheduler through group 1's
RLS wrapper, fails by 1.620 ns (12.47 ns, eight levels).

The estimator clock's worst path is group 2's scheduler, 2.18 ns of logic
and 17.25 ns of routing: its ends sit at Y84 to Y88, but one LUT of it was
placed at (92, 39), 45 rows away, and the path goes there and back (4.90 ns
and 5.20 ns). The Ethernet clock's seven endpoints are the UDP sender's
header byte select, from `count` through seven LUTs spread over X65 to X87
into the staged byte (1.65 ns logic, 8.62 ns routing), the path the
placement walk named. 6b64dc9 reads the header byte a cycle ahead into a
register of its own. The correction clock met by 0.08 ns on the correction
queue's LUT RAM read into the framer's `known` decode.

## Where the routing is congested

router1 reports no congestion map, so we routed a copy of seed 1's placed
netlist with router2 and `--router2-heatmap` for seven iterations (stopped
there, a diagnosis only). Overused wires fell to 40,664 by iteration 6 and
rose again at 7, the stall seen before (`runs/impl-route.md`). The overuse is
in the short and six-tile general wires (H02, V02, H06, V06, H01, V01), not
in one wire type. Summed by blocks of 16 by 12 tiles at iteration 7, with a
script that was not kept in the repository (router2 writes the map with X
down the rows and Y across the columns):

| Block | Congestion | Main units placed there (cells) |
|---|---|---|
| X80 to X95, Y72 to Y83 | 3,582 | group 0's wrapper 504, group 0's buffers and scheduler 362, group 4's wrapper 344 |
| X64 to X79, Y72 to Y83 | 3,441 | group 6's wrapper 676, group 2's wrapper 442, group 1's wrapper 229 |
| X64 to X79, Y36 to Y47 | 3,411 | group 2's wrapper 402, shared pipeline 354, group 5's wrapper 346 |
| X64 to X79, Y48 to Y59 | 3,041 | shared pipeline 634, group 6's wrapper 442, group 4's wrapper 432 |
| X48 to X63, Y48 to Y59 | 2,830 | extraction request queue 680, shared pipeline 326, group 7's wrapper and own core 278 |
| X80 to X95, Y60 to Y71 | 2,698 | shared pipeline 1,230, group 4's wrapper 226 |

The block X48 to X95, Y36 to Y83 holds 18.5% of the die's tiles and 41% of
the congestion. It is where the RLS wrappers of all eight groups meet the
shared pipeline and group 7's core, with every wrapper's wires to the
pipeline's slot ports crossing those of the others. The wrappers are the
estimator's area beyond its estimate (the known issue of the estimator's LUT
budget), so a cut in their logic, or a floorplan that keeps each wrapper on
its own side of the pipeline, is where routing time can be won.

## Earlier attempt at 8ae1cb7

A release run at 8ae1cb7 placed the same netlist but for the ctl reset values
of row H4, with the same placer estimates to the last digit. Its session ended
with routing at 35,000 to 40,000 arcs left after 6,850 s on every seed, so it
has no routed figure. Its other targets gave the figures above, with 24 of 27
netlist cases.
