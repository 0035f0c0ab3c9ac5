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
does not fail the run, and a listed test that passes does. It holds
`model-sched_budget` (updating-window budgets, see the known issues). At
ac7b50c a clean clone with an empty HOME took 12.7 minutes on 15 cores: 129
passed, 0 failed, and the one known failure.

## Other targets

| Target | What it does |
|---|---|
| `make cmodel` | C++ bit-exact model, its tests and tools (`jc_host`, `jc_sched`, `est_trace`) |
| `make acceptance` | Model acceptance runs: 200 step runs, partial loads, lags, idle, one hour of traffic (about 1.5 hours) |
| `make sched-model` | Scheduling model table: latency, backlog and lost windows over DDDSU bursts |
| `make model` | Murphi checks of the window buffer protocol (needs the `rumur` package) |
| `make model-grant` | The cycle model with the correlator's start waiting for its grant (about 5 minutes) |
| `make ctl-model` | Murphi checks of the configuration table commit and the history freeze |
| `make tb-full`, `make tb-full-excite`, `make tb-coverage` | Full-length top-level runs with DDDSU bursts (noise windows, and exciting windows that every job extracts), and line coverage |
| `make tb-netlist` | Top-level case `tb_large_lag` on the fully mapped netlist (about 35 minutes) |
| `make synth-units` | Whole-design synthesis with the hierarchy kept, cells per unit |
| `make pnr SEED=n`, `make pnr-seeds` | Place and route of the whole image, report, crossing check, placement picture |
| `python3 flow/place_paths.py PLACED.json CLOCK` | Rough path listing by unit from a placed netlist (nextpnr prints paths only after routing) |
| `make link-ooc`, `group-ooc`, `est-ooc`, `est-pipe-ooc`, ... | Each unit timed alone out of context |
| `make release` | Every long run above |

Every result can be rebuilt from the committed files with `make release` and
`make test`. Stages are redone when the content of their inputs changes.

## Status

Each figure below names the run record it comes from, and each record names
the commit it was made on.

Met:

- The bit-exact model meets the convergence target: 200 of 200 step runs within
  0.1 dB, 0.5 degree and 0.01 sample 100 ms after a 1 dB, 5 degree step, with
  95th percentiles of 0.008 dB, 0.19 degree and 0.0015 sample, and 200 of 200
  partial-load runs (`runs/model-acceptance.md`).
- One hour of drifting traffic on four chains keeps every state bounded: P
  diagonal 0.00077 to 0.86, block exponent -9 to 1 (`runs/model-acceptance.md`).
- The whole main path is built at full size: link receiver, eight groups of
  window buffers, four lag correlators each shared by groups p and p + 4, the
  shared RLS pipeline for groups 0 to 6
  (92 multipliers, one slot a cycle), group 7's own fourteen-multiplier core,
  one shared extraction unit, correction transmitter, UDP streamer and control
  unit.
- The top-level testbench runs the whole design through the ECP5 cell and PLL
  models, and all 19 CI cases pass bit-exact against the model, the three that
  waited for the extraction included (96, 160 and 128 records). The
  full-length DDDSU run gives 1,536 of 1,536 records equal to the model and a
  worst latency of 429.9 us against 500 us at 70e6ca0 (`runs/extract-tb.md`),
  433.0 us at 0ca2aff. Its windows fail the excitation check, so no chain is
  extracted (see the known issue on updating windows). Relock after a lane slip or a clock gap takes 115 us
  and resume after the worst-phase clock return 834 us (`runs/tb-top.md`).
- Estimator settings are taken per job at the top level. `tb_setting_mid_job`
  writes them while jobs run and on 16 accepts, and all 160 records equal the
  model on each job's own settings. It fails on RTL copies that take the
  settings at once or one cycle after the accept (`runs/tb-top.md`).
- The record collector meets every rule of the record path in its unit
  testbench: 6,633 records delivered two cycles after their takes, longest
  wait 8 cycles, 100 or 99 records a stream with every stream busy, and each
  of its checks fails on a planted fault (`runs/collect-tb.md`).
- The correlator share unit meets every rule of its section in the unit
  testbench, its reset rule included: 171 windows on two sides equal to a
  correlator of its own per group, with estimator reads, both sides asking at
  once and eight releases, each giving its first grant to the side and in the
  cycle the rule gives, and each of its checks fails on a planted fault
  (`runs/share-tb.md`, 1f97c27).
