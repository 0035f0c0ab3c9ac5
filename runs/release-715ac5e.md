# Release run at 715ac5e

The image was placed and routed from a clean clone of 715ac5e on seeds 1 to
4 (`make pnr-seeds`, `PNR_ROUTE_HOURS` 4.8), four routers side by side, and
every other target of `RELEASE` ran once beside it (`make -k -j3`) in the
same clone. These are the two makes that `make release` starts
(`scripts/release.sh`); `make release` itself was not run. Two RTL changes
since 7df40c9 (a9a5471):

- The lane delay controls (LOADN, DIRECTION and one MOVE per lane) pass two
  `link_clk` flops before the DELAYF cells. On 7df40c9 seed 2 the `ctl_clk`
  flop drove the delay cells directly, and nextpnr timed that path on the
  gearing's `link_clk`: 6.798 to 7.161 ns against 6.666 ns.
- The framer's repeat threshold is one 17-bit subtraction whose borrow
  clamps it to zero. The clamp and the subtraction had been two carry
  chains in series (7.90 ns of 8.14 ns in the placement walk of 7df40c9
  seeds 3 and 4).

715ac5e also bounds a `jc_hs_bus` held bus in the crossing check by its
handshake latency, two destination periods, which is the plan's bound for
held buses. The check had used one period. Read again with this check, the
routed files of 7df40c9 seed 2 put the Ethernet configuration bus at
8.014 ns against 16.000 ns; its five delay load strobes still fail, as they
must, because that RTL drives the delay cells from `ctl_clk`.

## Netlist and placements

| Commit | Synthesis key | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | LUT sites |
|---|---|---|---|---|---|---|---|
| 7df40c9 | `f60b55b909663236` | 47,409 | 6,275 | 56,913 | 170 | 106 | 66,662 (79%) |
| 715ac5e | `5b54ae183573c356` | 47,341 | 6,260 | 56,937 | 170 | 106 | 66,560 (79%) |

Placer estimates in MHz (not routed figures):

| Seed | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|
| 1 | 59.19 | 108.32 | 131.91 | 73.29 | 153.75 |
| 2 | 52.97 | 152.30 | 148.96 | 73.96 | 164.74 |
| 3 | 60.52 | 145.43 | 116.96 | 74.33 | 159.85 |
| 4 | 56.44 | 145.43 | 98.18 | 72.99 | 173.61 |

## Routing

Targets 92.17 (est), 125.00 (eth), 122.88 (cor), 61.44 (ctl), 150.01
(link); a star marks a miss.

| Seed | router1 s | est_clk | eth_clk | cor_clk | ctl_clk | link_clk | Hold, worst ns | Crossings |
|---|---|---|---|---|---|---|---|---|
| 1 | 14,736 | 59.09* | 137.97 | 151.98 | 64.65 | 192.42 | 0.408, passed | passed, 1,059 of 1,059 |
| 2 | 14,873 | 53.65* | 145.79 | 163.64 | 72.14 | 178.92 | 0.408, passed | passed, 1,059 of 1,059 |
| 3 | 15,423 | 62.01* | 146.93 | 152.35 | 67.70 | 172.38 | 0.408, passed | passed, 1,059 of 1,059 |
| 4 | 17,025 | 57.36* | 153.02 | 114.06* | 67.51 | 172.86 | 0.408, passed | passed, 1,059 of 1,059 |

The hold check covered 128,765 register inputs on each seed. Each routed
seed was packed (`jc_top.bit`). The crossing check finds 1,059 endpoints
now, against 1,069 at 7df40c9, because the delay controls end at `link_clk`
flops in the fabric instead of the input cells. Its rows for the changed
crossings, worst routed delay with clock-to-output against the bound:

| Seed | Delay LOADN | Delay MOVE (11 lanes) | Ethernet configuration held bus |
|---|---|---|---|
| 1 | 1.777 / 6.666 | 2.195 / 6.666 | 4.805 / 16.000 |
| 2 | 2.017 / 6.666 | 3.049 / 6.666 | 3.586 / 16.000 |
| 3 | 2.430 / 6.666 | 2.459 / 6.666 | 3.782 / 16.000 |
| 4 | 1.578 / 6.666 | 2.588 / 6.666 | 4.083 / 16.000 |

Seed 4 misses `cor_clk` by 0.629 ns on nine endpoints inside the
correction configuration crossing's destination: its acknowledge flop
through the one LUT of `req_d && !ack` into the acknowledge, update and bus
flops, with 3.614 and 4.578 ns of routing. That enable drives the whole
configuration bus, which is spread out on this placement. A registered
load enable on the destination side, as `hold_open` is on the source side,
would take the LUT off these paths; it is not in this RTL.

The Ethernet configuration bus would also pass the former one-period bound
(8 ns) on these seeds. DIRECTION is constant in the RTL, so synthesis
leaves it no flop and no crossing.

`est_clk` misses on every seed in the group schedulers, as before. From
seed 1's `paths.txt`:

    clock $glbnet$est_clk: constraint 92.17 MHz, achieved 59.09 MHz, 1059 failing endpoints
       worst ns  count levels  carry  from -> to
         -6.073     83     10      0  g_group[4].rls -> g_group[4].group.u_sched
         -4.880     53     10      0  g_group[0].group -> g_group[0].group.u_sched
         -4.309     68      8      0  g_group[0].group.u_sched -> g_group[0].group.u_sched

The picture of seed 1's placement is no longer kept; `runs/placement.png`
is of seed 3 at 868d687 (`runs/place-868d687.md`).

## The other release targets

Every target passed except `est-ooc`, the known miss (116.14 MHz against
123).

| Target | Result |
|---|---|
| `acceptance` | all targets met |
| `model`, `model-grant` | group_msg 63,980 states, group_cycle 186,368, group_cycle_grant 233,664, no error |
| `ctl-model` | 142,884 and 1,344 states; planted copies fail |
| `tb-full`, `tb-full-excite` | 1,536 fresh, worst latency 422.4 us and 429.1 us |
| `tb-coverage` | line coverage of `rtl/` 96.4% |
| `tb-netlist`, `tb-netlist-smoke`, `tb-netlist-cases` | passed, planted checks of `tb_smoke` caught, 27 of 27 cases |
| `ooc-out` | cor 180.70 MHz (163.03), udp 186.08 MHz (166) on seed 1 |
| `link-ooc` | link 236.8, 231.2, 247.1, 235.8 MHz on seeds 1 to 4 (200) |
| `ctl-ooc` | ctl 103.86, est 158.68, cor 204.00, eth 206.74 MHz |
| `group-ooc`, `est-extract-ooc`, `est-pipe-ooc` | 137.85, 127.55, 125.16 MHz (123) |

## CI

`.ci/run` in a clean clone of 715ac5e with an empty HOME, beside the four
routers and the long runs: 177 passed, 0 failed, 911 s. In a clean clone of
1aa1049 (715ac5e with the framer test's new phase and the documents of
this run), after the other runs had ended but seed 4's router: 177 passed,
0 failed, 493 s.

## Outcome

Seeds 1 (the committed seed), 2 and 3 meet every clock but `est_clk`, the
known miss that three attempts have not closed, with hold and the crossing
check passing on all four seeds. Seed 4 also misses `cor_clk` (114.06 MHz).
Every other release target passed at 715ac5e but `est-ooc`, the same
miss. Release 1.0 is this RTL.
