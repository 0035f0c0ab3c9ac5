# jocassee-cal

Calibration tracker for a 32-chain massive-MIMO radio unit, on an
LFE5U-85F-8BG756. It receives capture windows from the front-end ASIC over ten
LVDS lanes, fits each chain's gain, phase and fractional delay with an RLS
estimator on every sample, returns corrections within 0.5 ms and streams
estimates and raw windows as UDP over RGMII.

The specification, interface, pin plan, review table and verification plan are
under `doc/` (reStructuredText, start at `doc/index.rst`).

## Test command

    make test

`.ci/run` installs what the tests need and runs this command. It runs every CI
test six at a time and closes with a pass and fail count. A test listed in
`tests/known_failures.txt` is reported as a known failure with its reason and
does not fail the run, and a listed test that passes does. The list is
empty since ec9bb20. At 30c715d, `.ci/run` in a clean clone with an empty
HOME gave 205 passed and 0 failed in 33 minutes, beside four routers and the
top-level release testbenches (`runs/place-a0822a7.md`).

## Other targets

| Target | What it does |
|---|---|
| `make cmodel` | C++ bit-exact model, its tests and tools (`jc_host`, `jc_sched`, `est_trace`) |
| `make acceptance` | Model acceptance runs: 200 step runs, partial loads, lags, idle, lag moves, load changes, one hour of traffic (about 40 minutes) |
| `make sched-model` | Scheduling model table: latency, backlog and lost windows over DDDSU bursts |
| `make model` | Murphi checks of the window buffer protocol (needs the `rumur` package) |
| `make model-grant` | The cycle model with the correlator's start waiting for its grant (about 5 minutes) |
| `make ctl-model` | Murphi checks of the configuration table commit and the history freeze |
| `make tb-lag-move-long` | The top-level lag move case with the default hold of 16 windows over 84 events |
| `make tb-full`, `make tb-full-excite`, `make tb-coverage` | Full-length top-level runs with DDDSU bursts (noise windows, and exciting windows that every job extracts), and line coverage over the CI cases and both full runs |
| `make tb-netlist`, `make tb-netlist-smoke` | Top-level cases `tb_large_lag` and `tb_smoke` on the fully mapped netlist (about 22 minutes together on two cores) |
| `make tb-netlist-cases` | Every top-level CI case on the same mapped netlist, one make job each |
| `make synth-units` | Whole-design synthesis with the hierarchy kept, cells per unit |
| `make est-lockstep` | `jc_rls` of an earlier commit (`EST_LOCKSTEP_REF`, 24aff0f by default) beside the tree's under the plans of `est-jobseq` and `est-lag-limit`, with its own core and with the core outside as in groups 0 to 6, every output compared in every cycle (needs the git history) |
| `make core-lockstep` | `jc_rls_core` of an earlier commit (`CORE_LOCKSTEP_REF`, 554de45 by default) beside the tree's on random slots, every output compared in every cycle, after proving the core's carry-chain roundings equal to the plain sums (needs the git history) |
| `make est-pipe-lockstep` | The shared pipeline of an earlier commit (`PIPE_LOCKSTEP_REF`, 554de45 by default) beside the tree's, RTL and elaborated netlist, every output compared in every cycle (needs the git history) |
| `make group-lockstep` | The group RTL of an earlier commit (`GROUP_LOCKSTEP_REF`, 554de45 by default) beside every `jc_group` and `jc_group_share` of the group smoke, pair and share testbenches and four top-level cases, every output compared in every cycle (needs the git history) |
| `make ctl-lockstep` | `jc_ctl` of an earlier commit (`CTL_LOCKSTEP_REF`, 554de45 by default) beside the tree's under `tb_ctl`, every output compared at every edge of every clock, and its register file beside the tree's under random requests, resets and inputs (needs the git history) |
| `make shift-equiv` | Proof that `jc_rls_shift` equals an earlier commit's (`SHIFT_REF`, d5cf7c6 by default) from any register state, with its carry cells and with the Verilator sum (needs the git history) |
| `make pnr SEED=n`, `make pnr-seeds` | Place and route of the whole image, report, crossing check, hold check on routed delays, failing paths by unit, placement picture; `pnr-seeds` fails unless every seed is reported and the committed seed (1) and one other pass; a placement stops after `PNR_PLACE_MINUTES` (45) |
| `make congestion SEED=n` | router2's congestion maps of a seed's placement, summed by blocks of the die with the units placed in the hottest ones (stopped after `CONG_MINUTES`, 60 by default) |
| `python3 flow/place_paths.py PLACED.json CLOCK` | Rough path listing by unit from a placed netlist (nextpnr prints paths only after routing) |
| `make link-ooc`, `group-ooc`, `est-ooc`, `est-pipe-ooc`, ... | Each unit timed alone out of context |
| `make release` | Every long run above, with the seeds' place and route in a make of its own beside the others, which run at nice 10 (`scripts/release.sh`); needs the `rumur` package |

Every result can be rebuilt from the committed files with `make release` and
`make test`. Stages are redone when the content of their inputs changes.

## Status

Each figure below names the run record it comes from, and each record names
the commit it was made on.

**Release 1.0 is the RTL of 715ac5e**, marked in this README at the
commit that carries it. Its figures come from the release run at 715ac5e
(`runs/release-715ac5e.md`): seeds 1 (the committed seed) and 2 meet
`eth_clk` (137.97 and 145.79 MHz), `cor_clk` (151.98 and 163.64),
`ctl_clk` (64.65 and 72.14) and `link_clk` (192.42 and 178.92), with
hold passing (worst 0.408 ns) and the crossing check passing with all
1,059 endpoints found. Seed 3 meets them too. Seed 4 passes hold and the
crossing check but misses `cor_clk` (114.06 MHz, known issues). `est_clk`
is missed on every seed (59.09 and 53.65 MHz on seeds 1 and 2), the known
issue that three attempts have not closed. Every other release target passed at 715ac5e except
`est-ooc`, the same miss out of context. `.ci/run` in a clean clone of
715ac5e with an empty HOME passed 177 of 177.

