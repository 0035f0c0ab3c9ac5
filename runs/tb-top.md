# Top-level testbench runs

These runs are the first of the top-level testbench on the whole design. The cases were run on the `verif` branch at commit 804d0b4 and the planted runs at 7e0b637, built by `make tb-build` with Verilator 5.046 and no stand-ins. The branch carries the other units' work as merged at these commits: main 4217036, top c1acde5, link 4771be6, out 6220480, group 255866a, rls 1780ea3, numerics d9df421, ctl d2d06ee.

```
make tb-build
make -k -j2 test-tb_smoke test-tb_stall ... test-tb_history_dump    # the 19 cases
make test-tb_plant test-tb_xcheck test-tb_checker test-tb_coverage_report
```

Every case ran with seed 1 and random initial values (`+verilator+rand+reset+2`).

## Results

The wall time is one case on one core, with a second case running beside it. Latency is from the end of a window's capture to the last bit of its correction, and backlog from the end of a group's last frame to the estimator taking the job.

| Case | Wall time | Fresh corrections | Worst latency (us) | Peak backlog (us) | Failing checks |
|---|---|---|---|---|---|
| tb_smoke | 20 s | 96 | 362.0 | 57.1 | |
| tb_stall | 21 s | 128 | 367.5 | 65.4 | |
| tb_drift | 25 s | 96 | 362.2 | 57.3 | |
| tb_corrupt | 18 s | 95 | 362.0 | 57.1 | |
| tb_crc_mid_group | 25 s | 125 | 370.0 | 65.3 | |
| tb_large_lag | 19 s | 96 | 362.0 | 57.1 | est_model |
| tb_idle_1ms | 29 s | 224 | 393.9 | 88.8 | |
| tb_slip_data_lane | 25 s | 101 | 354.2 | 65.0 | |
| tb_slip_frame_lane | 19 s | 101 | 354.2 | 65.0 | |
| tb_clock_gap | 25 s | 101 | 354.2 | 65.0 | |
| tb_reset_link | 25 s | 106 | 354.2 | 65.0 | reset_refused |
| tb_reset_est | 32 s | 36 | 362.5 | 57.2 | |
| tb_reset_cor | 24 s | 120 | 370.0 | 65.3 | |
| tb_reset_eth | 27 s | 128 | 370.0 | 65.3 | |
| tb_reset_ctl | 29 s | 32 | 354.3 | 49.4 | |
| tb_relock_worst_phase | 60 s | 388 | 425.9 | 129.1 | |
| tb_cfg_every_window | 27 s | 160 | 378.0 | 73.0 | est_model |
| tb_cfg_double_commit | 25 s | 128 | 370.0 | 65.3 | est_model |
| tb_history_dump | 25 s | 192 | 385.9 | 80.9 | |

Relock after a link fault, measured from the slip or from the clock's return to trained lanes:

| Case | Relock (us) | First frame after relock done (us after the fault) |
|---|---|---|
| tb_slip_data_lane | 115.0 | 131.3 |
| tb_slip_frame_lane | 115.0 | 131.3 |
| tb_clock_gap | 114.9 | 131.2 |
| tb_relock_worst_phase | 117.7 | 834.1 (event 12 chain 0, after the uplink gap) |

In the worst-phase case the training ended just after the last frame of the burst (event 11, chain 31) had started, so that frame was lost and the next one came after the uplink gap. Resuming took 834.1 us, inside the 1 ms of the requirements. With the 250 us relock budget instead of the 117.7 us seen here, the budget chapter's 970.9 us follows.

## What failed and why

**Estimates read zero.** In every case whose windows fit (lag 20 in `tb_large_lag`, lag 0 in the two configuration cases) the design's gain, phase and delay are 0 where the model gives -6264, near 0 and 20480 (or 0). The estimator's RTL notes say that the extraction is not built yet, so every fit reads as void. The records otherwise agree with the model: flags, lag, skipped updates (21 at lag 20 and 2 at lag 0, as the estimator chapter gives) and P exponent. In the cases with pseudo-random windows every record equals the model's bit for bit (96 of 96 in `tb_smoke`).

