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
test six at a time and closes with a pass and fail count. At 88870fa it took
21.4 minutes on 15 cores: 101 passed, 0 failed and 4 known failures. A test listed in
`tests/known_failures.txt` is reported as a known failure with its reason and
does not fail the run, and a listed test that passes does. The same tests are
in the known issues below.

## Other targets

| Target | What it does |
|---|---|
| `make cmodel` | C++ bit-exact model, its tests and tools (`jc_host`, `jc_sched`, `est_trace`) |
| `make acceptance` | Model acceptance runs: 200 step runs, partial loads, lags, idle, one hour of traffic (about 1.5 hours) |
| `make sched-model` | Scheduling model table: latency, backlog and lost windows over DDDSU bursts |
| `make model` | Murphi checks of the window buffer protocol (needs the `rumur` package) |
| `make ctl-model` | Murphi checks of the configuration table commit and the history freeze |
| `make tb-full`, `make tb-coverage` | Full-length top-level run with DDDSU bursts, and line coverage |
| `make synth-units` | Whole-design synthesis with the hierarchy kept, cells per unit |
| `make pnr SEED=n`, `make pnr-seeds` | Place and route of the whole image, report, crossing check, placement picture |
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
- The scheduling model keeps the worst correction latency at 416 to 422 us with
  the correlator as built, and loses one window for one failed frame
  (`runs/sched-model.md`, `runs/group-ooc.md`).
- The top-level testbench runs the whole design through the ECP5 cell and PLL
  models. Relock after a lane slip or a clock gap takes 115 us, resume after
  the worst-phase clock return 834 us, worst latency in the full-length DDDSU
  run 435 us against 500 us (`runs/tb-top.md`).
- The shared RLS pipeline of groups 0 to 6 meets 123 MHz out of context on
  the two seeds run, in 18,886 LUT sites, and matches seven estimator cores on
  every compared word (`runs/rls-pipe.md`).
- Every unit except the estimator meets its out-of-context target on four
  seeds (`runs/link-ooc.md`, `runs/group-ooc.md`, `runs/out-ooc.md`,
  `runs/ctl-ooc.md`).
- The pin plan is checked against the device database, and the whole design
  synthesizes and packs (`runs/synth-units.md`).

## Known issues

- **The image has not been placed or routed.** With groups 0 to 6 on the
  shared RLS pipeline and one shared extraction unit, packing takes 80,873 of
  the device's 83,640 LUT sites (96.7%), 57,434 flip-flops, 156 EBRs against
  the plan's 155, and 106 multipliers at 1b4fefd (`runs/extract-tb.md`), so
  `fit-top` passes. This figure is not valid: in the synthesized netlist the
  wrappers' slot kind and shift bits come out undefined (group 7's at
  3b05a2b, all of them at ca628cf, where synthesis then drops the pipeline's
  P update), for a reason not yet found (`runs/rls-pipe.md`), so the image
  with all its logic needs more. Before the extraction read the taps and
  reference spectrum, packing asked for 59,615 LUT sites (71.3%) at 3b05a2b,
  and eight estimator cores asked for 108,748 (130%) at 88870fa
  (`runs/impl-first.md`). No clock has been timed on the whole device, no
  crossing has been checked on the routed image, no bitstream exists and no
  placement picture of the image exists.
- **Group 7's estimator core misses its timing target.** `jc_rls` with its
  own core reaches 100.1 MHz (seed 1) and 101.3 MHz (seed 2) out of context
  against 123 MHz (`runs/rls-lean.md`); the first build reached 105.8 MHz
  (`runs/rls-ooc.md`). Both are above the 92.16 MHz clock but without the
  margin the full device needs. Groups 0 to 6 use the shared RLS pipeline,
  which meets 123 MHz out of context on seeds 1 and 2 (124.70 and
  129.03 MHz, `runs/rls-pipe.md`).
- **The shared extraction unit adds to the correction latency.** One unit
  serves all eight groups, at most 166 cycles a chain. When all eight groups
  finish a window together, the last of their 32 results comes up to 6,176
  cycles (67.0 us) after the last update (`doc/spec/estimator.rst`). The
  latency budget's extraction line (92 cycles a chain, 3.99 us for four
  chains) predates the shared unit and has not been redone.
- **The area-lean estimator's carry chains are simulated as plain sums** in
  the Verilator testbenches, because simulating the carry cells made the
  build run for over 30 minutes. The chains themselves are checked only by
  `est-add`, against the project's carry-cell model (`runs/rls-lean.md`).
- **The correlator is slower than the latency budget's line.** The last window
  of an event is correlated about 36 us after its frame, against 12.5 us in the
  budget. The total worst latency stays inside 0.5 ms (`runs/group-ooc.md`).
- **The frame-lane slip can exceed the relock budget.** When a fresh lock
  fails every header, the receiver tries the other lane-skew range on the next
  restart. In the link's own smoke test that took 299 us to the first frame,
  against the 250 us budget. The top-level slip cases relocked in 115 us
  (`runs/link-ooc.md`, `runs/tb-top.md`).
- **CI has not been timed since the shared pipeline.** It took 21.4 minutes
  with eight estimator cores. The whole-design synthesis now takes 659 s
  (3b05a2b) instead of about 20 minutes, and the pipeline's own tests add
  about four minutes (`runs/rls-pipe.md`).
- **Hold timing is not reported** by nextpnr-ecp5 in any of the runs, and I/O
  timing rests on the assumed ASIC, PHY and board figures marked in the
  specification.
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
