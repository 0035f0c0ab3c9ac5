# Release run at 7ae2bd7

We ran the release targets from a clean clone of 7ae2bd7 in an empty build
folder on a new machine. The four seeds' place and route (`make
pnr-seeds`, with `PNR_ROUTE_HOURS=5.3`) started first, and the other
release targets a minute later in a make of their own (`make -k -j3` with
every other target of `RELEASE`), which is what `scripts/release.sh` does.
Seeds 5 to 8 were placed and routed on the same netlist with `flow/pnr.sh`
after the first four placements, to have more than four chances of a seed
that routes within the session. The RTL is that of f2ab997, and the
image is synthesized without wide multiplexers since 17339cb.

## Netlist and placement

`flow/synth.sh` took 3.6 minutes and gave the netlist of 17339cb again
(synthesis key `04782ecefe7db132`): 47,145 LUT4, 6,274 CCU2C, 56,244
flip-flops, 638 TRELLIS_DPR16X4, 170 DP16KD and 106 MULT18X18D, with no
PFUMX or L6MUX21. It packs into 66,394 of 83,640 LUT sites (79%).

Seeds 1 to 4 placed in 10 to 12 minutes and seeds 5 to 8 in 12.5 to 14
minutes beside the first four routers. The placements of seeds 1 to 4 are
those of the earlier attempt at 17339cb to the last digit of wire and
estimate (`runs/impl-f2ab997.md`).

| Seed | HPWL after legalising | Wire after annealing | est_clk | eth_clk | cor_clk | ctl_clk | link_clk |
|---|---|---|---|---|---|---|---|
| 1 | 827,831 | 743,414 | 56.81 | 125.05 | 91.69 | 70.77 | 185.63 |
| 2 | 817,077 | 734,485 | 58.50 | 120.73 | 115.14 | 82.72 | 175.50 |
| 3 | 822,550 | 746,421 | 57.44 | 122.56 | 111.17 | 85.80 | 179.40 |
| 4 | 838,995 | 753,053 | 60.68 | 127.83 | 108.32 | 71.69 | 173.61 |
| 5 | 818,505 | 735,971 | 55.66 | 110.56 | 111.94 | 79.07 | 177.43 |
| 6 | 842,030 | 757,756 | 64.62 | 129.25 | 113.52 | 76.48 | 181.42 |
| 7 | 849,085 | 762,961 | 65.86 | 119.40 | 100.24 | 80.25 | 175.50 |
| 8 | 824,273 | 739,422 | 57.24 | 121.46 | 121.20 | 77.92 | 181.42 |

Placer estimates in MHz against 92.17, 125.00, 122.88, 61.44 and 150.01,
not routed figures. The rough walk of seed 1's placement
(`flow/place_paths.py`) puts its worst correction clock paths on the
control unit's crossing of the correction state, whose 30 hold registers
sit at (18, 2) with a clock enable made at (100, 35) (9.29 ns on the walk's
model against 8.14 ns).

## The other release targets

All ran at 7ae2bd7, three at a time, beside the eight routers, and ended in
about 75 minutes. Their figures are those of f2ab997 to the last digit.

| Target | Outcome | Figures |
|---|---|---|
| `acceptance` | passed | `ACCEPTANCE: all targets met` |
| `model`, `model-grant` | passed | group_msg 63,980 states, group_cycle 186,368, group_cycle_grant 233,664, no error; the planted copies caught |
| `ctl-model` | passed | table 142,884 states, history 1,344; both planted copies fail their assertion |
| `tb-full` | passed | 1,536 of 1,536 records equal to the model, worst latency 422.4 us |
| `tb-full-excite` | passed | 1,536 of 1,536 fresh, worst latency 429.1 us |
| `tb-coverage` | passed | line coverage of `rtl/` 96.4% (4,287 of 4,446 lines), target 90% |
| `tb-netlist` | passed | `tb_large_lag` on the mapped netlist; the planted run fails `est_model` 96 of 96 |
| `tb-netlist-smoke` | passed | `tb_smoke` on the mapped netlist; all 32 planted checks caught |
| `tb-netlist-cases` | passed | 27 of 27 CI cases on the mapped netlist |
| `ctl-ooc` | passed | ctl 102.24, est 144.47, cor 211.82, eth 198.18 MHz |
| `link-ooc` | passed | link 231.37, 238.38, 228.41, 228.21 MHz on seeds 1 to 4 (target 200) |
| `group-ooc` | passed | 137.85 MHz (target 123) |
| `ooc-out` | passed | correction transmitter 168.80 MHz (target 163.03), UDP streamer 166.78 MHz (target 166) |
| `est-extract-ooc` | passed | 127.55 MHz (target 123) |
| `est-pipe-ooc` | passed | 125.16 MHz (target 123) |
| `est-ooc` | failed | `jc_rls` 116.14 MHz against 123, the known miss |
| `est-pipe-long`, `est-pipe-live`, `est-pipe-netlist`, `extracttest-long`, `group-sim-long`, `link-io-trial`, `synth-units`, `sched-model`, `sched-candidates` | passed | |

    tb: 5364 correction frames, 1536 fresh, worst latency 429.1 us, peak backlog 117.9 us
    PASS line coverage of rtl/ 96.4%, target 90%
    27 of 27 cases passed on the mapped netlist
    ERROR: Max frequency for clock 'est_clk': 116.14 MHz (FAIL at 123.00 MHz)

## Routing

router1 ran on all eight seeds side by side, without timing weights, and
every seed routed: seed 2 after 12,059 s of router1 (3 h 21 min), the last
(seed 3) after 14,640 s. 38d0065's only routed seed had taken 16,088 s.
Each timing stage ran and each bitstream packed (`ecppack --compress`,
1.87 MB each). `flow/impl_report.py` then ran the hold check, the crossing
check and the path report on every seed.

| Seed | router1 s | est_clk | eth_clk | cor_clk | ctl_clk | link_clk | Hold, worst ns | Crossings |
|---|---|---|---|---|---|---|---|---|
| 1 | 12,703 | 66.84 | 109.45 | **115.05** | 73.46 | 160.31 | 0.327 | failed |
| 2 | 12,059 | 66.64 | 106.44 | 128.17 | 75.94 | 156.94 | 0.327 | passed |
| 3 | 14,640 | 67.94 | 107.04 | 133.01 | 74.10 | 150.13 | 0.408 | passed |
| 4 | 13,300 | 68.42 | 120.55 | 125.90 | 72.80 | 177.34 | 0.408 | passed |
| 5 | 13,248 | 64.65 | 107.50 | 126.41 | 73.09 | 160.31 | 0.408 | passed |
| 6 | 14,099 | 68.60 | 113.10 | 124.95 | 70.87 | 160.64 | 0.408 | failed |
| 7 | 13,626 | 66.01 | 112.68 | **109.93** | 68.49 | 161.37 | 0.408 | failed |
| 8 | 13,147 | 50.95 | 109.29 | 127.63 | 73.48 | 162.76 | 0.327 | failed |

Routed MHz against 92.17, 125.00, 122.88, 61.44 and 150.01. `ctl_clk` and
`link_clk` met on every seed, `cor_clk` on six of eight, `est_clk` and
`eth_clk` on none. The hold check passed on every seed (127,752 register
inputs, 1,444 crossing paths left to the crossing check). The crossing
check found all 1,069 endpoints that nextpnr times between clocks on every
seed.

## Ethernet clock and the failed crossings

Every seed misses `eth_clk` on the same paths, from the estimate queue's
read side through the UDP sender's packet choice:

    clock $glbnet$eth_clk: constraint 125.00 MHz, achieved 106.44 MHz, 21 failing endpoints   (seed 2)
         -1.395     12      8      0  udp_tx.est_queue -> udp_tx.est_queue
         -0.948      9      3      0  udp_tx.est_queue -> udp_tx.sender
    clock $glbnet$eth_clk: constraint 125.00 MHz, achieved 120.55 MHz, 1 failing endpoints    (seed 4)
         -0.295      1      8      0  udp_tx.est_queue -> udp_tx.est_queue

Seed 2's worst path is 1.65 ns of logic and 7.74 ns of routing: from the
queue's read pointer at (93, 11), 30 columns to the sender at (63, 17),
then seven LUTs between X62 and X65 into a register behind a carry chain
(the packet length, `32 + 24 * records`, made in the choice from the
queue head). The sender chose its packet straight from the queues' read
multiplexers, so the head word, the choice and the length and counter
adders were one path. The same path failed the crossing check on seeds 1,
6, 7 and 8: the raw queue's head is a LUT RAM word written in `est_clk`,
and its path through the choice took 16.080 to 16.196 ns against the
bound of two read periods (16 ns):

    FAIL: udp_tx.raw_queue.mem.0.0$DPRAM_COMB0 -> udp_tx.raw_queue.rd_pop_..._TRELLIS_FF_Q: 16.196 ns over bound 16.000 ns

On seed 5 three endpoints of the same read side also fail from the
Ethernet flush synchronizer through four LUTs (-0.725 ns).

807b6f4 registers both queue heads in the sender before the choice, which
now reads only its own flip-flops. A pop comes at the end of a packet's
data, 16 cycles before the next choice, so a copy never shows a popped
head. Out of context the streamer then reaches 169.26 and 187.69 MHz on
seeds 1 and 2 (166.78 and 163.00 before), its worst path the block RAM
output again, and the unit and CI tests pass. It has not been routed in the
image.

## Correction clock

Seeds 1 and 7 miss `cor_clk` on the control unit's crossing of the
correction state, whose 122-bit hold register the placer put with the
control unit at (18, 2), 80 columns from the logic that made its load
enable out of `src_load` (three LUT levels):

    clock $glbnet$cor_clk: constraint 122.88 MHz, achieved 115.05 MHz, 6 failing endpoints   (seed 1)
         -0.554      6      3      0  ctl.cor_state_xing.sync_ack -> ctl.cor_state_xing

The rough walk of seed 1's placement had named it (9.29 ns on its model).
83ed78a lets the hold register follow its source while the crossing is
idle, so its enable is made from the crossing's own `req` and `ack_s`, and
the bus seen at the destination does not change. It has not been routed
in the image either. A placement trial of seed 1 with 807b6f4 that put the correction side
of the crossing into the correction region instead raised its `cor_clk`
estimate from 91.69 to 121.37 MHz, but it would have stretched the hold
register's bus to the control unit (4.881 ns on seed 4 against its
8.138 ns bound) by the same 80 columns, so it was not kept.

## Estimator clock

`est_clk` reached 50.95 to 68.60 MHz, the best routed figures so far (66.23
before). The worst groups are the group schedulers and RLS wrappers, as
before (seed 4):

    clock $glbnet$est_clk: constraint 92.17 MHz, achieved 68.42 MHz, 861 failing endpoints
         -3.766    113     10      0  g_group[0].group.u_sched -> g_group[0].group.u_sched
         -3.071      2      8      0  g_group[0].group.u_sched -> g_group[1].group.u_sched
         -2.195     92      9      0  g_group[4].group.u_sched -> g_group[4].group.u_sched
         -1.471     11      8      6  g_group[3].group.u_sched -> g_share[3].share.u_corr

The correlator share unit's read grant is among them (1.471 ns on seed 4).
Seed 8 is low because its worst path, in group 0's scheduler, crosses 54
columns three times, between (100, 81) and (46, 80) (14.1 ns of routing
in those three nets), the pattern seen at 38d0065.

The picture of seed 4 is no longer kept; `runs/placement.png` is of seed 3
at 868d687 (`runs/place-868d687.md`). Its colours are these.

`flow/impl_report.py` draws one square per tile, coloured by the unit with
most cells there, with X left to right and Y downwards. Magenta is the
shared pipeline, cyan group 7 with its own core, dark teal the shared
correlators along the bottom, red the link receiver, brown the extraction
unit, dark grey the control unit, black the output units at the RGMII and
correction pins, and the other colours groups 0 to 6.

## Outcome

Release 1.0 is not reached. The release needs every clock on the committed
seed and one other; with `est_clk` a listed miss after three attempts,
`eth_clk` still fails on all eight seeds, and `cor_clk` and the crossing
check fail on some. The fixes of both causes (807b6f4, 83ed78a) came after
the run and need the next place and route.

Not checked here: the placement of 807b6f4 and 83ed78a was not routed, and
the trial placement above is the only one of the eth fix (seed 1, placer
estimate `eth_clk` 124.95 MHz, rough walk 8.60 ns on the sender's checksum
sum, with the region change that was dropped).