```
FAIL est_model                96 of 96
     chain 0 event 0: design gain 0 phase 0 delay 0 flags a4 lag 20 skipped 21 p_exp 1, model -6264 1 20480 a4 20 21 1
```

**A link reset does not show in the status byte.** The control unit drives the link's software reset through `link_cfg.hold`, which restarts the link, but its status bit and its refusal follow `link_arst_n`, which only `clocks_cfg.link` moves and which the control unit never sets. An access to a link register during the reset is therefore taken, with the status byte at 0x00. The link itself restarts: in a rerun at cff7c55 its lanes were untrained from 535.8 us, trained again at 627.9 us, about 47 us after the releasing write, and took the next frame at 640.1 us.

```
FAIL reset_refused            2 of 2
     status byte 0x00 during the reset of domain 0
     access to 0x0120 during the reset left no sticky error (status 0x00)
```

**Raw windows dropped after the second (fixed on this branch).** The first full runs used the link branch's `jc_afifo`, whose Gray-compare full flag selects `rd_gray_w[AW-2:0]` and is wrong at `AW = 1`. The UDP streamer's raw descriptor queue has `AW = 1`, so after two windows it read full forever and every later raw window was dropped (46 of 48 in the full-length run, `raw_dropped` 46 in the control unit). With the correction transmitter's version of `jc_afifo` all raw windows arrive and match the model. Main already carries the transmitter's version, which is also the one on this branch now. When the link branch is merged, its version must not replace it unless the full flag is fixed for `AW = 1`. Yosys rejects the link version at `AW = 1` as well.

| `jc_afifo` version | tb_smoke raw parts | raw windows dropped |
|---|---|---|
| link branch (e11917b) | 8 of 12 | 1 |
| correction transmitter branch (a6e780b) | 12 of 12 | 0 |

**Power-up with random values (fixed on this branch).** With `+verilator+rand+reset+2` the reset synchronizers came up released, because every domain reset is held low from time zero and so never sees a falling edge. In the first `est_clk` cycle the group scheduler's assertion "correlator finished while idle" fired on random state. `jc_reset_sync` now starts its chain at zero, as the device's flops do after configuration.

**Four-state run.** `tb_xcheck` fails before simulating. Yosys (slang) stops on an error that Verilator accepts with a width warning: the control unit's `est_stat` port is still a placeholder struct of 2 bits, while the estimator's `est_stat_t` has 9. The same error will stop the synthesis of the whole design. With the link branch's `jc_afifo` it also stopped on the reversed range at `AW = 1`. The check ran and passed on the earlier build with stand-ins for the estimator and control units (no unknown control output from 8 to 40 us, 19,794 samples), and failed as planted when sampled from time zero.

## Planted runs

`tb_plant` passed in 398 s: each of the 48 checks passed in the clean run of its case and failed in the planted run. `tb_checker` passed in 22 s: the clean synthetic run had no failure and each of its 28 planted checks failed. `tb_coverage_report` passed and failed as planted.

## Release runs

`make tb-full` and `make tb-coverage` ran at commit cff7c55, where the link state is sampled on `ctl_clk`. The full-length run is four DDDSU periods, 48 events and 1,536 windows, with stalls, drift and jitter as in the CI cases. Every check passed, and every one of the 1,536 records equals the model's bit for bit (pseudo-random windows, so no fit reaches the missing extraction).

```
tb: end of run at 10933.250 us, 1639688 link words sent
tb: 5353 correction frames, 1536 fresh, worst latency 435.1 us, peak backlog 130.1 us
tb: control unit counts: raw packets 192
tb: control unit counts: raw windows dropped 0
PASS tb_full
```

The worst latency is 435.1 us against the 500 us of the requirements. The scheduling model gives 390.7 us and a peak backlog of 68.8 us for the same load. The two backlogs are not the same measure: ours runs from the end of a group's last frame to the estimator taking the job, so it also holds the correlation of the group's four windows. We have not yet traced where the other 44 us of latency go.

Line coverage of `rtl/` over the 19 cases and the full run is 95.2% (2,909 of 3,056 lines), over the 90% target. The files under 90% are these. Files that hold only instances (`jc_link_io`, `jc_link_rx`, `jc_cor_tx`, `jc_udp_tx`, `jc_out_ddr`) carry no line points in Verilator and are not in the count.

