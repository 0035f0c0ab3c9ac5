# Placement of the mended image: flop control sets and reset blocks

The netlist of 881dd2d placed on none of eight seeds: the static placer's
strict legaliser ran without end. This round found the cause, mended it in
synthesis, kept the reset paths between clocks in small blocks, and took in
the mixed-load rule of 24aff0f. All runs below are on this machine with
nextpnr-ecp5 0.11.1 and the flow options of `flow/pnr.sh`.

## Cause of the legaliser stall

Every flop of an ECP5 logic tile must share one clock, one LSR net and one
LSR mode (nextpnr's `Arch::slices_compatible`), so each set of clock and LSR
takes whole tiles. `synth_ecp5` maps a synchronous reset onto LSR, and the
netlist of 881dd2d had 419 such sets, 303 of them of at most eight flops
(`flow/ctrl_sets.py`). The static placer spreads the flops evenly, so after
global placement every one of the 10,455 logic tiles held some flops. The
strict legaliser takes cells by size and then in reverse order of their
names, which leaves the reset synchronizers and the one-flop first stages
(`board_reset_n`, `clocks.*`, `cor_*`, `ctl.*`) to the end. When such a set
needs a tile and no tile is free of flops, the legaliser's loop for that
cell has no exit (`StaticPlacer::legalise_placement_strict`). Inspecting
stalled processes through their embedded Python showed the count of
unplaced cells flat for minutes (for example 1,104 to 1,106), no flop-free
tile, and the cells of one set displacing each other. The estimator reset's
DCCA plays no part: no placement rule looks at global nets.

## Trials

Placement trials of the flow's place step. "Stalled" means the strict
legaliser's count of unplaced cells stayed flat for minutes, read from the
running process, or it ran far beyond the three minutes that a legalisation
takes when it finishes.

| Netlist | Regions | Seeds | Outcome |
|---|---|---|---|
| 881dd2d, 27 LUT loads of the DCCA moved to its input | unit and sum regions | 1 to 4 | seed 1 placed in 1,018 s (HPWL 814,290); 2 to 4 stalled |
| 881dd2d, 12 data loads moved | with reset boxes | 1 to 4 | all stalled |
| 881dd2d as built | unit and sum regions | 1 | stalled |
| `-minsrst 16` (125 sets) | unit and sum regions | 1, 2 | stalled, 2 flop-free tiles |
| `-minsrst 256` (70 sets) | unit and sum regions | 1, 2, 3 | left the legaliser, 21 to 38 flop-free tiles |
| no synchronous reset on LSR (66 sets) | unit and sum regions | 1, 2, 3 | placed in 1,011 to 1,420 s |
| 881dd2d, fixed sites for the first stages | | 1, 3 | stalled |
| `-minsrst 16`, fixed sites | | 1 to 4 | 3 and 4 legalised, then nextpnr aborted in the annealing; 1 and 2 stalled |
| no synchronous reset on LSR, fixed sites | | 1, 2 | both legalised, then aborted in the annealing |
| 3594158 (`-minsrst 256`), blocks from single bels and a region of the rest | | 1 to 4 | all stopped at the legaliser's first cells, 103,204 unplaced for minutes |
| a0822a7, rectangular blocks outside the unit regions | | 1 to 4 | all stopped at the first cells (102,902 unplaced) |
| 1c9b1ff, the same with the flops' data-input LUTs in the blocks | | 1 to 4 | all stalled in the tail (1,572 to 2,360 unplaced) |
| 781e13a, blocks that no other cell may share, with those LUTs | | 1 to 4 | all four placed |
| 22af87e, no reset blocks | | 1 to 4 | all four placed; router1 stopped on every seed (below) |

The abort is nextpnr's `Assertion failure: slot == nullptr` (ECP5
architecture header) at the first annealing iteration after the static
placer. A small design with seven fixed flops in a slice's first flop site
gave it on three seeds of three. The stops at the first cells came from the
packer's LUT-and-flop pairs: the write-side first stages of the queues were
in a block and the LUTs that drive their data inputs in the unit regions.

On 22af87e router1 stopped on every seed with one unroutable arc into a LUT
whose other input read the estimator reset's global line as data:

    Warning: Failed to find a route for arc 0 of net udp_tx.est_pack.desc_full_LUT4_Z_B[0].
    ERROR: Routing design failed.

