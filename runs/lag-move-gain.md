# Gain jump after a lag move

After a lag move the model's gain estimate jumped by up to 1.6 dB and took
about 100 windows to come back within 0.1 dB, and those records were released
to the ASIC. The cause is in the estimator's state after the move, not in the
job sequence, the extraction or the record path. The fix is three rules on a
move: the exponent step, the hold and no move while held. The RTL does not
make them, so at 55d5208 they sit behind the model's estimator setting
`move_settle`, off by default, and the default model moves as the RTL does.

Each figure below names its commit and the setting. 15888dc has no rules,
which is the setting off. 3421e63 always makes the step and the hold, and
9e8dae1 also the third rule, which is the setting on.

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
(setting off):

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

On 15888dc (setting off), the scratch sweep moved the delay 0.5, 0.6 or 0.7 sample at 30 ms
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

| Variant (commit, setting) | Full load | 137 RB | Centre 100 RB |
|---|---|---|---|
| 15888dc, off, step sweep | 1.636 dB, +100 | 1.076 dB, +113 | 0.744 dB, +119 |
| 15888dc, off, drift sweep | 1.636 dB, +101 | 1.098 dB, +101 | 0.779 dB, +109 |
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
with the tracker and RLS files of 15888dc (setting off) fails six checks:

    FAIL step 3.25 to 3.85, full load: 0 updated records held from the move on, correction kept
    FAIL step 3.25 to 3.85, full load: 93 of 201 released records beyond 0.1 dB, 0.5 deg or 0.01 sample (last 92 windows after the move), largest errors 0.993 dB, 0.116 deg, 0.0336 samples
    FAIL drift up from 3.45, full load: 98 of 201 released records beyond ... largest errors 1.626 dB, 0.155 deg, 0.1261 samples
    FAIL drift down from 2.55, 137 RB: 93 of 201 released records beyond ... largest errors 1.079 dB, 3.754 deg, 0.0546 samples

The planted copies `model-move-bad-no_hold` and `model-move-bad-no_step` each
remove one of the two changes, and the test fails on both (3421e63).

## Move straight back

A shortened hour run (3 chains, 600 s, scratch copy of the runner) on 3421e63
(step and hold) showed chain 1 moving 3, 2 and 3 windows apart at 332.1 s, where the traffic
changes from 89 RB (RB 72 to 160) through 0.2 s of idle to full load. The fit
trained on 89 RB reads up to 0.64 sample off in the first full-load windows,
although the truth stays 0.555 sample off lag 3, and moves the lag down. At
lag 2 the settling fit read 0.601 sample and moved straight back. On 15888dc
(setting off) the same chain moved once there, with 1.00 dB on the move's record.

At 9e8dae1 a held window counts no move. The directed copy of that case in
`model-tracker_move_settle` (seed 3) moves 3 times with the step and hold
but without the rule and once with it, and `model-move-bad-no_gate` plants
the copy without it (9e8dae1). The load change itself puts the gain 0.10 to
0.13 dB off in the full-load windows before the move, on 9e8dae1 and on
15888dc. After the move the released error falls
from 0.26 dB to 0.11 dB over about 90 windows. We did not look further into
this transient. `W` and `C`, which keep the 89 RB spectrum four times longer
than `P`, are a likely part of it.

## The setting

From 7fcee57 to 5bdbbd8 the model always made the step and `est-smoke` was
listed as a known failure, because the RTL does not raise the exponent on a
move (record `p_exp` -3 from the RTL against 6 from the model at the first
forced move). At 55d5208 the three rules are made only with `move_settle` on.
`model-tracker_move_settle` runs its cases with the setting on, and the step
case once more with it off, where the jump comes back:

    ok   step 3.25 to 3.85, full load: 0 of 185 released records beyond 0.1 dB, 0.5 deg or 0.01 sample (last -1 windows after the move), largest errors 0.007 dB, 0.132 deg, 0.0006 samples
    ok   change of load: 1 moves, first to lag 2, lag 2 at the end
    ok   without move_settle, step 3.25 to 3.85, full load: 1 move, 0 records held, 93 of 201 released records beyond the targets, largest gain error 0.993 dB
    ok   without move_settle, change of load: 1 moves, first to lag 2, lag 2 at the end

With the setting off the step case gives the figures of 15888dc above (93
of 201 released records beyond the targets, 0.993 dB), and with it on those
of 3421e63 (within 0.011 dB, 0.172 degree and 0.0032 sample). With the setting
off the change of load moves once, as on 15888dc, because the move back needs
the step and the hold.

| Test | 5bdbbd8 (rules always made) | 55d5208, default setting off |
|---|---|---|
| `est-smoke` | fail, known failure | pass, 8637 slots, 7058 updates and 14 estimates bit-exact |
| `model-tracker_move_settle` | pass, rules made | pass, on for the cases, off for the jump |
| `model-move-bad-no_step`, `-no_hold`, `-no_gate` | caught | caught, setting on |
| `model-tracker_rls` | pass | pass, step checked with the setting on, and no step with it off |
| `tb_smoke` | not run | pass |
| `tb_lag_limit`, scratch export of jobseq-rtl 99e5e79 with the model files of 55d5208 | not run | pass, `est_model` 256 records, `lag_at_limit` 8 |

## Acceptance

`acceptance --threads 3 --runs 200 moves lags idle` on 3421e63 and on
9e8dae1 (rules always made) printed the same figures as on f508e7d (no
rules), since its check comes 140 ms after the move:

    Full load, delay beyond the move threshold: 200 runs, step of 1 dB and 5 degrees, estimate 100 ms after it
      within 0.1 dB, 0.5 deg and 0.01 sample: 200 of 200 (100.0%), target met
      95th percentile errors: 0.0078 dB, 0.137 deg, 0.0011 samples
      200 of 200 runs moved their lag, 200 moves, 0 re-acquisitions after the first

The shortened hour run (3 chains, 600 s, 4,800 windows a second, the hour's
traffic and truth) on the three commits, 15888dc with no rules, 3421e63 with
the step and hold, and 9e8dae1 with all three:

| Chain | 15888dc moves, undone | 3421e63 | 9e8dae1 | Within targets, 15888dc and 9e8dae1 | Block exponent, 9e8dae1 |
|---|---|---|---|---|---|
| 0 | 2, 0 | 2, 0 | 2, 0 | 97.6%, 97.6% | -9 to 3 |
| 1 | 2, 0 | 4, 2 | 2, 0 | 98.1%, 98.1% | -8 to 4 |
| 2 | 1, 0 | 1, 0 | 1, 0 | 97.9%, 97.9% | -9 to 1 |

States stayed bounded on all three (largest true diagonal after a window
0.53, 1 bit of mantissa headroom). After the moves forgetting stopped on up
to 27 updates of a chain on 9e8dae1, against none on 15888dc.

## Not run or not covered

* The full hour run on 4 chains, and the `step` and `partial` step runs,
  which make no move.
* The scratch sweeps of the tables above ran before 9e8dae1. The rule of
  9e8dae1 only acts in held windows, and `model-tracker_move_settle` passes
  on it.
* The RTL with the rules. The sequencer in `jc_rls.sv` does not make them,
  so `est-smoke` and the top-level testbench compare the RTL with the model
  with `move_settle` off. At 55d5208 `est-smoke` passes, and the rules are
  checked in the model only.
* The acceptance run and the shortened hour run were not repeated at
  55d5208. The acceptance tool and the scenario runner take the default
  setting, so at 55d5208 they run with the setting off and have no option
  to turn it on.
* Low signal levels, where the settled exponent is higher and the cap of 7
  leaves less of the step, were not swept.