| File | Lines hit | Lines | Coverage | Why |
|---|---|---|---|---|
| rtl/ctl/jc_ctl_mdio.sv | 18 | 40 | 45.0% | no MDIO access in any case |
| rtl/ctl/jc_ctl_regs.sv | 320 | 363 | 88.2% | registers never written or read |
| rtl/ctl/jc_ctl_spi.sv | 104 | 117 | 88.9% | no short frame, bad command or late read |

## Full load with exciting windows

`tb_full`'s windows are unrelated noise, so they fail the excitation check, no
chain updates and no job waits for the shared extraction unit. `tb_full_excite`
sends the same four DDDSU periods with a delayed copy of the reference in every
feedback window (`delayed_window(header, 0, 1500)`, as `tb_cfg_every_window`
does), so every job updates its four chains and waits for their four results.
It was run with `make tb-full-excite` on the tree of 626efd6 with this case added.

```
tb: 5205 correction frames, 1376 fresh, worst latency 511.7 us, peak backlog 201.2 us
FAIL cor_event                12 of 48
FAIL cor_latency              12 of 1376
PASS est_model                1536
FAIL job_offer                96 of 384
FAIL job_present              96 of 384
FAIL tb_full_excite
```

The run fails. Every job takes about 166 us against 150 us between events,
so the backlog grows through each burst to 201.2 us, windows of later events
find no free half and are lost (96 of 384 jobs lack a window), and 12
corrections leave more than 500 us after their capture. The scheduling model
gives the same picture (525.3 us and 112 of 768 windows lost over two
periods, `runs/sched-model.md`). The records that are made still equal the
model. The case stays in as a failing release run until the job sequence is
fixed (README known issues).

## Build options

We measured the C++ optimization level of the Verilated model on `tb_smoke`, one build job pair and one case at a time, with other work on the machine. `-O2` costs more than five times the build time for 5% of run time, so the testbench stays at `-O1`.

| `-CFLAGS` | Build, `-j 2` | tb_smoke |
|---|---|---|
| `-O1` | 2 min 5 s | 23.0 s |
| `-O2` | 11 min 18 s | 21.8 s |

## Not run or not checked

- CI time: the 19 cases take 500 s on one core, the planted runs about 150 s more and the build about 90 s. That is over the 8 minutes aimed at unless `make test` runs with `-j2`.
- For software resets the first SPI access after the release comes about 3 us later, since the release is itself an SPI write. Only the board reset has an access in the first `ctl_clk` cycle after it.
- The correlator's results in each job (excitation, peak lag) are taken from the design and are not compared with the model's correlator here. The group's own testbench compares them.
- The testbench never changes the capture offset, the carrier or the frame numbering, and sends no narrowband or two-block traffic.

## Estimator settings written during jobs

This run adds `tb_setting_mid_job`, the first top-level case that writes estimator settings while jobs run. It was made on the `settest` branch at commit 8539e8b (main 626efd6 merged), built by `make tb-build` with Verilator 5.046, `TB_JOBS=2`.

```
make -j2 TB_JOBS=2 test-tb_smoke ... test-tb_setting_mid_job test-tb_checker    # the 20 cases
make TB_JOBS=2 test-tb_plant test-tb_netlist_elab
```

The case sends five events of fitted windows (feedback at half amplitude, lag 0) with the hold at one window. Three kinds of write reach `est_cfg`:

- `EST_P_LOG2` (P bound 2^-10, P after a reset 2^-3) while group 0 alone runs a job.
- `EST_LAMBDA` (m = 12) while all eight groups run one.
- `EST_LAMBDA` toggled between 13 and 12 on the accept of every group in events 2 and 3. SCK is held low before the last bit of the word until the group's running job gives its first record, and the rise is then placed from the measured record-to-accept time and the mean SCK-to-`est_cfg` time of the writes before.

The model could not follow a setting change, because `GroupEstimator` kept the configuration it was built with. It now has `set_config`, which only replaces that configuration. The testbench calls it before each record with the value of `est_cfg` in the cycle the group accepted the job. The other 19 cases give the same results as before, because their settings do not change after the configuration.

