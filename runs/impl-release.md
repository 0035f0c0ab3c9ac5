# The release image: reset tree, trial placements and four routed seeds

The image at cde321c placed on four seeds but was never routed
(`runs/impl-route.md`). Before routing the release, we walked the placement of
its seed 1 with `flow/place_paths.py` (coarse delay model, not a timing
result) to see what the placer had made of each clock.

| Clock | Target ns | Worst on the walk ns | Worst unit pairs |
|---|---|---|---|
| `est_clk` | 10.85 | 13.31 | `clocks` to `extraction` (59 endpoints), `g_group[2].rls` to its scheduler (36), `clocks` to `udp_tx` (90), `clocks` to `cor_tx` (32) |
| `cor_clk` | 8.14 | 8.96 | `cor_tx.drops`, Gray to binary through 15 LUTs in a row; a carry chain of the correction region |
| `eth_clk` | 8.00 | 8.96 | `udp_tx.raw_drops`, the same ripple |

    13.31 ns to extraction.step_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.LSR (4, 2)
         0.50  (21, 27)  est_rst_n
         5.87  (60, 74)  clocks.est_rst_n_LUT4_D_Z

Four of the five worst estimator pairs were the one net from the reset
synchronizer to every reset flip-flop of the domain, through one inverter in
the middle of the die. The worst path of both output clocks was
`jc_count_sync`, whose per-bit Gray reduction synthesis had shared into a
ripple. The link receiver's frame header also reached the TDD capture logic
in the correction region, across the die, through five levels (11.57 ns).

## Changes

- ce04dfa: one `jc_reset_leaf` flop per unit for `est_rst_n` (28), and two
  each for `cor_rst_n` and `eth_rst_n`, every leaf kept through synthesis and
  released one cycle after its root (clocks chapter, Reset tree).
  `jc_count_sync` converts in two registered steps. The control unit
  registers the frame header once before the TDD capture logic.
- c95f66f: two more placement regions keep the correction leaves and the UDP
  streamer's Ethernet leaf at their pins (below).

The netlist of the release run at ce04dfa has 47,327 LUT4, 56,236 flip-flops,
6,268 CCU2C, 170 DP16KD and 106 MULT18X18D. It holds all 32 leaf flops: 28
flip-flops with a constant data input have their reset pin on the estimator
synchronizer's inverter, and the four correction and Ethernet leaves are
`cor_ctl_leaf.q_TRELLIS_FF_Q`, `cor_ctl_leaf.q_TRELLIS_FF_Q_LSR_TRELLIS_FF_LSR`,
`eth_ctl_leaf.q_TRELLIS_FF_Q` and `phy_reset_n_LUT4_Z_C_LUT4_D_Z_TRELLIS_FF_LSR`.
A first synthesis with `keep` on the leaf's signal instead of its process
merged the 28 estimator leaves into one.

`make test` passed at ce04dfa on this machine: 168 passed, 0 failed.

## Trial placements

Seeds 1 and 2 were placed twice from the same netlist (RTL as ce04dfa without
the header register), with the regions of main and with a region per group.

**Regions of main.** Both seeds placed. The placer's estimates fell against
cde321c, and the walk showed why the output clocks still failed: the
correction root reaches only two leaves, so nothing pulled them to their
loads, and seed 1 had them at X17, Y8, about 100 columns from the correction
pins.

    9.23 ns to ctl.tdd_unit.tdd_TRELLIS_FF_Q_24.LSR (101, 29)
         0.50  (17, 8)  cor_ctl_rst_n
         8.09  (119, 29)  cor_ctl_leaf.q_LUT4_D_Z

c95f66f adds the `cor_leaf` and `udp_leaf` regions for these cells. The
estimator root reaches 28 leaves spread over the die, and its leaves moved to
their loads: no reset path is among the walk's worst estimator pairs.

**A region per group.** Each group's scheduler, buffer logic and RLS wrapper
(about 4,000 cells) was given the columns of its window buffers, three more
on each side and Y40 to Y93, because the walk of cde321c had group 2's
scheduler and wrapper crossing 30 columns three times in one path. The static
placer's global placement ended with about 7% more wire than without the
regions (688,099 against 644,314), and its strict legaliser then ran for 25
minutes on both seeds without a line of output, against under a minute
without the regions. We stopped both. The heap placer with the same regions
stopped in its first legalisation:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1407$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts

That cell heads the correction framer's carry chain in the correction region,
which the group regions do not touch, so the heap run says nothing about the
group regions themselves.