- The shared pipeline matches seven estimator cores on every compared word
  (3,999,887 P and 1,999,943 tap and spectrum comparisons, with settings
  written while groups run) and meets 123 MHz out of context at 124.58 MHz in
  19,022 LUT sites (`runs/pipe-diff.md`, `runs/rls-pipe.md`).
- The extraction unit is bit-exact with the model on 21,628 results, in RTL
  and as the synthesis front end elaborates it, and meets 123 MHz out of
  context on four seeds (`runs/extract-ooc.md`).
- Every other unit except group 7's core meets its out-of-context target
  (`runs/link-ooc.md`, `runs/group-ooc.md`, `runs/out-ooc.md`,
  `runs/ctl-ooc.md`, `runs/rls-wrapper.md`).
- The image places and routes. At ac7b50c it takes 63,838 of 83,640 LUT
  sites (76.3%), 52,608 flip-flops, 168 DP16KD and 106 MULT18X18D, and
  `make pnr-seeds` (static placer with timing weights, router1) routed it on
  all four seeds in 88 to 118 minutes, packed every bitstream, and the routed
  crossing check passed on all four. The link clock (185 to 211 MHz against
  150) and the control clock (76 to 80 against 61.44) pass on every seed
  (`runs/impl-route.md`, `doc/spec/floorplan.rst`).
- The pin plan is checked against the device database (`runs/synth-units.md`).

## Known issues

- **The routed image misses three clocks.** At ac7b50c, seeds 1 to 4:
  `est_clk` 64.27, 60.34, 62.05 and 66.23 MHz against 92.17; `eth_clk`
  121.71, 100.79, 118.19 and 122.03 against 125; `cor_clk` 129.55 (met),
  115.62, 116.01 and 119.06 against 122.88 (`runs/impl-route.md`). The
  estimator clock's worst path is inside group 7's own core, from its `pos`
  register through the `g_pre` carry chains, after a region at ac7b50c kept
  the core beside its multipliers (51.90 MHz before, at 71642b0). The
  release bar of every clock met on the committed seed and one other is not
  met.
- **Group 7's estimator core misses its timing target.** `jc_rls` with its
  own core reaches 100.1 MHz (seed 1) and 101.3 MHz (seed 2) out of context
  against 123 MHz (`runs/rls-lean.md`). That is above the 92.16 MHz clock but
  without the margin the full device needs. The pipeline of groups 0 to 6
  meets 123 MHz on the seed run (`runs/rls-pipe.md`).
- **The estimator's LUT budget is not met.** The plan gives eight
  estimators 2,700 LUTs each, 21,600 in all. Three attempts missed it: the
  first core (12,828 sites each), the area work on it (10,021 each,
  `runs/rls-lean.md`), and the shared pipeline, which with group 7's core,
  eight wrappers and the extraction unit takes about 43,000 sites
  (`runs/rls-pipe.md`, `runs/rls-wrapper.md`, `runs/extract-ooc.md`). The
  cause is the update itself: fifteen variable shifts of 37-bit words, twelve
  variable roundings and about sixty exact additions every slot, with the
  recursion forbidding any sharing across the 28 cycles.
- **The synthesized netlist has been simulated on one case.** The synthesis
  front end read three casts differently from Verilator (a one-bit cast
  sign-extended, an out-of-range signed index), which the unit netlist tests
  found and 1cd7e52 and 0cb142e fixed. The top-level case `tb_large_lag` runs
  in CI on the elaborated netlist (`tb_netlist_elab`), and on the fully mapped
  netlist it passed all 35 checks at 5e3b06f, 5fc09c9, 4a12ae1 and 0ca2aff,
  the last two synthesized with the wide-function multiplexers as the flow
  does
  (`make tb-netlist`, `runs/tb-netlist.md`). No other case has run on a
  netlist.
- **The group scheduler still decides on `job_done` through up to 8 LUT
  levels**, behind a die crossing from the wrapper. A rewrite that cuts it to
  5 levels was built and passed the tests, but it costs about 1,170 LUT4 in
  the flat image and was left out (`runs/group-ports.md`).