For each job that met a write, the testbench also runs the model on the other settings (those before the write for a job accepted after it, those after the write for a job running at it). The design's records must equal the model on the job's own settings and differ from the other run, so the case shows which settings every job used.

### Results

`tb_setting_mid_job` passed in 26 s of wall time, with a second case running beside it: 160 of 160 records equal the model, and all 160 fresh corrections equal their records.

```
PASS est_model                160
PASS setting_delivery         18
PASS setting_edge             1
PASS setting_kept             83
PASS setting_seen             90
tb: setting write 0 taken by 8 groups in their next job, kept out of 1 running jobs
tb: setting write 1 taken by 8 groups in their next job, kept out of 8 running jobs
tb: setting write 2 reached est_cfg +0 est_clk edges from group 0's accept of event 2, which took it
tb: setting write 3 reached est_cfg +1 est_clk edges from group 1's accept of event 2, which kept the old settings
```

Every write reached `est_cfg` 131.3 to 149.6 ns after the SCK rise of its last bit. The limit is 401.5 ns: four `ctl_clk` cycles to the decision point, 20 for the est handshake and one `est_clk` edge for the monitor. Of the 16 writes aimed at an accept, 9 arrived in the accept cycle and were taken, 3 arrived one cycle later and were not, and 4 arrived two cycles later and were not. None arrived a cycle early. The SCK rise is sampled on `ctl_clk` and crosses to `est_clk` through two flops, so the aim moves by a cycle or two. The alternating aim with a third of a period of dither hit both cycles at the boundary.

The other 19 cases and `tb_checker` passed. `tb_netlist_elab` builds and passes (264 s) with the testbench, because the `est_cfg` monitor is only compiled with `TB_RTL_PROBES`, which the netlist build does not set.

### Planted runs

`tb_plant` ran the case with each of its four checks planted, and on two copies of `rtl/top/jc_top.sv` planted by `tests/cases/tb_planted_setting_now.sed` (every group follows `est_cfg` at all times) and `tests/cases/tb_planted_setting_late.sed` (a group takes the settings one cycle after its accept). All 56 listed checks were caught, 8 of them new.

| Testbench | est_model | setting_kept | setting_seen | setting_edge | setting_delivery |
|---|---|---|---|---|---|
| RTL | pass | pass | pass | pass | pass |
| Expectations planted | pass | 81 of 83 fail | 88 of 90 fail | fail | 18 of 18 fail |
| setting_now | 160 of 160 fail | 83 of 83 fail | 90 of 90 fail | fail | pass |
| setting_late | 32 of 160 fail | 17 of 83 fail | 26 of 90 fail | fail | pass |

In `setting_late`, the 32 failing records are the jobs of the three writes that arrived one cycle after the accept (group 1 and group 7 in event 2, group 0 in event 3) and the later jobs of those groups. A case that wrote only in the middle of jobs would have passed this copy.

### CI time

The case takes 21 to 26 s. `tb_plant` took 402 s, against 398 s in the earlier record with 48 checks. It now also needs two more testbench builds, which took 3.1 min together with `-j 2` (about 2.6 min of CPU each).

### Not checked

- Only `lambda_shift`, `p_bound_log2` and `p_init_log2` change during jobs. `hold_windows` and the `EST_LAG` fields are written only in the configuration, before the first job.
- The writes aimed at an accept all meet a job that was already waiting for the estimator. The case has no write on an accept that follows at once when `job_valid` rises on an idle estimator.
- No write arrived a cycle before an accept, so that cycle was not tried.
- One seed only. The placement is worked out again on every run, but a change of the record path's timing can move where the writes land, and `setting_edge` then fails.
- The case cannot run on a netlist, because the netlist shell has no `est_cfg` probe.

## Frame-lane slip in the wrong skew range

`tb_slip_skew_range` was added at 294aef8 with the in-place range flip of the
link receiver. The board puts data lane 6 one bit late, and an early slip of
the frame lane in event 1 puts it two bits late, outside the range kept
through the loss. It passed with a relock of 131.5 us to the flip (lanes
trained after 115.0 us) and the first frame after it done 140.0 us after the
slip, and `tb_plant` caught each of its four checks planted. The cause, the
fix and the other runs are in `runs/link-relock.md`.