Release 1.0's routed figures come from one run and have not been
reproduced from a clean checkout. A clean `make release` at fcd27bb (the
RTL of 715ac5e) on another machine of this kind reproduced every other
figure, but all four routers reached the flow's 5 h limit with 23,815,
22,886, 20,715 and 30,737 arcs left, so `pnr-seeds` and `make release`
failed with no routed figure. A clean place and route of fcd27bb on this
machine kind gave the release run's placements to the last digit, and its
four routers also reached the limit, with 24,020 to 36,483 arcs left
(`runs/route-fcd27bb.md`).

The RTL on main has changed since release 1.0 (the dual-clock FIFO flush,
the reset pairs of every crossing, the SPI target's reset rule, the
lag-move settle rules and the restart after a change of load). With those
fixes alone (d5cf7c6) the image packed into 73,470 LUT sites (87.8%), and
neither placer legalised it. Eight cuts with every output unchanged, each
checked against the commit before it by a proof or a lockstep run, brought
it to 60,920 LUT sites at 57b1da0 (`runs/place-cbf8382.md`,
`runs/place-57b1da0.md`), but that image routed hardly faster: router1
spent 55% of its search on the shared pipeline's products, which ran 40 to
60 columns from their multipliers to their adders, and 10% on the estimator
reset, one LUT driving 8,473 reset inputs on fabric wires.