- **ABC's `&mfs` step can abort during synthesis** (an assertion in
  `abc_global.h`). Yosys then keeps the mapping from before that step, which
  cost about 1,000 LUT4 at 8737d4d and a819a76 without the wide-function
  multiplexers. The synthesis with them did not abort at a819a76, but nothing
  stops it from aborting on a later netlist, and the warning does not fail
  the flow.
- **The shared extraction unit adds to the correction latency.** When all
  eight groups finish a window together, the last of their 32 results comes
  up to 6,208 cycles (67.4 us) after the last update, and the extraction does
  not overlap the group's next job (`doc/spec/estimator.rst`,
  `doc/spec/budgets.rst`). The full-length run gives 429.9 us with the
  registered take and collector grant (429.6 us before).
- **The area-lean estimator's carry chains are simulated as plain sums** in
  the Verilator testbenches. The chains themselves are checked only by
  `est-add` and `est-pipe-add` against the project's carry-cell model
  (`runs/rls-lean.md`).
- **The correlator is slower than the latency budget's line.** The last window
  of an event is correlated about 36 us after its frame, against 12.5 us in the
  budget. The total worst latency stays inside 0.5 ms with frozen windows
  only (`runs/group-ooc.md`, `runs/sched-model.md`).
- **The frame-lane slip can exceed the relock budget.** When a fresh lock
  fails every header, the receiver tries the other lane-skew range on the next
  restart. In the link's own smoke test that took 299 us to the first frame,
  against the 250 us budget. The top-level slip cases relocked in 115 us
  (`runs/link-ooc.md`, `runs/tb-top.md`).
- **Hold timing is not reported**: nextpnr-ecp5 has no hold analysis, so
  none of the routed runs has a hold figure, and I/O
  timing rests on the assumed ASIC, PHY and board figures marked in the
  specification.
- **EBR count.** The image uses 168 DP16KD against the plan's 155 (the device
  has 208).
- **The correlator share unit's read grant.** Its read grant still comes
  combinationally from the owning group's `rd_en`, for which no placed
  path figure exists.
- **The latency and half budgets are missed with updating windows.** At full
  DDDSU load with every window passing the excitation check, a group's job
  (configuration, 2,048 updates, settle, extraction of four chains, lag,
  snapshot and records) takes about 166 us against 150 us between events. The
  scheduling model loses 112 of 768 windows for want of a half, with a worst
  latency of 525.3 us and a least half slack of -57.4 us, and `sched_budget`
  fails (known failure). The full-length testbench with exciting windows
  (`make tb-full-excite`, a release run that fails) gives a worst latency of
  511.7 us, 12 of 1,376 fresh corrections over 500 us and 96 of 384 jobs
  without all their windows (`job_present`); its `est_model` check passes on
  1,536 records (`runs/tb-top.md`). Frozen windows, as in `tb-full`, stay
  inside at 447.0 us with 6.1 us of slack (`doc/spec/budgets.rst`,
  `runs/sched-model.md`). The cause is that a job waits for its four
  extraction results, because the lag move they decide comes before the
  next window. In the model, applying that move before window k + 2, in the
  reset round of the job after next, meets every budget (no window lost,
  443.6 us, 14.3 us of half slack, `make sched-candidates`). That change
  alters the bit-exact model, `jc_rls` and the extraction requests, needs the
  design review and the numerics acceptance first, and is not built.
- **A chain's lag wraps in 8 bits.** A chain at lag 127 that moves up
  wraps to -128 in the RTL while the model goes to 128, and a correlator
  search centred above 96 gives peak lags that wrap in `est_job_t`
  (`doc/design_review.rst`, row L6). The fix, a limit of -96 to 96 wherever
  the lag is set, is not built, and no test drives a lag that far.
- **Not built yet:** the second carrier's state set (a later requirement).
- **Reset of the UDP streamer's settings handshake:** its two ends and the
  drop counters reset each side alone, so an Ethernet-only reset can briefly
  give the estimator side a half-updated raw chain or enable bits
  (`doc/spec/partition.rst`).
- **Late-correction marking** takes the end of the capture symbol as the
  window's last sample, so a correction up to one symbol late can go unmarked
  (`doc/spec/control.rst`).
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