(seeds 1, 2 and 4; seed 3 on `udp_tx.raw_queue.wr_live_LUT4_B_Z_TRELLIS_FF_DI_Q[1]`
into `udp_tx.raw_copy`). The global line had driven such LUTs at 868d687
too, where seed 3 routed; the extra LUTs of `-minsrst 256` moved them.

## Fix

- `flow/synth.sh`, `mk/netlist.mk` and `mk/top.mk` run `synth_ecp5`'s own
  flop mapping step with `dfflegalize -minsrst 256`, which keeps a
  synchronous reset on LSR only where at least 256 flops share it. The image
  has 70 sets, none synchronous with eight flops or fewer, at a cost of
  4,604 LUT4 (42,804 to 47,408; 65,643 TRELLIS_COMB, 78.5%).
- `flow/regions.py` keeps each reset path between clocks (first stage, the
  other clock's flops, the LUTs between them), every other set of at most
  eight flops with an asynchronous reset of its own, and the LUTs that drive
  those flops' data inputs in two blocks that no other cell may share.
- `flow/global_loads.py` (pre-pack) moves the LUTs that read a DCCA's output
  as data (12 here) to its input net.
- `flow/reset_reach.py` measures the reset paths on the placed netlist. On
  the placement of seed 1 in the first row above, with the unit regions
  alone, 31 paths spread over more than 20 tiles, the widest over 145, and
  on the four placements of 487fd5c (22af87e with the data loads moved, no
  blocks) it fails with 23 to 37 tiles. On the four placements of 261e181 it
  passes, the widest path 7 or 8 tiles.
- CI: `ctrl-sets-top` and `ctrl-sets-top-bad`, `flow-reset-reach`,
  `regions-reset-bad`.

## Results of 261e181

`make pnr-seeds` in a clean clone of 261e181 (netlist key 49d593b978f356d4,
the RTL of 24aff0f with the mixed-load rule).

Placement took 20 to 26 minutes on every seed (seeds 2, 4, 3 and 1 in that
order). Placer estimates before routing:

| Seed | HPWL after legalising | est_clk | eth_clk | cor_clk | ctl_clk | link_clk | Reset reach |
|---|---|---|---|---|---|---|---|
| 1 | 773,915 | 63.63 | 97.59 | 139.16 | 55.09 | 181.42 | 8 tiles |
| 2 | 779,140 | 56.51 | 100.63 | 140.15 | 55.66 | 194.36 | 7 tiles |
| 3 | 776,099 | 64.01 | 98.78 | 140.15 | 63.30 | 164.74 | 8 tiles |
| 4 | 785,703 | 60.54 | 98.78 | 150.88 | 57.63 | 192.23 | 7 tiles |

router1, arcs left:

| Seed | about 600 s | about 2,400 s | about 5,200 s | last reading |
|---|---|---|---|---|
| 1 | 203,946 (357 s) | 65,265 (2,079 s) | 21,317 (4,982 s) | routed at 8,417 s |
| 2 | 134,061 (686 s) | 44,019 (2,473 s) | 13,270 (5,292 s) | 705 at 8,724 s |
| 3 | 147,181 (556 s) | 36,809 (2,326 s) | 4,767 (5,156 s) | routed at 5,951 s |
| 4 | 152,173 (596 s) | 48,630 (2,368 s) | 18,350 (5,199 s) | routed at 7,683 s |

Seed 2 was stopped with the round, so the gate of `make pnr-seeds` did not
run. Seed 1 (committed): `cor_clk` 160.13, `ctl_clk` 63.36, `eth_clk`
135.69, `link_clk` 190.08 MHz met, `est_clk` 70.22 MHz (release 1.0's seed
1: 59.09), hold check PASS, cdc check PASS (the 868d687 path 3.080 ns
against 8.138 ns), reach 8 tiles, bitstream packed.

Seed 3 (`flow/impl_report.py`):

    $glbnet$cor_clk                                  122.88       147.67  met
    $glbnet$ctl_clk                                   61.44        73.01  met
    $glbnet$est_clk                                   92.17        63.81  FAILED
    $glbnet$eth_clk                                  125.00       125.80  met
    $glbnet$link.link_clk                            150.01       175.72  met
    hold check: PASS
    cdc check: PASS
    18 first stages, longest fabric path 8 tiles, limit 20

- Hold: worst 0.408 ns on 122,244 register inputs.
- Crossings: 1,074 endpoints timed by nextpnr between clocks, all found;
  3,830 crossing paths in 85 buses; 63 reset paths into 44 flops, 18 of
  them first stages. The path over its bound at 868d687 now reads
  `clocks.ctl_sync.chain_TRELLIS_FF_DI -> ctl.cor_pair.b_first: 3.529 ns,
  bound 8.138 ns`. The longest into a first stage is 5.290 ns against
  10.849 ns.
- Bitstream packed.
- `est_clk` fails on 1,013 endpoints, worst group 0's scheduler (-4.822 ns,
  12 levels) and group 3's wrapper (-3.581 ns).