| Seed | Regions | est | eth | cor | ctl | link |
|---|---|---|---|---|---|---|
| 1 | main's | 40.69 | 112.79 | 87.70 | 49.54 | 154.58 |
| 2 | main's | 39.54 | 116.01 | 108.83 | 46.26 | 153.12 |
| 1, 2 | per group | not placed | | | | |

Placer estimates in MHz. They are not routed figures: main's seed 1 at
07f236a placed at an estimated 61.82 MHz for `est_clk` and routed at 65.66.

## The release run

The release ran from a clean clone at c95f66f in an empty build folder,
`make -k pnr-seeds` in one make and the other release targets in a second
(`make -k -j3 ...`), because under one `make -j4 release` the seeds waited
for a job slot behind the unit runs. `make release` now does the same
(`scripts/release.sh`, d99053e). The RTL, tests and model of c95f66f are
those of ce04dfa.

Placement, 66,586 of 83,640 LUT sites (79%), 56,236 flip-flops, 638 RAMW,
170 DP16KD and 106 MULT18X18D:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| est | 92.17 | 52.36 | 45.13 | 45.77 | 46.84 |
| eth | 125 | 97.59 | 118.72 | 122.16 | 118.68 |
| cor | 122.88 | 95.49 | 94.38 | 91.49 | 87.70 |
| ctl | 61.44 | 52.93 | 56.77 | 57.12 | 61.09 |
| link | 150 | 159.16 | 203.05 | 192.23 | 169.18 |

On the walk of seed 1 the correction clock's worst path is 8.96 ns (one
endpoint, a carry chain in the correction region), the Ethernet clock's 7.91 ns and the control
clock's 11.24 ns against 16.27. The estimator clock's worst pairs are now
inside the groups: group 0's scheduler (15.50 ns, its cells between X39 and
X88 while its buffers sit at X78 to X93), group 0's and group 1's wrappers
(15.41 and 13.73 ns) and group 4's scheduler (13.22 ns).

The picture of this placement is no longer kept; `runs/placement.png` is of
seed 3 at 868d687 (`runs/place-868d687.md`).

Each tile of that picture was coloured by the unit with most cells there, from
`flow/impl_report.py`. X runs left to right and Y down, so the RGMII pins are
at the top and the correction pins on the right. Magenta is the shared
pipeline, cyan group 7 with its own core, teal the shared correlators at the
bottom, brown the extraction unit, red the link receiver and the other
colours groups 0 to 6.

## The other release targets

The second make ran every release target but `pnr-seeds` at c95f66f (its
files other than the region script and documents are those of ce04dfa),
three at a time, beside the routers. Excerpts:

    ACCEPTANCE: all targets met
    group_msg: no error, 63980 states, 1417260 rules fired in 8s (8 s)
    group_cycle: no error, 186368 states, 15511808 rules fired in 118s (118 s)
    group_cycle_grant: no error, 233664 states, 23869248 rules fired in 232s (232 s)
    tb: 5367 correction frames, 1536 fresh, worst latency 422.4 us, peak backlog 117.9 us
    tb: 5364 correction frames, 1536 fresh, worst latency 429.1 us, peak backlog 117.9 us
    | total | 4270 | 4427 | 96.5% |
    PASS line coverage of rtl/ 96.5%, target 90%
    planted run: exit 1, 1 est_model failure line

The planted Murphi copies and the control models failed as they must. The
mapped-netlist runs `tb-netlist` (`tb_large_lag`) and `tb-netlist-smoke`
(`tb_smoke`) passed with their planted runs failing. Three targets failed:

| Target | Outcome | Cause | After |
|---|---|---|---|
| `est-ooc` | `jc_rls` 116.14 MHz against 123 | The group estimator's known miss (`runs/rls-core-timing.md`) | open |
| `synth-units` | stopped: "submodule jc_extract_queue ... belongs to no unit" | The unit table had no row for the request queue added last round | 2e9b94c adds it and the reset leaves; passed at 52ac81d |
| `est-pipe-long` | seed 3: 22,796 mismatches, all group 1 | The testbench gave group 1's reference core its power-up INIT in cycle 0, before the retimed core's phase copies were valid (`runs/core-hold.md`) | 1fb0a2b waits seven cycles; seeds 2 to 4 passed at 52ac81d |

## Routing did not finish

The four routers (router1, no timing weights, as in `flow/pnr.sh`) ran side
by side with the other release targets and the CI run. Arcs left in router1's
queue, against the same seeds of cde321c in the last session:

