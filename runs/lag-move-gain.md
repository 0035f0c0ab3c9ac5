# Gain jump after a lag move

After a lag move the model's gain estimate jumped by up to 1.6 dB and took
about 100 windows to come back within 0.1 dB, and those records were released
to the ASIC. The cause is in the estimator's state after the move, not in the
job sequence, the extraction or the record path. The fix is three rules on a
move: the exponent step, the hold and no move while held. The model makes
them since eaf20e0 and the RTL since 3ba3bd1, with the hold loaded from
registers since ec70ce3.

Each figure below names its commit. 15888dc has no rules. 3421e63 makes the
step and the hold, and 9e8dae1 also the third rule. From 55d5208 to the
commit before eaf20e0 the model made the rules only with its setting
`move_settle`, which eaf20e0 removes.

## Cause

A move shifts the taps and `P` as the estimator chapter describes, so the
state is re-indexed and not reset. The shifted taps are still wrong. They are
the three-tap fit at the old lag cut down to the new regressor: the outer tap
is dropped and the new one is zero, while the fit at the new lag has a
different set. The bias tables of the extraction assume a least-squares fit,
so the cut-down set reads high. `P` stays at its settled size (`E = -8` at
full load, about 32 windows of data), so the recursion treats the cut-down
taps as backed by that much data and forgets them only at the forgetting
rate.

The scratch run of the acceptance record (full load, closed loop, lag 3, delay
3.25 moved to 3.85 samples at 30 ms, gain 0.5 dB, seed 20005), on 15888dc
(no rules):

    window 190  lag 3  gain +0.422 dB  delay 3.6143  taps |h| 0.111 0.383 0.812  E -8
    window 191  lag 4  gain +1.493 dB  delay 3.8164  taps |h| 0.376 0.819 0.001  E -8  lag_moved
    window 228  lag 4  gain +0.997 dB  delay 3.8477  taps |h| 0.239 0.946 0.059
    window 283  lag 4  gain +0.601 dB  delay 3.8506  taps |h| 0.171 1.010 0.107
    window 299  lag 4  gain +0.555 dB  delay 3.8506  taps |h| 0.165 1.016 0.112

The error falls by a factor of about 2 in 37 windows, slower than the 32-window
time constant of the forgetting alone. We ruled out other causes with scratch
variants of the move (tool not kept):

* Keeping `P` unshifted and shifting only the taps gives the same jump and the
  same recovery, so the cut-down `P` is not the cause.
* Rebuilding the taps at the new lag from the old ones, with the spectrum taken
  as a flat block of the measured centre and width, still gives 1.22 dB at
  full load. The fit at the new lag cannot be rebuilt from the state, because
  the state holds no correlation with the new tap's sample.
* The extraction reads the taps after the whole window of updates at the new
  lag, and `W` and `C` do not depend on the lag, so no estimate straddles the
  move.
* Only a larger `P` after the move shortens the recovery.

## Size of the jump

On 15888dc (no rules), the scratch sweep moved the delay 0.5, 0.6 or 0.7 sample at 30 ms
from 0.1, 0.2 or 0.3 sample off lags 2, 3 and 4, both ways (54 runs a load).
A second sweep drifted the delay across the threshold at 0.3 sample/s (18 runs
a load). The gain always reads high, and a move down gives the same figures
as a move up within 0.02 dB. The jump is largest when the fit is settled at
the threshold, which is the case in slow drift.

| Truth past the old lag at the move, full load, 15888dc | Gain error on the move's record |
|---|---|
| 0.6 sample (drift) | 1.62 to 1.64 dB |
| 0.7 sample | 1.36 to 1.41 dB |
| 0.8 sample | 1.04 to 1.21 dB |
| 0.9 sample | 0.74 to 0.89 dB |
| 1.0 sample | 0.45 to 0.48 dB |

On the same commit the delay of the move's record was 0.126 sample off in drift. Records beyond
0.1 dB, 0.5 degree or 0.01 sample were released up to 100 windows after the
move at full load, 113 at 137 RB and 119 at the centre 100 RB.

## Fix

Two changes, both needed, and a third rule that 9e8dae1 adds after the hour
sample below:

* **Exponent step.** A move sets `E = min(E + 9, 7)`, which scales `P` by 512.
  The first windows at the new lag then outweigh the moved taps.
