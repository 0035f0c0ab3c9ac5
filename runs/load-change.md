# Estimates after a change of load

After a change of load, for example from 89 resource blocks to full load, the
model released estimates beyond 0.1 dB, 0.5 degree or 0.01 sample for
hundreds of windows, and the RTL, which matches it bit for bit, shares the
fault. The cause is the estimator's memory of the old
spectrum. The spectrum sums `W` and `C` keep it four times longer than the
taps, and for about 32 windows the taps are a fit to both loads. The
extraction reads either state as one flat block. The fix restarts the sums
and the weight of the old fit once a change from a steady load is confirmed,
and holds the correction meanwhile. The model and the RTL both make it. The
model's setting `load_restart` is on by default and turns the rule off for
the runs that show the fault.

Figures without the setting come from c363631, which carries the lag-move
rules, and figures with it from c868bbf. Scratch variants ran on fcd27bb and
say so.

## Cause

The extraction evaluates the taps at the centre of the reference spectrum
taken from `C` and removes the three-tap bias with tables for a flat block of
the width taken from `|C|/W`. That is exact only while the taps and the sums
describe one flat block. The taps forget at `2^-14` per update, about 32
windows. `W` and `C` forget at `2^-16`, about 128 windows, which the
specification chose to halve the phase scatter on a steady load.

`model/tools/load_trace` runs one chain in closed loop through a change of
load and extracts every record again from variants of the state. The run
below changes from 89 RB (RB 72 to 160) to full load at 100 ms, with the
delay 0.4 sample off lag 3 (`load_trace --before 72:89 --after full --delay
3.4 --change 0.1 --span 0.1 --seed 11`). Columns are the window after the
change, the record's errors (dB, degrees, samples), `rho` and the centre
from `W` and `C`, and the gain error when the same taps are read with sums
cleared at the change:

    win  gain_err  ph_err  dly_err  rho  centre_deg | gain_err, sums cleared
     -1  +0.0033  +0.009  -0.0006  913  -20.971   | -1.6178
      0  +0.0629  +0.520  +0.0316  896  -20.828   | -0.0836
      8  +0.1000  +0.015  +0.0971  791  -19.852   | -0.0475
     32  +0.1234  +1.382  +0.0795  592  -17.311   | -0.0240
     64  +0.1000  +1.970  +0.0531  462  -13.826   | -0.0143
    128  +0.0600  +1.849  +0.0238  343   -8.333   | -0.0055
    256  +0.0170  +0.597  +0.0102  270   -2.124   | +0.0043

Full load has its centre at 0 and `rho` near 240. The sums still read
-13.8 degrees and 462 after 64 windows, and the record is beyond the targets
until window 290.

The tool's summary splits the error between the sums and the fit. "Sums
cleared" reads the chain's taps with sums restarted at the change, "sums at
P's rate" with sums that forget as fast as the taps, and "fit and sums
restarted" reads a fit reset at the change with restarted sums. Released
records beyond the targets in the 480 windows after the change (seed 11):

| Change (delay) | Record | Sums cleared | Sums at P's rate | Fit and sums restarted |
|---|---|---|---|---|
| 89 RB to full load (3.4) | 288, last +290 | 34, last +42 | 69, last +262 | 5, last +5 |
| The same with 0.2 s of idle between | 279, last +278 | 114, last +114 | 66, last +290 | 30, last +109 |
| Full load to 89 RB (2.6) | 442, last +479 | 167, last +168 | 173, last +179 | 46, last +45 |
| Upper half to lower half (3.4) | 480, last +479 | 205, last +204 | 208, last +208 | 27, last +26 |
| Full load to 82 RB at the upper edge (2.6) | 468, last +479 | 275, last +274 | 274, last +274 | 78, last +77 |

Neither the sums nor the taps alone account for the error. Only a state in
which both describe the new load is within the targets, and then after the
first 5 to 78 windows, which a hold covers. A fit that is young (reset or
restarted) reads the phase off in those windows, by up to 15.9 degrees at
the narrow upper edge.

The other candidates do not carry the error:

- **Power change.** The 89 RB windows carry 4.9 dB less power than full load.
  `P` is the inverse of the weighted correlation, so the power only sets how
  much each load weighs in the mixture. There is no separate scale error.
- **Excitation and freeze rules.** Idle windows freeze the chain without
  forgetting, so 0.2 s of idle between the loads gives the same record
  figures as none (279 and 288 beyond).