- `eth_clk`'s worst path (7.949 ns) is the Ethernet configuration crossing's
  destination: `ctl.eth_cfg_bus.sync_req.meta` at X14/Y25, one LUT at
  X23/Y5, 4.961 ns of routing to `ctl.eth_cfg_bus.dst_data` at X102/Y19.

Seed 4: `cor_clk` 170.50, `ctl_clk` 72.25, `eth_clk` 128.06, `link_clk`
187.27 MHz met, `est_clk` 65.38 MHz (release 1.0's seed 4: 57.36), hold
passed (worst 0.408 ns), bitstream packed, reach 7 tiles. The crossing check
failed on nine reset paths, all into first stages whose clear LUT reads the
estimator reset's global line:

    FAIL: clocks.est_rst_level_n -> cor_tx.queue.rd_first: reset 8.761 ns over bound 8.138 ns into a first stage
    FAIL: cor_tx.queue.wr_first_DI_LUT4_Z_D -> cor_tx.queue.rd_first: reset 8.401 ns over bound 8.138 ns into a first stage
    FAIL: clocks.est_rst_level_n -> link.core.fifo.wr_first: reset 8.667 ns over bound 6.666 ns into a first stage
    FAIL: link.core.fifo.rd_release -> link.core.fifo.wr_first: reset 8.307 ns over bound 6.666 ns into a first stage
    FAIL: clocks.est_rst_level_n -> udp_tx.est_queue.rd_first: reset 8.761 ns over bound 8.000 ns into a first stage

(names shortened; also `udp_tx.est_queue` from its release flop, the UDP
flush and both paths into `udp_tx.raw_queue.rd_first`). The path over its
bound at 868d687 reads 6.440 ns here. Every cell of these paths is within 7
tiles, so the delay is in the routing of the clear LUT, which the global line
enters, and its LSR net; the cause in the router was not found this round.

Against release 1.0's seed 3 (`runs/release-715ac5e.md`): `est_clk` 63.81
against 62.01 MHz, `eth_clk` 125.80 against 146.93, `cor_clk` 147.67
against 152.35, `ctl_clk` 73.01 against 67.70, `link_clk` 175.72 against
172.38.

![Placement, 261e181 seed 3](placement.png)

The two reset blocks show as the empty rectangles on the left edge and
right of centre. The picture was looked at only to check that it was drawn.

## Other release targets

In a clean clone of 1c9b1ff (same RTL and synthesis as 261e181):
`tb-full` 1,536 fresh corrections, worst latency 422.4 us; `tb-full-excite`
429.1 us; `tb-lag-move-long` 0 of 1,568 records beyond the targets;
`tb-netlist` passes `tb_smoke` and `tb_large_lag` on the mapped netlist and
its planted run fails; `tb-netlist-smoke` catches its planted checks.
`tb-coverage` gives 95.8% line coverage of `rtl/` (4,561 of 4,762 lines);
`tb-netlist-cases` passes 28 of 28 CI cases on the mapped netlist.

CI: `.ci/run` at 3594158 gave 205 passed, 0 failed in 31 minutes beside
eight placements; at 30c715d, 205 passed, 0 failed in 33 minutes beside
four routers and the testbenches above.

## Not done

- Seed 2 of 261e181 has no routed figures.
- The nine reset paths over their bounds on seed 4 are not mended.
- No region for the control unit's Ethernet-side configuration logic, which
  holds `eth_clk` to 0.8 MHz of margin on seed 3.
- The 15 LUTs that form resets from the estimator reset's global line stay
  on it; the router fault seen on 22af87e could reach one of them, and on
  seed 4 the paths through them miss their bounds.
- `synth-units`, the unit out-of-context runs and the lockstep runs other
  than `est-lockstep` were not run this round. `make acceptance` and
  `est-lockstep` ran with the mixed-load rule (`runs/load-slots.md`).