* **Hold.** A move sets the hold counter to `hold_windows`, so the move's
  record and the next 15 fitted windows keep the correction of the old lag,
  which was within the targets.
* **No move while held.** A window fitted while the hold counter is above
  zero counts no move.

The hold alone would have to cover about 120 windows, beyond the 6-bit
`hold_windows`, and would leave the correction fixed for 25 ms. The step alone
still released the move's record at up to 0.3 dB. A cap of 3 on the exponent
(which keeps the reciprocal's range of the chapter, `eg` up to 6) was too weak
for the centre 100 RB, whose settled `P` is already near the bound.

Largest gain error on the move's record, and the last released record beyond
the targets, in windows after the move:

| Variant (commit, rules) | Full load | 137 RB | Centre 100 RB |
|---|---|---|---|
| 15888dc, none, step sweep | 1.636 dB, +100 | 1.076 dB, +113 | 0.744 dB, +119 |
| 15888dc, none, drift sweep | 1.636 dB, +101 | 1.098 dB, +101 | 0.779 dB, +109 |
| `P` reset to `p_init` on a move | 0.284 dB, +6 | 0.692 dB, +30 | 0.579 dB, +56 |
| Exponent step alone, step sweep | 0.166 dB, +6 | 0.184 dB, +1 | 0.295 dB, +9 |
| Exponent step alone, drift sweep | 0.163 dB, +7 | 0.150 dB, +5 | 0.239 dB, +6 |
| Step capped at 3, with the hold | 0.166 dB, none | 0.443 dB, none | 0.457 dB, +54 |
| Hold alone | 1.636 dB, +100 | 1.076 dB, +113 | 0.744 dB, +119 |
| 3421e63, step and hold, step sweep | 0.166 dB held, none | 0.184 dB held, none | 0.295 dB held, none |
| 3421e63, step and hold, drift sweep | 0.163 dB held, none | 0.150 dB held, none | 0.239 dB held, none |

The variants between the rows of 15888dc and 3421e63 are scratch changes on
15888dc. The rows of 3421e63 come from the scratch copy of the RLS file with the same
rule, linked with the tracker of 3421e63. The largest `eg` in them was 2. After a move the chapter's
bound allows up to 10, against 6 before.

The new test `model-tracker_move_settle` runs the scratch case and two drifts
(full load up, 137 RB down). On 3421e63 (step and hold) every check passes, with released
errors within 0.011 dB, 0.172 degree and 0.0032 sample. The same test built
with the tracker and RLS files of 15888dc (no rules) fails six checks:

    FAIL step 3.25 to 3.85, full load: 0 updated records held from the move on, correction kept
    FAIL step 3.25 to 3.85, full load: 93 of 201 released records beyond 0.1 dB, 0.5 deg or 0.01 sample (last 92 windows after the move), largest errors 0.993 dB, 0.116 deg, 0.0336 samples
    FAIL drift up from 3.45, full load: 98 of 201 released records beyond ... largest errors 1.626 dB, 0.155 deg, 0.1261 samples
    FAIL drift down from 2.55, 137 RB: 93 of 201 released records beyond ... largest errors 1.079 dB, 3.754 deg, 0.0546 samples

The planted copies `model-move-bad-no_hold` and `model-move-bad-no_step` each
remove one of the two changes, and the test fails on both (3421e63). At
eaf20e0 they and `model-move-bad-no_gate` delete the lines of the rules as
the model now makes them, and each is still caught.

## Move straight back

A shortened hour run (3 chains, 600 s, scratch copy of the runner) on 3421e63
(step and hold) showed chain 1 moving 3, 2 and 3 windows apart at 332.1 s, where the traffic
changes from 89 RB (RB 72 to 160) through 0.2 s of idle to full load. The fit
trained on 89 RB reads up to 0.64 sample off in the first full-load windows,
although the truth stays 0.555 sample off lag 3, and moves the lag down. At
lag 2 the settling fit read 0.601 sample and moved straight back. On 15888dc
(no rules) the same chain moved once there, with 1.00 dB on the move's record.

At 9e8dae1 a held window counts no move. The directed copy of that case in
`model-tracker_move_settle` (seed 3) moves 3 times with the step and hold
but without the rule and once with it, and `model-move-bad-no_gate` plants
the copy without it (9e8dae1). The load change itself puts the gain 0.10 to
0.13 dB off in the full-load windows before the move, on 9e8dae1 and on
15888dc. After the move the released error falls
from 0.26 dB to 0.11 dB over about 90 windows. We did not look further into
this transient. `W` and `C`, which keep the 89 RB spectrum four times longer
than `P`, are a likely part of it.

## In the RTL

At ec70ce3 `jc_rls` makes the three rules for group 7's own core and for the
wrappers of the shared pipeline:

* In `S_DECIDE` a moved chain's exponent takes `min(E + 9, 7)` from a
  per-chain register that follows `E`, so the measure and renormalization
  rounds see the stepped exponent.
* A move loads the hold in `S_DECIDE`, as a reset now does, from the
  registered `do_move` and `do_reset`. When the chain's result of the job
  before was still out at its row, the chain is marked and the result loads
  the hold after its own correction. 3ba3bd1 loaded the hold at the row,
  which put the row's decision on the hold's enable.
* A result counts no move when its chain's hold was above zero, read from a
  flag registered with the result's chain.

The step allows `eg` up to 10, against 6 before. `jc_rls_recip` and the shared
pipeline find the lead in bits 17 to 27 of the scaled `γ` and shift `γ` right
by eight as it is registered when the lead is 8 or more, and the gain rounding
takes its step of eight as the product leaves the multiplier. The shifts
behind them stay at eight and four places.

| Test | fcd27bb (no rules in the RTL) | 3ba3bd1 and ec70ce3 |
|---|---|---|
| `est-smoke` | pass, forced moves keep `E` | pass, 8,583 and 8,584 slots, 7,058 and 7,054 updates bit-exact, forced moves step `E` and the held flag is checked |
| `est-jobseq` | pass, no move made in the script | pass, chain 1 moves in job 7 (record `p_exp` -5 to 4), 5 records held while beyond the threshold, no second move; back to back the move is decided while its result of job 6 is out |
| `est-gamma` | `eg` up to 6 | every `eg` from -1 to 10, 300,000 cases; fails with the lead ended at 10 (470 cases) |
| `est-pipe-diff` | model followed up to `eg` 6 and below exponent 7 | model followed up to `eg` 10, 1,020,487 RUN slots with none differing; `eg` 7 and 8 reached (7 and 2 slots), 9 and 10 not |
| `make test` | 177 passed | 177 passed at 3ba3bd1 and at ec70ce3 (`TEST_JOBS=3`) |

    chain 1: 1 moves, record exponents -5 and 4 in jobs 6 and 7, 5 held from job 7 (hold_windows 5), 5 of them beyond the threshold, move decided beside the last result: yes
    cases by eg from -1 to 10: 270007 13590 1862 1944 2203 3145 4789 547 460 499 484 470

Scratch copies of `jc_rls.sv` (not kept) with one rule removed each fail
`est-jobseq` in the gap and the burst run: without the hold 7 mismatches,
without the step 7, without the gate 4. A copy that loads the hold at once
even while the chain's result is out passes the gap run and fails the burst
run with 6 mismatches, so only the burst shows the deferred hold. The hold
copies were run on 3ba3bd1 and again on ec70ce3 with the same counts.

### Cost

Each unit synthesized alone with `synth_ecp5 -nowidelut`, as the image is,
on fcd27bb and ec70ce3 (scratch runs, script not kept). LUT levels are counted
from register to register, a LUT4 or a carry cell entered outside its carry
input one level each, as `scripts/lut_depth.py` counts them.

| Unit | LUT4 | CCU2C | Flip-flops | Most LUT levels (endpoints at it) |
|---|---|---|---|---|
| `jc_rls`, shared core (group 5) | 983 to 1,053 | 100 to 128 | 1,424 to 1,457 | 9 (95) to 9 (74) |
| `jc_rls`, group 7 with its own core | 9,361 to 9,527 | 1,083 to 1,112 | 8,609 to 8,651 | 10 (10) to 9 (74) |
| `jc_rls_pipe` | 12,211 to 12,344 | 2,349 to 2,349 | 18,253 to 18,279 | 8 (28) to 8 (5) |

Seven shared-core wrappers, group 7 and the pipeline add 789 LUT4, 225 carry
cells and 299 flip-flops. The flat synthesis of `make test` (`synth-top`)
gives:

| Image | LUT4 | CCU2C | Flip-flops | LUT sites (TRELLIS_COMB) |
|---|---|---|---|---|
| 715ac5e (RTL as fcd27bb), `runs/release-715ac5e.md` | 47,341 | 6,260 | 56,937 | 66,560 (79%) |
| 3ba3bd1 | 48,034 | 6,476 | 57,236 | 67,935 (81%) |
| ec70ce3 | 48,420 | 6,574 | 57,236 | 68,653 (82%) |

In each wrapper 32 of the 33 new flip-flops are the exponents after a move,
and the new carry cells are their sums and limits. The exponent and hold paths end in registers
that are loaded in `S_DECIDE`, and the acquisition decision now reaches fewer
endpoints at the most levels than before. In the pipeline the seed address
has 7 levels against 8, and the 8-level endpoints left are P and tap
shifters that the change does not touch.

Against 715ac5e the flat image has 1,079 more LUT4, 314 more carry cells and
299 more flip-flops, and needs 2,093 more LUT sites (82% of the device
against 79%). The flip-flops match the unit sum, but the LUT4 and carry cells
exceed it by about 290 and 90, and ec70ce3 has 386 more LUT4 than 3ba3bd1,
where the wrappers alone account for about 180. We did not look into the
difference. No place and route was run.

## Acceptance

`make acceptance` at eaf20e0, the first commit whose model makes the rules
by default, pinned to two cores (`taskset -c 12,13`). The step runs at full
and partial load, the lags, the idle runs and the 200 runs that move their
lag printed the figures that `runs/model-acceptance.md` gives for f508e7d,
because their checks come 100 ms after the step and 140 ms after the move:

    Full load, delay beyond the move threshold: 200 runs, step of 1 dB and 5 degrees, estimate 100 ms after it
      within 0.1 dB, 0.5 deg and 0.01 sample: 200 of 200 (100.0%), target met
      95th percentile errors: 0.0078 dB, 0.137 deg, 0.0011 samples
      200 of 200 runs moved their lag, 200 moves, 0 re-acquisitions after the first

The hour run (4 chains, 3,600 s) met its targets and kept every state
bounded, but chains 0 and 3 moved more often, and moved back within 48
windows, than without the rules:

| Chain | Lag moves, f508e7d | Lag moves, eaf20e0 | Undone within 48 windows, f508e7d and eaf20e0 | Updated windows within targets, both | Largest P diagonal and exponent, eaf20e0 |
|---|---|---|---|---|---|
| 0 | 16 | 24 | 0, 7 | 97.3% | 0.51, 4 |
| 1 | 14 | 14 | 0, 0 | 97.7% | 1.743, 7 |
| 2 | 13 | 13 | 0, 0 | 97.6% | 1.768, 7 |
| 3 | 14 | 16 | 1, 3 | 97.6% | 1.344, 7 |

    chain 0: 17280000 windows, 10338342 updated, 6941658 frozen, 1 re-acquisitions, 24 lag moves, lag 1 to 3
      fitted with a move due: 24 updated windows, 16.7% within the targets; 7 moves undone within 48 windows
    states bounded: yes

The step lifts `P` above the bound of `p_bound_log2` = 0 after a move
(largest true diagonal 1.77), and forgetting then stops until it falls back,
on up to 4,697 updates of a chain against none before. The mantissa keeps
1 bit of headroom. The undone moves were not looked into. They move a lag that
was just moved back after the hold, and the share of updated windows within
the targets did not change.

## Not run or not covered

* The cause of the undone moves in the hour run at eaf20e0.
* The scratch sweeps of the tables above ran before 9e8dae1 and were not
  repeated on the RTL. `model-tracker_move_settle` passes at eaf20e0.
* `eg` of 9 and 10 in the RTL. `est-gamma` checks the RTL's lead and step of
  eight on the formula, but no simulation of the cores reached them.
* Lag moves in the top-level testbench, which no CI case makes.
* Timing of the changed estimator. No place and route was run.
* Low signal levels, where the settled exponent is higher and the cap of 7
  leaves less of the step, were not swept.