- **Forgetting factor.** Scratch runs on fcd27bb with `lambda_shift` 12 and 13
  (20 runs a sequence, as in the table below) still missed every step change
  and raised the slot-by-slot misses to 10,978 and 7,391 against 4,465 at 14.
  With the sums at P's rate the slot-by-slot misses doubled.
- **Hold and release gate.** Holding the correction for 48 windows after the
  change, with the fit's weight stepped but the sums kept, left the step
  sequences almost as they were (33,168 records beyond against 35,471).

## Fix

On a change of load from a steady load the chain holds its correction. When
the new load has stayed for 8 more windows the chain clears `W` and `C`,
raises `E` to at least 3 so that the new load outweighs the old fit, and
holds the correction for at least 63 windows. The change is found from two
signed parts of the correlator's `r1 / r0` of each window. The rule and its values are in the
estimator chapter (restart after a change of load).

Scratch variants on fcd27bb chose the parts of the rule. Each ran the seven
load sequences of the acceptance tool's `loads` mode, 20 runs a sequence,
and the table sums the released records beyond the targets over the five
step changes and over the two slot-by-slot sequences:

| Variant (restart at once unless stated) | Five step changes | Two slot-by-slot |
|---|---|---|
| No rule | 35,471 | 4,465 |
| Sums forget at P's rate, no rule | 13,045 | 9,907 |
| Sums cleared only | 12,608 | 7,584 |
| Sums cleared, hold 48 | 8,528 | 6,206 |
| E + 9 and hold 48, sums kept | 33,168 | 4,676 |
| Sums cleared, E + 9, no hold | 1,669 | 6,992 |
| Sums cleared, E + 9, hold 16 | 888 | 6,612 |
| Sums cleared, E + 9, hold 48 | 259 | 6,007 |
| Sums cleared, E + 9, hold 63 | 93 | 5,778 |
| Sums cleared, E + 12, hold 63 | 0 | 5,779 |
| Sums cleared, E + 9, hold 16, no steady condition | 888 | 93, but only 676 released |

All three parts are needed. A smaller threshold (10 instead of 24) or no
steady condition restarts a chain on loads that change every slot, which then
keeps its correction held almost always. Restarting in the window of the
change made the slot-by-slot sequences worse (50 runs on fcd27bb: 12,760
against 9,579 records beyond), because the first change restarted the fit on
one slot's load. Waiting 8 windows for the new load gave 9,566 against 9,579, so a load
that changes every slot is now fitted as without the rule.

`E + 12` and `E + 16` gave the same figures as `E = 7`. On c363631 with
`E = 7` the shortened hour run below failed its bound check, with true `P`
diagonals up to 10.31 against 4, which is beyond the reciprocal's range for
the legal settings. The rule therefore raises `E` to at least 3, which keeps
the largest diagonal below 4.13 and gave the same step results (50 runs a
sequence, none beyond the targets). At least 2 gave 0.498 degree at the
82 RB edge, too close to the target.

## Results

`acceptance loads` as committed at 0128cf2, 100 runs a sequence, every record
released in the 200 ms after the first change judged. It was linked with the
model of c363631 for the figures without the setting and with the model of
c868bbf, built with `load_restart` on, for the others:

| Sequence | Without `load_restart` | With `load_restart` |
|---|---|---|
| Full load throughout | 0 of 95,998 | 0 of 95,998 |
| 89 RB throughout | 0 of 94,848 | 0 of 94,848 |
| 89 RB to full load | 16,753, 88 runs, up to 0.082 dB, 1.84 deg, 0.080 | 0 of 88,899 |
| Lower half to full load | 34,139, 95 runs, up to 0.291 dB, 12.1 deg, 0.097 | 0 of 88,900 |
| Full load to 89 RB | 25,003, 83 runs, up to 0.024 dB, 1.35 deg, 0.055 | 0 of 87,501 |
| Full load to 82 RB at the upper edge | 42,087, 91 runs, up to 0.047 dB, 5.09 deg, 0.051 | 0 of 88,410 |
| Upper half to lower half | 35,550, 99 runs, up to 0.378 dB, 15.7 deg, 0.142 | 0 of 88,749 |
| Slot by slot, full load or 82 to 272 RB | 4,854 of 95,818, 46 runs | 4,926 of 94,668, 46 runs |
| Slot by slot, a quarter idle or 4 to 40 RB | 3,219 of 71,654, 40 runs | 3,294 of 70,567, 40 runs |

