# Registered ports between the estimator wrapper and its group

Each `jc_rls` wrapper and its `jc_group` are placed apart, because their block
RAMs and multipliers sit at fixed sites. A signal that runs combinationally
from wrapper state through the ports into the group's scheduler pays a wire
across the die and both sides' logic in one `est_clk` cycle. In the placed
image these paths ended in the scheduler of every group, through `job_done`
into the half allocation, the event closure and the event count.

We took the wrapper's outputs to the group straight from flip-flops and
moved the late signals to the end of the group's logic. Every port keeps
the cycle it had before.

The main line took the wrapper side only (`jc_rls.sv`, its port checks and
`est-port-bad`). The group side (the last three points below) was left out,
because it costs about 1,170 LUT4 in the flat image, which is at 85% of the
LUT sites and does not route yet (`runs/impl-route.md`). The group-side
columns marked "now" below therefore describe that version, and on the main
line the group side is as at 48a532c.

- `rd_en` and both read addresses are loaded in phase 2 for the read in
  phase 3. `rd_chain` and `lag` were flip-flops already.
- `job_done` is set in phase 5 for phase 6 of the last round. Neither the
  state nor the sample moves between the two phases.
- `job_ready` is set and cleared with the moves into and out of `S_IDLE`.
  Yosys had already recoded the state one-hot, so this port was a flip-flop
  before too, but it no longer depends on that.
- In the scheduler every decision that `job_done` touches (free halves,
  accept, close, push) is formed for both values of `freeing` and picked last.
  Keep attributes hold that order against the mapper.
- A push is counted a cycle late and added back in front of the count's
  users, so the count's adder leaves the end of the closure path.
- In the group, `rd_en` and `rd_chain` only pick between the estimator's
  chain and a correlator hit formed in the group, for each RAM's read enable.

## LUT levels

`make interface-depth` synthesizes group 5 and its wrapper (shared core,
`PHASE_OFFSET=5`) alone with `synth_ecp5 -nowidelut` and counts LUT levels
with `scripts/lut_depth.py` (a LUT4, a CCU2C outside its carry input and a LUT
RAM read are one level each, and wires are not modelled). The same target was
run on an export of 48a532c for the first column.

| Port | Wrapper side, 48a532c | Wrapper side, now | Group side, 48a532c | Group side, now |
|---|---|---|---|---|
| `job_done` | 4 | 0 | 8 (57 of 100 endpoints) | 5 (48 of 97) |
| `job_ready` | 0 | 0 | 4 (9 of 57) | 4 (25 of 57) |
| `rd_en` | 3 | 0 | 4 (17 of 199, the RAM enables) | 4 (1 of 199, in the correlator) |
| `rd_chain` | 0 | 0 | 1 | 1 |
| `rd_ref_addr`, `rd_fb_addr` | 2 | 0 | 1 | 1 |
| `lag` | 0 | 0 | 4 (11 of 20) | 4 (11 of 20) |

The ports from the group (`job`, `job_valid`, `rd_ref`, `rd_fb`) were
flip-flops before and are now. Behind them the wrapper has at most 2 levels
(`job_valid`) in both versions. The cone through `job_done` had up to 4
levels in the wrapper and 8 in the scheduler, with the die crossing between
them, and now has the crossing and 5 levels. The scheduler alone (the same
synthesis with `--top jc_group_sched`) has at most 7 levels between its own
flip-flops, 8 before.

The flat image (`make test-synth-top`, at be1831a and on an export of
48a532c) was searched the same way with a throwaway script, from every
wrapper flip-flop (by its source file) to every flip-flop or RAM input of the
same group's units. Before, each group had 126 to 128 such endpoints and the
deepest were 9 to 11 levels (50 to 98 endpoints per group at 8 or more). Now
each group has 139 to 141 and the deepest are 5 levels (6 in groups 1 and 7,
20 and 23 endpoints). From the group's flip-flops into the wrapper the depth
went from 1 or 2 levels to 2 or 3, the extra level being the `job_ready`
register's load.

Group 5 went from 1,536 to 1,546 LUT4 and from 2,054 to 2,055 flip-flops,
and the wrapper from 785 to 786 LUT4 and from 977 to 997 flip-flops, each
synthesized alone. Without the keep attributes group 5 takes 1,530 LUT4, but
`job_done` then reaches 7 levels and `rd_en` 4 at the RAM enables.

The flat image grew far more than that. Its synthesis report gives:

| Synthesis of the flat image | LUT4 | TRELLIS_FF |
|---|---|---|
| 48a532c | 48,927 | 57,171 |
| 48a532c with the new `jc_rls.sv` only | 48,887 | 57,331 |
| 48a532c with the new `jc_group.sv` and `jc_group_sched.sv` only | 50,097 | 57,179 |
| be1831a, both | 51,038 | 57,339 |