**The mended RTL places again, with every reset path between clocks kept
within a few tiles** (`runs/place-a0822a7.md`). The static placer's
strict legaliser stalled because every flop of an ECP5 tile must share its
clock and LSR: `synth_ecp5` put each small synchronous reset on LSR (419
flop sets at 881dd2d, 303 of at most eight flops), the placer left no tile
free of flops, and the last small sets searched without end. The image is
now synthesized with synchronous resets on LSR only where 256 flops or more
share them (70 sets, 4,604 more LUT4, 65,643 TRELLIS_COMB or 78.5%), the
reset paths between clocks and the small asynchronous reset sets sit in two
blocks of tiles that no other cell may share, and the LUTs that read the
estimator reset's global line as data read its buffer's input instead.
`make pnr-seeds` in a clean clone of 261e181 (the RTL of 24aff0f with the
mixed-load rule, netlist key 49d593b978f356d4; main's flow files differ from
it only in comments) placed all four seeds in 20
to 26 minutes, and on every placement each reset path into a first stage
spans at most 8 tiles (`flow/reset_reach.py`; 23 to 37 tiles on the same
netlist without the blocks, 145 with the unit regions alone at 881dd2d).
Seed 3 routed in 5,951 s and meets `eth_clk` (125.80 MHz), `cor_clk`
(147.67), `ctl_clk` (73.01) and `link_clk` (175.72), passes hold (worst
0.408 ns on 122,244 inputs) and the crossing check (all 1,074 endpoints that
nextpnr times between clocks found, 63 reset paths, the worst into a first
stage 5.290 ns against 10.849 ns), and its bitstream packed. The path that
was 57 ps over its bound on seed 3 of 868d687, from the control
synchronizer into the correction side of the control unit's correction
pair, is 3.529 ns against 8.138 ns. It misses `est_clk` (63.81 MHz), the
known issue, its worst paths in group 0's scheduler (-4.822 ns, 12 levels)
and group 3's wrapper. Against release 1.0's seed 3 (`runs/release-715ac5e.md`):
`est_clk` 63.81 against 62.01 MHz, `eth_clk` 125.80 against 146.93,
`cor_clk` 147.67 against 152.35, `ctl_clk` 73.01 against 67.70,
`link_clk` 175.72 against 172.38. `eth_clk` lost most: its worst path is
the Ethernet configuration crossing's destination, from the synchronized
request at X14 through one LUT at X23 to the held bus's load enables at
X102 (7.95 ns against 8 ns), because the control unit's Ethernet-side logic
has no region and this placement spread it across the die.
Seed 4 routed in 7,683 s and meets `eth_clk` (128.06 MHz), `cor_clk`
(170.50), `ctl_clk` (72.25) and `link_clk` (187.27), passes hold (worst
0.408 ns) and packed its bitstream; `est_clk` reaches 65.38 MHz (57.36 on
release 1.0's seed 4). Its crossing check fails on nine reset paths into
the first stages that take the estimator reset from its global line through
a LUT (the correction, UDP and link queues and the UDP flush): 8.307 to
8.761 ns against bounds of 6.666 to 8.138 ns, although each path lies within
7 tiles (known issues). Seed 1, the committed seed, routed in 8,417 s and
meets `eth_clk` (135.69 MHz), `cor_clk` (160.13), `ctl_clk` (63.36) and
`link_clk` (190.08), passes hold and the crossing check (the 868d687 path
3.080 ns against 8.138 ns) and packed its bitstream; `est_clk` reaches 70.22
MHz (59.09 on release 1.0's seed 1). Seed 2 was still routing when this round
stopped (705 arcs left after 8,724 s), so the gate of `make pnr-seeds` did
not run; with seed 4's crossing failure, the committed seed and seed 3 pass
every check but `est_clk`. Seed 3 of 868d687 routed in 6,534 s and release
1.0's seeds in 14,736 to 17,025 s.

**Before that, the changed image had one routed seed, seed 3 of 868d687**
(`runs/place-868d687.md`). 868d687 carries the estimator reset on a global
line (a DCCA) and keeps the registers of the pipeline's six product sums in
regions beside their multipliers. It packs into 60,940 TRELLIS_COMB
(72.9%, against 66,560 at 715ac5e). Seed 3 routed in 6,534 s (14,736 to
17,025 s for release 1.0's seeds) and meets `eth_clk` (156.18 MHz),
`cor_clk` (161.52), `ctl_clk` (64.64) and `link_clk` (185.32), with hold
passing (worst 0.408 ns on 128,881 inputs) and a bitstream packed. It misses
`est_clk` (64.37 MHz), the known issue, and the crossing check, on two
causes: the control unit's status synchronizer saw the estimator reset
through the global line's inverters (mended in 881dd2d), and a
reset path from the control synchronizer into the correction side of the
control unit's correction reset pair is 57 ps over its bound (mended,
above). Seed 2 placed, but its router still had 56,778 arcs
left after 12,302 s when we stopped it. Seeds 1 (the committed seed) and 4 did not leave the static
placer's strict legaliser, so the committed seed has no placement, routed
figure or bitstream, and the release gate is not met. Against release
1.0's seed 3 (`runs/release-715ac5e.md`): `est_clk` 64.37 against 62.01
MHz, `eth_clk` 156.18 against 146.93, `cor_clk` 161.52 against 152.35,
`ctl_clk` 64.64 against 67.70 (its worst path, the register write decode
from the SPI target into the correction configuration's load enables, runs
through 10 LUT levels between X27 and X105, 0.70 ns longer), `link_clk`
185.32 against 172.38.

The top-level release targets ran again in a clean clone of 1c9b1ff,
whose RTL and synthesis are those of 261e181 (`runs/place-a0822a7.md`):
`tb-full` and `tb-full-excite` give 1,536 fresh corrections each with worst
latencies of 422.4 and 429.1 us, `tb-lag-move-long` releases 0 of 1,568
records beyond the targets, and on the netlist mapped with the new
synthesis `tb_smoke` and `tb_large_lag` pass (`tb-netlist`) and the planted
runs are caught (`tb-netlist`, `tb-netlist-smoke`). Line coverage of `rtl/` over the CI cases and both full runs is 95.8%
(4,561 of 4,762 lines, `tb-coverage`), and all 28 CI cases pass on the
mapped netlist (`tb-netlist-cases`).
Before that they ran at 3983f38, whose RTL is that of
868d687, in a clean clone (`runs/place-868d687.md`): `tb-full` and
`tb-full-excite` give 1,536 fresh corrections each with worst latencies of
422.4 and 429.1 us, as at 715ac5e; `tb-lag-move-long` releases 0 of 1,568
records beyond the targets; line coverage is 95.8%; all 28 CI cases pass on
the mapped netlist and the planted `tb_smoke` and `tb_large_lag` checks are
caught. The unit targets ran at 57b1da0, whose unit RTL is the same
(`runs/place-57b1da0.md`): `est-pipe-long`, `est-pipe-live`, `est-pipe-netlist`, `extracttest-long` and
`group-sim-long` pass; `est-pipe-ooc` reaches 134.81 MHz,
`est-extract-ooc` 127.63 MHz, `group-ooc` 129.05 MHz, `ctl-ooc` and
`ooc-out` meet every clock; `est-lockstep`, `core-lockstep`,
`est-pipe-lockstep`, `group-lockstep`, `ctl-lockstep` and `shift-equiv`
pass. `est-ooc` misses as before (119.16 MHz). The Murphi models, the
control unit's, `sched-model`, `link-ooc` and `link-io-trial` ran at
d5cf7c6, whose link RTL and models are the same, and passed. `make
acceptance` ran at 82548b4; the model has not changed since and every RTL
change since is shown to be bit-exact, so it was not run again. The
four-state run is the CI case `tb_xcheck`.

Met:

- A lag move steps the block exponent to `min(E + 9, 7)`, holds the old
  correction for `hold_windows` windows and counts no move while held, in the
  model (eaf20e0) and the RTL (3ba3bd1, review row G1). `tb_lag_move` moves
  all 32 chains at full load: on the RTL of fcd27bb it released 447 of 447
  records after the moves beyond the targets (worst 1.182 dB), and with the
  rules it holds every move and releases none beyond them (0 of 160; 0 of
  1,568 in `make tb-lag-move-long`, `runs/lag-move-load-tests.md`).
  `make acceptance` met every target at eaf20e0 (`runs/lag-move-gain.md`).
- A frame cut by a board reset or a reference PLL unlock is not decoded after
  the release, and neither is a frame whose CS fell during the reset; a frame
  whose CS falls in the first `ctl_clk` cycle after `ctl_rst_n` rises is
  taken (review row H5, register section). `sim-ctl` checks this for a board
  reset, a PLL unlock and an unlock that stops `ctl_clk`, and `tb_spi_cut` at
  the pins. Both failed on the RTL of fcd27bb (`SCRATCH` read 0x33333333 after
  the cut burst) and pass now (`runs/spi-cut.md`, `runs/reset-cut-tests.md`).
- Each side of a dual-clock FIFO flushes at its own clock edges when the
  other side is reset (review row H6). `sim-out-afifo` asserts the other
  side's reset at eight phases of the watched clock and finds no change of
  `rd_empty`, `rd_data`, `wr_full` or `wr_level` between that side's edges,
  where the RTL of fcd27bb gave 27 and 41 (`runs/reset-cut-tests.md`).
- Every reset of one clock that reaches flops of another ends at a
  synchronizer first stage or is a listed path (clocks chapter). Each
  crossing's ends are reset through a `jc_reset_pair`, and the UDP flush and
  the link header reset through a `jc_reset_cross`. On the synthesized image
  the check found 30 flops in 10 synchronizers beyond a first stage at
  f9df198 and none at 96d1e45 (`reset-paths-top`, with a planted copy
  `reset-paths-top-bad`, `runs/reset-paths.md`).
- `make pnr-seeds` applies the release rule to all four seeds' outcomes
  (`flow/seeds_gate.py`); until 5518174 its status was seed 4's alone. The CI
  test `flow-seeds-gate` fails the gate and its recipe on a planted failing
  seed 1.
- The job sequence makes the lag move decided from window k before window
  k + 2, ends a job at its settle round and runs the extraction, the move
  decisions and the records of the finished job beside the next one, through
  a 32-entry request queue at the shared extraction unit (review rows L1 to
  L6). With every window updating its chain, `make tb-full-excite` (four
  DDDSU periods, 32 chains, 30 dB feedback SNR, drifting truth) gives 1,536 of
  1,536 records equal to the model, 384 of 384 jobs with all their windows
  and a worst latency of 429.1 us, 70.9 us inside 500 us, at a756476
  (`runs/jobseq-rtl.md`), and passes again at cde321c with the retimed
  estimator core. `make tb-full` gives 422.4 us. The scheduling model gives
  443.6 us, 0 of 768 windows lost and 14.3 us of least half slack, and
  `sched_budget` passes (`runs/sched-model.md`, 041c717).
- Every CI run fits windows. `tb_smoke` carries full-load OFDM on half its
  windows and `tb_burst_excite` a twelve-event burst with every window
  updating, so the shared pipeline, group 7's own core and the extraction
  unit run bit-exact against the model at every landing (384 of 384 records,
  427.8 us, `runs/tb-jobseq.md`).
- Changes of load: in `make acceptance-loads` (100 runs of each of eleven
  sequences) no released record is beyond the targets, after single changes,
  on loads that change every slot and on loads that settle after that, in
  the model at ec9bb20. The RTL makes the same rules bit for bit at 24aff0f
  (`est-jobseq` load plan, `runs/load-slots.md`).
- The lag is limited to -96 to 96 in the model and the RTL. `tb_lag_limit`
  drives eight chains past both limits with delays to 98.8 samples and holds
  them at the limit, and `est-lag-limit` does the same for the unit
  (`runs/tb-jobseq.md`).
- The bit-exact model meets the convergence target with the changed sequence:
  200 of 200 step runs within 0.1 dB, 0.5 degree and 0.01 sample 100 ms after a
  1 dB, 5 degree step, 200 of 200 partial-load runs and 200 of 200 runs that
  move their lag before the step, and one hour of drifting traffic on four
  chains keeps every state bounded (`runs/model-acceptance.md`, f508e7d).
- The link receiver steps its lane-skew range in place over four ranges
  (frame base 2 to 5) instead of restarting. The smoke testbench takes its
  next frame 128.1 us after an early frame-lane slip and 174.0 us after a late
  one, against the 250 us relock budget (299.0 us before), and the worst case
  by arithmetic is 190.1 us. `tb_slip_skew_range` and
  `tb_slip_skew_range_late` relock in 131.5 and 148.8 us, and
  `tb_relock_header_errors` resumes 851.2 us after a worst-phase clock return
  with header errors on the first two frames (`runs/link-relock.md`,
  a8a29a4 and 850d948; review rows K1 to K5).
- An Ethernet reset alone keeps the UDP stream settings on both sides, and no
  crossing of the settings takes a word from a domain in reset.
  `tb_reset_eth_setting` resets the Ethernet domain 144 ns into a
  `UDP_CONTROL` write and writes again in the first ready cycle after the
  release (`runs/out-reset.md`, 43fb6bf).
- Late corrections are marked from the earliest end of their window that the
  slot and symbol allow, so none goes unmarked. `tb_cor_late` marks
  corrections 7.9 to 9.1 us late and leaves those 7.9 to 9.1 us inside
  unmarked (`runs/out-reset.md`).
- The correction latency budget closes with the correlator at its measured
  1,334 cycles a window: 443.59 us for the worst window, 56.4 us inside the
  limit (`doc/spec/budgets.rst`, model at 041c717).
- The whole main path is built at full size: link receiver, eight groups of
  window buffers, four lag correlators each shared by groups p and p + 4, the
  shared RLS pipeline for groups 0 to 6 (92 multipliers, one slot a cycle),
  group 7's own fourteen-multiplier core, one shared extraction unit with its
  request queue, correction transmitter, UDP streamer and control unit.
- The top-level testbench runs the whole design through the ECP5 cell and PLL
  models, and all 27 CI cases pass bit-exact against the model at
  c219e9c.
- Line coverage of `rtl/` over the CI cases and both full runs is 95.8%
  (4,561 of 4,762 lines) at 1c9b1ff (`make tb-coverage`,
  `runs/place-a0822a7.md`), with ctl's MDIO master the lowest file at 45.0%
  because no case drives MDIO.
- The four-state run (Icarus, `tb_xcheck`) shows every output at its reset
  level in every reset that holds it and known in the first cycle after,
  through the board reset, each software reset and a mid-run board reset
  (`runs/tb-xcheck.md`, b8ae28f).
- On the fully mapped netlist all 28 CI cases pass at 1c9b1ff, mapped with
  synchronous resets on LSR only for 256 flops or more, and `tb-netlist`
  and `tb-netlist-smoke` catch their planted runs (`runs/place-a0822a7.md`).
  All 27 CI cases of that time passed in the release run at
  38d0065, and the planted runs of `tb_smoke` and `tb_large_lag` failed as
  they must (`make tb-netlist-cases`, `make tb-netlist`,
  `make tb-netlist-smoke`, `runs/release.md`; the method is in
  `runs/tb-netlist.md`), and again at f2ab997 and, with the netlist mapped
  without wide multiplexers, at 17339cb, every probe bit driven
  (`runs/impl-f2ab997.md`). At f2ab997 every other release target but the
  place and route passed again except `est-ooc`, the known miss.
- Estimator settings are taken per job at the top level (`tb_setting_mid_job`,
  `runs/tb-top.md`). The record collector, the correlator share unit, the
  shared pipeline and the extraction unit meet the rules of their sections in
  their unit testbenches (`runs/collect-tb.md`, `runs/share-tb.md`,
  `runs/pipe-diff.md`, `runs/extract-ooc.md`).
- Out of context the shared pipeline reaches 125.16, 125.60 and 123.58 MHz on
  seeds 1 to 3 against 123 MHz (`runs/rls-pipe.md`), and every unit other
  than the group estimator `jc_rls` meets its target (the UDP streamer on
  seeds 2 to 4 only at 0733b10, known issues) (`runs/link-ooc.md`,
  `runs/group-ooc.md`, `runs/out-ooc.md`, `runs/ctl-ooc.md`,
  `runs/extract-ooc.md`).
- The image places, routes and packs on all eight seeds at 7ae2bd7, in
  66,394 LUT sites, 170 DP16KD and 106 MULT18X18D, with `ctl_clk` and
  `link_clk` met on every seed and `cor_clk` on six
  (`runs/release-7ae2bd7.md`). Earlier, at 07f236a (RTL as ac7b50c), seed 1
  met every clock but the estimator's (cor_clk 123.14, eth_clk 126.98 MHz,
  `runs/impl-paths.md`).
- The project's hold check on routed delays (`flow/hold.sh`) fails a planted
  pair by 2.374 ns, which nextpnr 0.11.1 itself does not report
  (`runs/impl-paths.md`), and passed all eight seeds at 7ae2bd7 (127,752
  register inputs, worst 0.327 ns, `runs/release-7ae2bd7.md`) and all eight
  routed seeds of ca86b8e and 0733b10 (worst 0.327 ns,
  `runs/release-ca86b8e.md`), and seeds 1 to 4 at 715ac5e (128,765
  register inputs, worst 0.408 ns, `runs/release-715ac5e.md`).
- `eth_clk` meets on every routed seed of 0733b10 (135.34 to 144.30 MHz),
  with the header sent from a shift register (`runs/release-ca86b8e.md`).
- At 715ac5e the crossing check found all 1,059 endpoints that nextpnr
  times between clocks on seeds 1 to 4 and passed, with the lane delay
  controls now crossing into `link_clk` flops (worst 3.049 ns against 6.666 ns) and
  the Ethernet configuration bus at 4.805 ns against its handshake bound
  of 16 ns (`runs/release-715ac5e.md`).
- The crossing check found all 1,069 endpoints that nextpnr times between
  clocks on each of the eight seeds at 7ae2bd7 and passed on seeds 2 to 5,
  and passed on every routed seed of ca86b8e and 0733b10 after the queue
  heads were registered (807b6f4, `runs/release-ca86b8e.md`).
  The link slips that failed it at 38d0065 pass since 6b64dc9
  (`runs/release-7ae2bd7.md`).
- A core of its own given a phase offset stops elaboration in Verilator and
  slang (review row V2, `lint-est-offset-bad`, f49e765).
- The image, its mapped netlist and the CI fit check are checked to map
  `jc_top` with the same `synth_ecp5` options (`flow-settings`, with a
  planted copy that keeps the wide multiplexers in the mapped netlist).
- A ctl reset sets no `IRQ_STATUS` bit of its own: the level synchronizer
  into `ctl_clk` starts the PHY interrupt bit low and the two PLL lock bits
  high (review rows H1 and H4, `sim-ctl`, with `sim-ctl-h1-bad` and
  `sim-ctl-h4-bad` failing on each older reset value), in the RTL of the
  release run at 38d0065.
- Each external interface has a timing budget with its assumed ASIC, PHY and
  board figures marked (`doc/spec/io_timing.rst`). The pin plan is checked
  against the device database (`runs/synth-units.md`).

## Known issues

- **`cor_clk` misses on seed 4 at 715ac5e** (114.06 MHz) by 0.629 ns on
  nine endpoints of the correction configuration crossing's destination:
  the LUT of `req_d && !ack` enables the whole configuration bus, which
  this placement spreads out (8.2 ns of routing). Seeds 1 to 3 meet
  `cor_clk`. A registered load enable at the destination would take the
  LUT off these paths; it is not in the release RTL
  (`runs/release-715ac5e.md`).
- **`eth_clk` missed on every routed seed of ca86b8e** (93.91 to
  124.35 MHz) on the sender's header byte select; 0733b10's header shift
  register meets it on every routed seed of 0733b10; its seed 2 was
  stopped unfinished with 12,754 overused wires.
- **The streamer missed 166 MHz out of context on seed 1 at 0733b10**
  (164.50 MHz) on the block RAM's unregistered output into the fabric
  register behind it, placed 17 rows away (`runs/out-ooc.md`). At 4991ed0
  seed 1 reaches 186.08 MHz; seeds 2 to 4 were not rerun. The path still
  has no EBR output register, which Yosys does not infer.
- **The release run is not complete.** At 261e181 seeds 1 (committed) and 3
  pass every check but `est_clk`, seed 4 fails the crossing check (below)
  and `est_clk`, and seed 2 was still routing when this round stopped (705
  arcs left after 8,724 s), so `make pnr-seeds` did not reach its gate
  (`runs/place-a0822a7.md`).
- **Reset paths that take the estimator reset from its global line through
  a LUT miss their bound on seed 4 of 261e181.** Nine paths into the first
  stages of the correction, UDP and link queues and the UDP flush read
  8.307 to 8.761 ns against 6.666 to 8.138 ns, from the reset synchronizer
  through the DCCA and from the queues' release flops, though the reach check
  puts every cell of them within 7 tiles. Both kinds share the clear LUT and
  its LSR net into the first stage, which the global line also enters. On
  seed 3 the same paths pass (worst 5.290 ns). The cause in the routing was
  not found; these 15 LUTs still read the global line (`flow/global_loads.py`
  moves only the data loads), and a clear taken from the synchronizer's flop
  on fabric wires would need that flop in both reset blocks. Item open
  (`runs/place-a0822a7.md`).
- **The static placer's strict legaliser has no bound on its search.**
  Every flop of a tile must share its clock and LSR, and when a flop set
  needs one more tile and none is free of flops, nextpnr 0.11's
  `legalise_placement_strict` loops without end and prints nothing. The
  image relies on few flop sets (synchronous resets on LSR only for 256
  flops or more, checked in CI by `ctrl-sets-top`) and on the reset blocks
  that no other cell may share; all four seeds of 261e181 placed, but a
  seed or a later netlist can still stall, and the flow then stops it after
  45 minutes (`runs/place-a0822a7.md`). Sixteen as the limit stalled two
  seeds of two.
- **Synchronous resets in LUTs cost 4,604 LUT4** (42,804 to 47,408, 78.5% of
  the TRELLIS_COMB sites at 261e181, against 73.0% with every synchronous
  reset on LSR). No LUT or flop was cut to make up for it.
- **nextpnr 0.11 aborts with fixed flop sites.** A flop given a fixed site
  in a slice's first flop site stops the annealing after the static placer
  with `Assertion failure: slot == nullptr`, on a small design and on the
  image; in the second flop site the small design placed, the image still
  aborted. The reset blocks are therefore regions, not sites.
- **LUTs on the estimator reset's global line.** On every seed of 22af87e
  router1 found no route into another input of a LUT that read the global
  line as data. `flow/global_loads.py` moves the 12 data loads to the
  buffer's input before packing; the 15 LUTs that form first-stage and
  synchronizer resets from it stay on the line (see the reset paths above),
  and one of them could meet the same fault on another placement
  (`runs/place-a0822a7.md`).
- **`eth_clk` has 0.8 MHz of margin on seed 3 of 261e181** (125.80 MHz,
  against 146.93 on release 1.0's seed 3). Its worst path is the Ethernet
  configuration crossing's destination in the control unit, from the
  synchronized request at X14 through one LUT at X23 to the held bus's load
  enables at X102. That logic has no region; a region at the UDP streamer
  or a registered load enable would shorten it. Not done
  (`runs/place-a0822a7.md`).
- **The routed image misses the estimator clock; three attempts have missed
  it.** At 715ac5e it reaches 59.09, 53.65, 62.01 and 57.36 MHz on seeds 1
  to 4 (`runs/release-715ac5e.md`), 63.81 MHz on seed 3 of 261e181 (group
  0's scheduler at -4.822 ns, 12 levels; `runs/place-a0822a7.md`), and
  64.37 MHz on seed 3 of 868d687,
  whose worst paths are the wrappers (group 5's at -4.687 ns, 12 levels) and
  the group schedulers; neither the shared pipeline nor the reset's recovery
  paths is among its 35 failing unit pairs (`runs/place-868d687.md`). The best routed figure is 73.01 MHz
  (seed 6 at ca86b8e, 60.03 to
  73.01 on the eight routed seeds of ca86b8e and 0733b10,
  `runs/release-ca86b8e.md`; 50.95 to 68.60 at 7ae2bd7,
  `runs/release-7ae2bd7.md`) against 92.17, its worst
  paths in the group schedulers (group 0's at -3.766 ns on seed 4). Seed 8's
  worst path crosses 54 columns three times in group 0's scheduler, as seed 3's
  did at 38d0065 (51.46 MHz, `runs/release.md`). The attempts: fixed multiplier and block RAM sites with the
  static placer and regions at the pins (`runs/impl-route.md`); group 7's
  core kept beside its multipliers and retimed to 122 to 126 MHz out of
  context (`runs/rls-core-timing.md`); and this round's reset tree and group
  regions, which did not reach a routed figure (`runs/impl-release.md`).
  What limits it: the estimator takes about
  twice its area estimate, so the image fills 79% of the LUT sites; the
  shared pipeline's 92 multipliers span three rows of the die; and each
  group's scheduler and RLS wrapper spread over 40 to 60 columns between its
  buffers and the pipeline (group 0's scheduler at 15.50 ns on the walk of
  the release placement). Regions tight enough to hold a group together
  stalled the static placer's legaliser (18 to 22 columns, even for a
  scheduler alone), and regions of 45 to 50 columns legalised but left the
  spread inside them.
- **The group estimator misses 123 MHz out of context.** Group 7's core was
  retimed without a change to its numerics, and `jc_rls` with it went from
  88 MHz at 07f236a to 122.16, 125.94, 120.39 and 116.70 MHz on seeds 1 to 4
  at 7156b8d. With the job-sequence wrapper (d740650) it reaches 116.14,
  110.64, 111.88 and 113.53 MHz, stopping on the core's tap sum and on the
  wrapper's acquisition decision. Registering that decision kept every record
  exact but gave 98.15 to 110.63 MHz, because the wrapper's paths are now
  mostly routing (`runs/rls-core-timing.md`). At 57b1da0 it reaches
  119.16 MHz on seed 1 (108.68 at cbf8382), with the wrapper's block RAMs
  placed freely, which `est-ooc` does; with group 7's sites fixed as the
  floorplan fixes them, the wrapper's branch gave 120.95 and 118.39 MHz on
  seeds 1 and 3 (`runs/rls-block-ram.md`). The shared pipeline met 123 MHz
  by only 0.5 to 2.5 MHz at 715ac5e; at d5cf7c6 it missed on seeds 1 and 2
  (115.73 and 122.44 MHz, 135.35 on seed 3), and at 57b1da0 it reaches
  134.81 MHz on seed 1, with seeds 2 to 4 not run (`runs/pipe-area.md`). A
  further pipeline cut of 182 LUT sites was taken out because seed 1 then
  fell to 121.23 MHz.
- **The timing stage times carry chains pessimistically.** nextpnr reading a
  routed netlist back gives both halves of a carry cell the lower half's
  delays (est_clk 65.66 MHz read back against 66.89 MHz as placed, seed 1 at
  07f236a, `runs/impl-paths.md`).
- **No figure includes global clock skew.** nextpnr-ecp5 has no delay for the
  global network and relates clocks through logic the wrong way round, so the
  hold figures come from the project's own check, which has no skew term
  either. No tool checks the I/O budgets.
- **The correlator share unit's read grant** fails by up to 0.577 ns on seed 1
  at 07f236a on paths from a group scheduler through the grant into the
  correlator's product registers (`runs/impl-paths.md`), and by up to
  1.620 ns on seed 3 at 38d0065 (group 5's scheduler through group 1's
  wrapper into the second correlator's products, `runs/release.md`), and by 1.471 ns on seed 4 at 7ae2bd7 (group 3's
  scheduler into the fourth correlator, `runs/release-7ae2bd7.md`).
- **The reset rule has been run on two routed images.** Every reset
  path from a flop of one clock into a flop of another must end at a
  synchronizer first stage within one destination period, or be a listed
  path (clocks chapter). CI checks the structure on the synthesized image
  (`reset-paths-top`, `runs/reset-paths.md`). On seed 3 of 868d687 the
  routed check found one path 57 ps over its bound; on seed 3 of 261e181,
  with the reset blocks, it passes with the worst first-stage path at
  5.290 ns against 10.849 ns, and on seed 4 nine paths through the global
  line's clear LUTs fail (above); on seed 1 it passes. The reach check
  passes on all four placements of 261e181 (at most 8 tiles). Seed 2 of
  261e181 has no routed check. The
  cycles between one end's reset and the other end's are argued by counting
  edges; no simulation case aims a transfer at them. The control unit now
  reports ready at most 22 `ctl_clk` cycles (358 ns) after an est or cor
  reset, against 20 before, and `sim-ctl` checks 22.
- **A dual-clock FIFO reopens more slowly and reads one cycle later.** After
  a reset it accepts again within at most 10 write and 6 read cycles (157 ns
  for the correction and UDP queues, counted from the stages), and in its
  first four cycles of the other side's reset a reader can still take whole
  words queued before it. The link FIFO's read latency is 5 `est_clk` cycles,
  9.8 words of 16 by arithmetic, while the scheduling model still reads with
  4 (budgets chapter).
- **Lag moves undone without the load restart.** In the one-hour model run
  at eaf20e0, with the lag-move settle rules but not yet the restart after a
  change of load, chains 0 and 3 moved their lag 24 and 16 times and moved
  back within 48 windows 7 and 3 times (0 and 1 before the rules,
  `runs/lag-move-gain.md`). At 82548b4, with both, the four chains moved 16,
  14, 13 and 12 times and undid none. The cause of the earlier reversals was
  not looked into.
- **Gamma exponents 9 and 10 are not simulated.** The reciprocal takes the
  gamma exponent to 10 since 3ba3bd1, but no simulation reached 9 or 10;
  `est-gamma` checks them against the formula only.
- **Phase after a reset.** In the model, a chain 0.3 sample off its lag stays
  more than 0.5 degree off in phase for about 50 windows after a reset (1.06
  degree after 10 windows), longer than the 16-window hold, so those records
  are released (scratch runs, `runs/lag-move-load-tests.md`).
- **DELAYF model in Verilator.** The lane delay model in `sim/ecp5` is a
  transport delay only in Icarus. In Verilator every pulse shorter than the
  delay is lost, so a Verilator run must keep each lane delay at or below 66
  taps of 25 ps (one unit interval at 600 Mb/s), above which the frame lane's
  start mark is lost. The link testbench uses at most 10 taps (clocks
  chapter, Simulation models).
- **Change-of-load detector.** On one load the distance between windows
  reached 22 against the threshold of 24, and close loads (full load and 200
  resource blocks at the lower edge, 30 apart) may not restart the chain
  (`runs/load-change.md`). On loads that change every slot a chain is mixed
  and holds its correction unless its fit is within 0.094 sample of its lag,
  so the two slot-by-slot sequences of `make acceptance-loads` hold 70% of
  their updated records and release none beyond the targets
  (`runs/load-slots.md`, ec9bb20). The restart rule added about 3,300 LUT4
  and 3,700 flip-flops to the flat netlist (`synth-top` at 3be97ee), and
  the mixed flag 10 LUT4 and 9 flip-flops to group 5's wrapper (24aff0f).
  Neither the change of `est_job_t`, the `SLOT_CLEAR` slot nor the flag has
  been timed. The three parts of `make acceptance` at ec9bb20 met every
  target, the hour run with 99.5% to 99.6% of updated windows within the
  targets and every state bounded (largest P diagonal 2.92). In 300 runs a
  sequence, three runs released 1 to 13 records up to 0.597 degree off just
  after the hold of a restart, two of them on single changes that the flag
  does not touch (`runs/load-slots.md`).
- **Late marking is pessimistic.** The header does not give the window's
  place in its symbol, so a correction up to 29.2 us inside the limit is
  counted in `COR_LATE` when its window ended late in its symbol. The bound
  also assumes the window lies after the cyclic prefix, which is an assumed
  ASIC figure (`doc/spec/control.rst`, `doc/spec/link.rst`).
- **Lane-skew limits.** A one-bit data-lane slip that widens a three-bit
  lane-skew spread fits no skew range, and the link stays lost with
  `skew_unfit` set. Surviving any one-bit slip needs the data lanes within two
  bits of the frame lane and spanning at most two bits after the delays. Four
  range steps at the worst phase would resume 1,004.2 us after the clock's
  return, over the 1 ms; only a two-bit lane move during the gap needs them
  (arithmetic, receiver chapter). `skew_unfit` is in `LINK_STATUS` only.
- **The estimator's LUT budget is not met.** The plan gives eight estimators
  2,700 LUTs each, 21,600 in all. Three attempts missed it: the first core
  (12,828 sites each), the area work on it (10,021 each, `runs/rls-lean.md`),
  and the shared pipeline, which with group 7's core, eight wrappers and the
  extraction unit takes about 43,000 sites (`runs/rls-pipe.md`,
  `runs/rls-wrapper.md`, `runs/extract-ooc.md`), about 45,300 at cbf8382
  with the lag-move and load rules and the first area cuts, and about
  40,500 at 57b1da0 after the second (`make synth-units`, hierarchy kept). The retiming of group 7's
  core added about 1,300 cells to it (`runs/rls-core-timing.md`). The cause is
  the update itself: fifteen variable shifts of 37-bit words, twelve variable
  roundings and about sixty exact additions every slot, with the recursion
  forbidding any sharing across the 28 cycles.
- **EBR count.** The image uses 171 DP16KD against the plan's 155 (the
  device has 208): the window buffers take 12 a group, the wrappers' job RAM
  and corrections 4 each, the request queue 2 and the control unit 7.
- **The netlist probe `cor_stat.sent_chain` had no driver** at 38d0065:
  synthesis removed the correction framer's `sent_chain` register, which
  nothing in the image reads, and `tb_cor_late` on the netlist matched every
  fresh correction to chain 16's window (`runs/release.md`). d332049 keeps
  the register through synthesis, and since f2ab997 the mapped netlist's
  build fails on any probe port without a driver (`scripts/check_driven.py`,
  test `flow-driven`), which names bits 96 to 100 of `cor_stat` on the
  38d0065 netlist.
- **The group scheduler still decides on `job_done` through up to 8 LUT
  levels**, behind a die crossing from the wrapper. A rewrite that cuts it to
  5 levels was built and passed the tests, but it costs about 1,170 LUT4 in
  the flat image and was left out (`runs/group-ports.md`).
- **ABC's `&mfs` step can abort during synthesis** (an assertion in
  `abc_global.h`). Yosys then keeps the mapping from before that step, which
  cost about 1,000 LUT4 at 8737d4d and a819a76, and the warning does not fail
  the flow.
- **The area-lean estimator's carry chains are simulated as plain sums** in
  the Verilator testbenches. The chains themselves are checked only by
  `est-add` and `est-pipe-add` against the project's carry-cell model
  (`runs/rls-lean.md`). The rounding shifter's last step and clamp sit in
  hand-placed carry cells since 59c90f2; Verilator simulates a plain sum, and
  the cells are checked by `make shift-equiv` (a proof against d5cf7c6,
  outside CI because it needs the history) and by `est-pipe-netlist`
  (`runs/shift-area.md`). The same holds for the pipeline's
  `jc_rls_pipe_pick_add` (checked by `est-pipe-add` and by
  `est-pipe-lockstep` on the elaborated netlist, `runs/pipe-area.md`) and
  the core's `jc_rls_round` and `jc_rls_pick_add` (a SAT proof against the
  plain sums in `core-lockstep`, `runs/core-area-cut.md`).
- **The wrapper writes a decision's hold in the cycle after the chain's row**
  since aa91626. It equals the old write in `S_DECIDE` only because
  `hold_windows` cannot change within a job, which `jc_top` ensures by taking
  each group's settings at its accept. A testbench that drives `jc_rls`
  directly must hold the settings through a job (`runs/rls-area-cut.md`).
- **Block RAM reads without collision logic.** The wrappers' job RAM
  (written in the running job's bank, read in the finished job's), the
  control unit's counter pass copy (read at the next index) and the window
  RAMs (reads kept off the half being written) are mapped with
  `no_rw_check`. Each rests on a rule of its unit that the lockstep runs
  against 554de45 exercise (`est-lockstep`, `ctl-lockstep`,
  `group-lockstep`) but no proof covers.
- **`radio_frame` has no board timing budget.** It is one reference period
  wide and sampled by `cor_clk` at the same frequency with a fixed phase, so
  a board whose pulse edges fall at the sampling edge can miss every pulse
  (review row H2, I/O timing chapter).
- **The counter crossing needs a source reset of two destination periods plus
  the routed skew**, which holds in `jc_top` (32.6 ns against about 24 ns) but
  is a stated limit of `jc_count_sync` (review row H3, `runs/count-sync.md`).
  The drop counts read 0 at most five `eth_clk` cycles after a source reset
  with 8.0 ns of routed skew, not four.
- **Not built yet:** the second carrier's state set (a later requirement).
- **Narrow or multi-block spectra freeze a chain.** Single blocks narrower
  than about 82 resource blocks fail the excitation check. How long a chain
  can live on such traffic before its drift exceeds the targets was not
  measured (`runs/model-acceptance.md`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the image, one folder per unit |
| `model/` | C++ bit-exact model, its tests and tools, Murphi models |
| `tb/` | Top-level Verilator testbench |
| `sim/` | ECP5 primitive models, unit testbenches, stand-ins |
| `constraints/` | Pin plan source and the LPF generated from it |
| `flow/` | Synthesis, place and route, crossing and settings checks |
| `scripts/` | Generators and checkers |
| `tests/` | Test inputs written here (`cases/`), planted faults, known failures |
| `runs/` | Run records |