Without the rule the last record beyond the targets came 343 to 667 windows
after the change. With it the largest errors of the five step changes are
0.020 dB, 0.46 degree and 0.0033 sample. The slot-by-slot sequences keep
their largest errors (0.030 dB, 1.11 degrees, 0.019 sample) with and without
the rule.

`acceptance step partial lags idle moves` (200 runs) printed the same figures,
line for line, on c868bbf with the setting on and on c363631 without it,
because no chain in those runs sees a change of load.

A shortened hour run (3 chains, 600 s, the hour's traffic and truth, scratch
copy of the runner) changes load every 0.05 to 2 s:

| Chain | Released windows within the targets, c363631 without | c868bbf with | Largest true `P` diagonal, with |
|---|---|---|---|
| 0 | 97.6% | 99.6% | 2.207 |
| 1 | 98.1% | 99.5% | 2.744 |
| 2 | 97.9% | 99.7% | 2.393 |

States stayed bounded in both (1 bit of mantissa headroom, no diagonal
clamps). With the setting, forgetting stopped on 25,581 to 40,431 updates a
chain, against 0 to 27 without.

`model-tracker_load_change` runs four step changes, two steady loads, a load
that alternates every slot and the first change without the setting. On
c868bbf:

    ok   89 RB to full load: 1 restart at window 8 after the change, updated records held from the change to 63 after the restart
    ok   89 RB to full load: largest true P diagonal 0.329, within the reciprocal's range of 4
    ok   89 RB to full load: 0 of 409 released records beyond 0.1 dB, 0.5 deg or 0.01 sample (last -1 windows after the change), largest errors 0.012 dB, 0.255 deg, 0.0025 samples
    ok   full load to 82 RB at the upper edge: 0 of 407 released records beyond 0.1 dB, 0.5 deg or 0.01 sample (last -1 windows after the change), largest errors 0.009 dB, 0.179 deg, 0.0016 samples
    ok   full load and 100 RB every slot: 0 restarts, 471 of 480 windows released (480 without the setting)
    ok   without load_restart, 89 RB to full load: 285 of 480 released records beyond the targets, largest errors 0.131 dB, 2.113 deg, 0.1010 samples

The planted copies `model-load-bad-no_clear`, `-no_step`, `-no_hold`,
`-no_steady`, `-no_confirm` and `-exponent_top` each remove or change one
part of the rule, and the test fails on every one with the lines that the
case names.

## RTL

At 3be97ee the RTL makes the rule bit for bit, and the model makes it by
default. The correlator forms `rho1_re` and `rho1_im` on two serial dividers
of its own, beside the spectrum check's main unit, and passes them in
`est_job_t` (14 bits a chain). The wrapper keeps the 25 bits of load state a
chain, decides from registers in the cycle after each configuration row,
raises `E` to `max(E, 3)` and sets the hold in `S_DECIDE`, and clears `W`
and `C` with a new slot kind, `SLOT_CLEAR`, in the measure round, which group
7's core and the shared pipeline both make. A floor of the hold decided
while the chain's result of the job before is out waits for that result.

Serial divisions after the main unit would have taken a window up to about
1,607 cycles, where the budget's half slack is gone, so the dividers run in
parallel and the window time is unchanged. The budget chapter gives the
arithmetic. The estimator adds no cycle to a job.

| Figure | ec70ce3 (before) | 3be97ee |
|---|---|---|
| Correlator cycles a window, `group-smoke` seeds 1 and 3 | 1,109 to 1,123, 1,119 to 1,334 | the same (0a7ace6) |
| `est-jobseq` script, cycles after gaps and back to back | 232,646 and 203,217 | the same |
| Wrapper, group 5, shared core, flat (`interface-depth`): LUT4, CCU2C, FF | 1,053, 128, 1,457 | 1,401, 195, 1,689 |
| Group 5 alone, flat (`interface-depth`): LUT4, CCU2C, FF | 539, 16, 510 | 568, 16, 678 |
| Wrapper LUT levels between registers, most and inputs at the most | 9, 74 | 9, 74 |
| Groups, eight, hierarchy kept (`synth-units`): LUT4, CCU2C, FF | 4,690, 128, 4,312 | 5,131, 128, 5,656 |
| Correlators, four (`synth-units`): LUT4, CCU2C, FF | 4,680, 892, 6,196 | 4,824, 924, 6,716 |
| Wrappers, eight, group 7's core included (`synth-units`): LUT4, CCU2C, FF | 19,435, 2,041, 18,849 | 22,193, 2,568, 20,705 |
| Whole design, hierarchy kept (`synth-units`): LUT4, CCU2C, FF | 55,889, 6,564, 59,245 | 59,049, 7,105, 62,964 |
| Whole design, flat (`test-synth-top`): LUT4, CCU2C, FF | 48,420, 6,574, 57,236 | 51,693, 7,067, 60,955 |
| DP16KD, DPR16X4 and MULT18X18D, whole design | 170, 638, 106 | 170, 638, 106 |
| Worst correction latency and least half slack (`jc_sched` at 041c717) | 443.59 us, 14.3 us | not run again, its correlation and job times are unchanged |