| Routing time s | Seed 1 | Seed 2 | Seed 3 | Seed 4 | cde321c, seed 1 |
|---|---|---|---|---|---|
| 900 | 182,478 | 180,410 | 189,930 | 183,142 | about 167,000 |
| 1,800 | 153,332 | 149,239 | 154,109 | 149,790 | about 125,000 |
| 2,700 | 138,402 | 128,372 | 136,590 | 134,668 | about 100,000 |
| 3,600 | 128,113 | 118,630 | 127,488 | 124,912 | about 82,000 |
| 4,240 | stopped | 113,215 | stopped | stopped | |

cde321c itself had 63,000 arcs left after 5,600 s and was not finished
either. At 4,000 s the queue of this netlist fell by 6,000 to 7,000 arcs in
650 s on every seed, so the routers would have needed several more hours, past
the end of the session. We stopped seeds 1, 3 and 4 at 3,970 s and seed 2,
alone on the machine, at 4,240 s, where it still fell by only about 5 arcs a
second. This release has no routed figure, no hold figure and no crossing
check, and its bitstreams were not packed.

## Why this netlist routes more slowly

The placements of this netlist carry more wire than those of cde321c. The
static placer's global placement is about as long (644,000 to 689,000 half
perimeter against 639,000), but its strict legaliser moves the cells further,
and annealing does not win it back:

| Netlist, seed 1 | After legalising | After annealing |
|---|---|---|
| cde321c (one estimator reset net) | 796,772 | 711,176 |
| ce04dfa without the header register, main's regions | 871,998 | 777,386 |
| ce04dfa, release regions | 886,182 | 803,376 |

The two flip-flops of a slice share one reset input. With 28 estimator
reset nets in place of one, flip-flops of different units can no longer share
a slice, so the legaliser has fewer places for each. That is our reading; the
trial below tests it. An earlier attempt with 23
copies of the estimator reset (8737d4d, `runs/impl-route.md`) made the heap
placer's first iteration ten times slower and was taken out for that reason.

## Trials after the release run

All on seed 1, placement only, with the netlist named.

| Trial | Netlist | Regions | After legalising | After annealing | Placer est / eth / cor / ctl / link MHz |
|---|---|---|---|---|---|
| release | ce04dfa | c95f66f | 886,182 | 803,376 | 52.36 / 97.59 / 95.49 / 52.93 / 159.16 |
| P1 | ce04dfa with the 28 estimator leaves wired through | c95f66f | 800,508 | 711,593 | 49.03 / 120.64 / 112.63 / 61.56 / 148.88 |
| P2 | no leaves at all, the correction synchronizer in the correction region | c95f66f less the leaf regions | 796,999 | 714,659 | 50.21 / 116.29 / 95.49 / 68.92 / 174.67 |
| C | ce04dfa | c95f66f, groups 0 and 4 each in 45 to 50 columns, Y30 to Y93 | 866,328 | 780,275 | 53.80 / 136.56 / 109.79 / 67.03 / 193.54 |
| A | ce04dfa | c95f66f, group 0's scheduler and wrapper in X75 to X96, Y40 to Y93 | stalled | | |
| B | ce04dfa | c95f66f, group 0's scheduler alone in X77 to X94, Y60 to Y93 | stalled | | |

P1 puts the wire back where cde321c had it (796,772 and 711,176), so the
estimator leaves alone cost the 11%. 74048a9 takes them out and keeps the
correction and Ethernet leaves, whose domains are small. Without the
estimator leaves synthesis names the streamer's Ethernet leaf differently, so
the `udp_leaf` region found no cells and was dropped; the Ethernet root also
drives the PHY reset pad, which holds it near the RGMII pins.

The strict legaliser stalled (no output for 10 minutes, stopped) with a
region of 18 to 22 columns for one group, even for its scheduler alone
(about 1,100 cells in 600 tiles), as it had for 25 minutes with a region per
group. Regions of 45 to 50 columns legalised, cut 3% of the wire and raised
every estimate, but kept group 0's scheduler spread from Y35 to Y87 inside
its region (15.32 ns on the walk). A floorplan of the groups therefore needs
either regions the legaliser accepts that are still tight enough to matter,
or another way to keep a group together.

## Not run or not finished

- No routed figure, hold figure, crossing check or bitstream for this
  release's netlist; the release targets other than `pnr-seeds` ran.
- The release targets `est-ooc` (group estimator, known miss), `synth-units`
  (its unit table lacked the extraction queue, fixed in 2e9b94c and passed on
  the rerun) and `est-pipe-long` (testbench fault, fixed in 1fb0a2b and passed
  on the rerun, `runs/core-hold.md`) failed in the release run.
