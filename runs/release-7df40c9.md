# Release run at 7df40c9, and 3446326 beside it

Both commits were placed and routed from clean clones on seeds 1 to 4
(`make pnr-seeds`, `PNR_ROUTE_HOURS` 5.0 and 4.6), eight routers side by
side. Every other target of `RELEASE` ran once (`make -k -j3`) from a clean
clone of 4991ed0, whose RTL is that of 7df40c9.

- 3446326: the framer marks `known` from the registered correction, its
  table write port is registered, the FIFO's storage is kept in distributed
  RAM by attribute and its full flag is a Gray compare from registers, and
  the bus crossing's hold enable is a flip-flop (`hold_open`).
- 7df40c9: the framer's repeat scan reads a rotated copy of `known`
  (`known_rot[0]`), and the crossing's held bus has no reset; both were the
  worst `cor_clk` paths of the placement walk of 3446326 seed 3.

## Netlists and placements

| Commit | Synthesis key | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | LUT sites |
|---|---|---|---|---|---|---|---|
| 3446326 | `50d596b0038058db` | 47,160 | 6,305 | 56,881 | 170 | 106 | 66,485 (79%) |
| 7df40c9 | `f60b55b909663236` | 47,409 | 6,275 | 56,913 | 170 | 106 | 66,662 (79%) |

Both have 638 TRELLIS_DPR16X4, as at 0733b10, so the queue stayed in
distributed RAM.

Placer estimates in MHz (not routed figures), est / eth / cor / ctl / link:

| Commit | Seed | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|---|
| 3446326 | 1 | 60.05 | 144.13 | 118.96 | 69.43 | 194.36 |
| 3446326 | 2 | 58.04 | 115.29 | 98.41 | 78.13 | 196.93 |
| 3446326 | 3 | 57.01 | 127.73 | 95.49 | 68.93 | 189.97 |
| 3446326 | 4 | 64.88 | 140.37 | 94.38 | 74.56 | 187.76 |
| 7df40c9 | 1 | 61.12 | 146.76 | 124.67 | 79.38 | 163.08 |
| 7df40c9 | 2 | 58.67 | 149.48 | 129.68 | 75.37 | 181.42 |
| 7df40c9 | 3 | 61.12 | 149.48 | 106.55 | 81.25 | 181.42 |
| 7df40c9 | 4 | 66.40 | 120.45 | 110.19 | 74.81 | 185.60 |

## Routing

Two of the eight seeds finished routing before the session had to stop;
the other six were still in router1 with 2,982 to 11,583 overused wires
after about 15,300 s (7df40c9) and 17,400 s (3446326), and were stopped
unfinished.

| Commit | Seed | router1 s | est_clk | eth_clk | cor_clk | ctl_clk | link_clk | Hold, worst ns | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| 3446326 | 4 | 16,305 | 60.57* | 141.44 | 116.13* | 72.56 | 168.32 | 0.408 | passed, 1,069 of 1,069 |
| 7df40c9 | 2 | 14,834 | 56.64* | 156.89 | 150.35 | 75.26 | 168.41 | 0.407 | **failed**, 1,069 of 1,069 found |

Targets 92.17 (est), 125.00 (eth), 122.88 (cor), 61.44 (ctl), 150.01
(link); a star marks a miss.

- 3446326 seed 4 misses `cor_clk` on the framer's repeat scan, from
  `candidate` through the 32-way select of `known` into the state
  (nextpnr's critical path: 3.45 ns of logic, 10.34 ns of routing). This is
  the path that 7df40c9 replaces with `known_rot[0]`.
- 7df40c9 seed 2 meets every clock but `est_clk` (the listed miss) and
  hold, with `cor_clk` at 150.35 MHz. The crossing check fails on it:

      FAIL: link.core.restart.delay_loadn_TRELLIS_FF_Q -> link_data[8]$tr_io$IOL: 7.161 ns over bound 6.666 ns
      FAIL: ctl.eth_cfg_bus.hold_TRELLIS_FF_Q_100 -> ctl.eth_cfg_bus.dst_data_TRELLIS_FF_Q_127: 8.014 ns over bound 8.000 ns

  Five input delay load strobes from the link restart unit to the data
  lanes' delay cells exceed one `link_clk` period (6.798 to 7.161 ns), and
  one bit of the Ethernet configuration crossing's held bus exceeds its
  bound by 0.014 ns. Neither path changed in this commit; the cause was
  not looked into further in this session.

## The other release targets (4991ed0, RTL of 7df40c9)

Every target passed except `est-ooc`, the known miss (116.14 MHz against
123).

| Target | Result |
|---|---|
| `acceptance` | all targets met (200 of 200 step runs, states bounded) |
| `model`, `model-grant` | group_msg 63,980 states, group_cycle 186,368, group_cycle_grant 233,664, no error |
| `ctl-model` | 142,884 and 1,344 states; planted copies fail |
| `tb-full`, `tb-full-excite` | 1,536 fresh, worst latency 422.4 us and 429.1 us |
| `tb-coverage` | line coverage of `rtl/` 96.4% |
| `tb-netlist`, `tb-netlist-smoke`, `tb-netlist-cases` | passed, all 32 planted checks of `tb_smoke` caught, 27 of 27 cases |
| `ooc-out` | cor 177.94 MHz (163.03), udp 186.08 MHz (166) on seed 1 |
| `link-ooc` | link 225.3, 236.5, 231.7, 231.5 MHz on seeds 1 to 4 (200) |
| `ctl-ooc` | ctl 103.86, est 158.68, cor 204.00, eth 206.74 MHz |
| `group-ooc`, `est-extract-ooc`, `est-pipe-ooc` | 137.85, 127.55, 125.16 MHz (123) |

Out of context, `jc_cor_tx` at 4991ed0 reaches 177.94, 171.53, 173.49 and
173.16 MHz on seeds 1 to 4 against 163.03.

## CI

`.ci/run` in a clean clone of 7df40c9 with an empty HOME: 176 passed,
1 failed, 656 s. The failure was `planted-faults`: planted fault 5 was
anchored on the framer line that 7df40c9 rewrote. 4991ed0 anchors it on
the scan increment (the same fault), and `scripts/mutation.py run --ids 3 5`
then caught both faults. `.ci/run` in a clean clone of bd17108 (4991ed0
plus this record and the README) with an empty HOME: 177 passed, 0 failed,
646 s.

## Outcome

Release 1.0 is not reached: only two of eight seeds finished routing, so
neither commit has four seeds reported, and the one routed seed of 7df40c9
fails the crossing check. On that seed every clock but `est_clk` meets.

The picture of 7df40c9 seed 2 is no longer kept; `runs/placement.png` is
of seed 3 at 868d687 (`runs/place-868d687.md`).