The flat netlist grows by 3,273 LUT4, 493 carry cells and 3,719 flip-flops,
at least 4,260 LUT sites (LUT4 and two a carry cell) or 5% of the device.
The packer gave 68,653 LUT sites (82%) at ec70ce3 (`runs/lag-move-gain.md`),
so the image now needs about 87%. 3be97ee was not packed. The wrappers carry most of the growth: the load state, the
distance, the hold floors and the second exponent register, with the job's
56 new bits in every wrapper and group.

The LUT levels were counted with the level rule of `scripts/lut_depth.py`
over every register input of `interface-depth`'s wrapper netlist, with a
throwaway script. The deepest paths start at the extraction result's move
decision in both. An intermediate version with the distance formed for all
four chains had 79 inputs at 9 levels and about 75 more carry cells a
wrapper.

`est-jobseq` runs a 64-job load plan after gaps and back to back: a restart,
a change that returns within the confirmation, one that a re-acquisition
clears, a lag move in the window of a change and a confirmation counted
over frozen and missing windows. Its 256 records equal the model's in both
runs. Copies of the wrapper at 8da2de6 and 6e1371d without the clear,
without the exponent raise, without the deferred floor, with the floor
applied while the result is out or without the floor on a move each failed
it. `est-pipe-diff` checked 3,561 `SLOT_CLEAR` slots against the model at
8da2de6, `est-pipe-random` compares them with group 7's core, and a pipeline
without the clear failed it. The top-level cases `tb_smoke` and
`tb_burst_excite` give 96 and 384 records equal to the model with the rule
on. At 3be97ee every CI test passed (179, two at a time) except the five
that run nextpnr on the whole image (`pack-top`, `fit-top`,
`fit-report-bad`, `floorplan-bad` and `regions-bad`), which were not run.
The CI test `est-load-bad`, added at a6118cb, runs the load plan on a copy
of the sequencer without the clear and fails as it must.

## Not run or not covered

- **Design review.** The change of `est_job_t` and the new slot kind have
  not had the design review that a change of the architecture gets.
- **Timing.** Neither the wrapper out of context nor the routed image was
  run with the rule. The LUT levels above are the only timing figure.
- **Model acceptance.** `make acceptance` was not run with the rule as the
  default. The runs above with the setting on at c868bbf stand for it.
- **Loads that change every slot.** Both slot-by-slot sequences still miss in
  40 to 46 of 100 runs. There the fit is always a mixture of several loads,
  which the flat-block tables cannot describe, and the rule does not act.
  Fitting such traffic to the targets needs an extraction that does not
  assume one flat block, or a fit whose residual delay is near zero.
- **Similar loads.** A change between loads whose lag-one parts lie close
  (30 apart on average for full load and 200 RB at the lower edge, 34 for
  89 and 100 RB near the centre) may not restart the chain. On one load the
  distance between successive windows reached 22 in 2,000 windows, against
  the threshold of 24, so the margin against spurious changes is small. The
  two steady sequences of `acceptance loads` released the same number of
  records with and without the setting, so none of their 200 runs held a
  record for a spurious change.
- **A detector without division.** A scratch variant on c868bbf took `rho1`
  and the octant of `r1`, which the correlator already forms, instead of the
  two quotients. It met the step changes in 50 runs, but the octant flips on
  loads centred near an octant boundary (1,926 flips in 4,000 windows of
  100 RB in the centre, 754 for 200 RB at the lower edge) and `rho1` moved by
  up to 13 between windows at full load, so it was not kept.
- **Hour run.** The full hour with the setting on was not run, only the
  shortened run above.
- Low signal levels, where the settled exponent is higher, were not swept.