So the group side costs about 1,170 LUT4 in the flat image, and both sides
together 2,111, against 80 from the units alone. The names of the flat
netlist's LUTs do not show where the growth sits. The keep attributes are the
likely cause, because they are the only part of the group change that can
stop the mapper across the units' boundaries. A flat run of be1831a with the
two keep attributes removed gives 48,945 LUT4 and 57,339 flip-flops, and its
cones from wrapper to group reach 6 to 8 levels (3 in group 7) instead of 5
or 6. The keep attributes therefore buy about two levels for about 2,090
LUT4, and the committed RTL still has them.

## Tests

The wrapper now checks in simulation that each registered port equals the
state it was formed ahead of, and the scheduler checks its count against one
that adds each push at once. `est-port-bad` shows the wrapper's check
stopping the estimator smoke testbench on a copy that loads `rd_en` a phase
early (`rd_en 1 in phase 2 of chain 0`).

| Test | Result |
|---|---|
| `lint-est`, `lint-group`, `lint-top`, `lint-group-bad` | pass |
| `est-smoke` | pass |
| `est-port-bad` | pass, the planted copy stops at `rd_en 1 in phase 2 of chain 0` |
| `group-smoke` | pass, 0 errors in both clean runs, the two planted runs fail (2 and 13 errors) |
| `group-smoke-bad` | pass, the planted scheduler fails (`event 119 present e, expected f` and two more) |
| `group-x`, `group-x-bad` | pass |
| `tb_plant` | pass, 48 of 48 planted expectations caught (472 s) |
| `tb_netlist_elab` | pass, `tb_large_lag` on the elaborated netlist passes its 35 checks with 306 frames, 96 fresh, 377.5 us and 65.5 us as in RTL, and the planted run fails `est_model` on 96 of 96 (384 s) |

Every top-level case passed at ae409c6 with seed 1. Each case was also run
from an export of 48a532c, and its log is the same line for line, apart from
Verilator's run-time lines. So no record, correction, stream field, relock
time or control count moved.

| Case | Checks passed | Correction frames | Fresh | Worst latency (us) | Peak backlog (us) |
|---|---|---|---|---|---|
| `tb_smoke` | 33 | 308 | 96 | 356.5 | 51.6 |
| `tb_stall` | 33 | 392 | 128 | 362.0 | 59.9 |
| `tb_drift` | 33 | 308 | 96 | 356.7 | 51.5 |
| `tb_corrupt` | 33 | 307 | 95 | 356.5 | 51.6 |
| `tb_crc_mid_group` | 33 | 395 | 125 | 364.5 | 59.8 |
| `tb_large_lag` | 35 | 306 | 96 | 377.5 | 65.5 |
| `tb_idle_1ms` | 34 | 647 | 224 | 388.5 | 83.4 |
| `tb_slip_data_lane` | 36 | 374 | 101 | 348.7 | 59.6 |
| `tb_slip_frame_lane` | 36 | 374 | 101 | 348.7 | 59.6 |
| `tb_clock_gap` | 36 | 374 | 101 | 348.7 | 59.6 |
| `tb_reset_link` | 34 | 438 | 106 | 348.7 | 59.6 |
| `tb_reset_est` | 34 | 196 | 32 | 357.0 | 51.7 |
| `tb_reset_cor` | 34 | 433 | 120 | 364.5 | 59.8 |
| `tb_reset_eth` | 34 | 453 | 128 | 364.5 | 59.8 |
| `tb_reset_ctl` | 33 | 186 | 28 | 348.9 | 43.9 |
| `tb_relock_worst_phase` | 37 | 1397 | 388 | 420.5 | 123.6 |
| `tb_cfg_every_window` | 35 | 524 | 160 | 407.4 | 95.5 |
| `tb_cfg_double_commit` | 36 | 391 | 128 | 392.4 | 80.8 |
| `tb_history_dump` | 35 | 562 | 192 | 380.5 | 75.5 |

## Not done

- The flat image with both sides takes 2,111 more LUT4 (4.3%) than at
  48a532c, see above. The main line therefore took the wrapper side only.
  Dropping the keep attributes would remove the growth (48,945 LUT4) at the
  cost of about two levels, and that variant was not simulated.

- The whole image was not synthesized, placed or routed again, so no figure
  from the device's timing shows the gain yet. Whether the keep attributes
  give the same structure in the flat image's synthesis was not looked at.
- The wrapper's port checks were seen to fire in the estimator smoke
  testbench only. The top-level testbench builds them in, but no planted
  top-level run was made.
- `lag` still reaches the correlator's centre and scan registers through a
  multiplexer and an adder (4 levels). The correlator was left alone.
- `job_ready` still has 4 levels behind it in the scheduler (the job take
  into the half states, the event read pointer and `job_valid`).
