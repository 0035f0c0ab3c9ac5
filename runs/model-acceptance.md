# Model acceptance runs

These runs check the fixed-point tracker model (correlator, RLS estimator,
extraction and lag tracking) against the requirements' convergence target and
the review findings, on synthetic traffic from `model/src/signal`. The RTL is
not involved.

## Lag move before window k + 2

At f508e7d the tracker makes the lag move decided from window k in job k + 2
instead of k + 1, flags the record of the job that makes it, and limits the
lag to -96 to 96 (design review rows L2 and L6, estimator chapter). We ran
`make acceptance` in full on that commit. The hour run was also made on
8e66e3f, which has the same tracker, and gave the same output line for line.
The figures before the change are those of the sections below, from 86c60bf.

| Run | Before (86c60bf) | After (f508e7d) |
|---|---|---|
| Full load, 200 step runs within target | 200, 95th percentile 0.0082 dB, 0.186 deg, 0.0015 | the same, line for line |
| Partial loads, 4 x 50 runs | 50 of 50 each | the same, line for line |
| Lags 0, 2 and 20 | 10 of 10, skip counts right | the same |
| Idle 1 ms and 100 ms | no move, reset or update | the same |
| Delay moved 0.6 sample 30 ms in, 200 runs | not run | 200 of 200, every run moved once; 95th percentile 0.0078 dB, 0.137 deg, 0.0011; largest 0.0139 dB, 0.335 deg, 0.0013 |
| Hour, lag moves on chains 0 to 3 | 16, 14, 13, 14 | 16, 14, 13, 14 |
| Hour, updated windows within target | 97.3%, 97.7%, 97.6%, 97.6% | 97.3%, 97.7%, 97.6%, 97.6% |
| Hour, states bounded | yes, 1 bit of mantissa headroom | yes, 1 bit |

The step runs at full and partial load never move the lag, since their
fractional delay stays within the move threshold of 0.6 sample and the chain
acquires at the correlator's peak, so their output is unchanged. The new
`moves` run (in `make acceptance-steps`) starts the delay 0.1 to 0.3 sample
off the lag at lags 2 to 4 and moves it 0.6 sample further 30 ms in, so each
run moves its lag once before the step. The same runner built outside the
tree with the tracker of 07f236a, before the change, gave the same figures to
the last digit. The estimate settles
within the 140 ms between the move and the check, so the window of delay
does not show there.

```
Full load, delay beyond the move threshold: 200 runs, step of 1 dB and 5 degrees, estimate 100 ms after it
  within 0.1 dB, 0.5 deg and 0.01 sample: 200 of 200 (100.0%), target met
  95th percentile errors: 0.0078 dB, 0.137 deg, 0.0011 samples
  largest errors: 0.0139 dB, 0.335 deg, 0.0013 samples; largest loop gain error 0.0139 dB
  200 of 200 runs moved their lag, 200 moves, 0 re-acquisitions after the first
```

In the hour run the moves are the same in number and the lag range the same.
The largest mantissas differ in the last digits (chain 0 8,840,979,292
against 8,840,977,876) and chain 2 updated 2 windows fewer, since every state
after a move now differs. The run counts the windows fitted while a move was
due, each move's one more window fitted beyond the threshold. Of those 57
windows 21 were within the targets (18.8%, 50.0%, 46.2% and 35.7% on chains
0 to 3), against 97.3% or more of all updated windows. One move on chain 3
was undone within 48 windows, a count that the run before the change did not
make.

```
  chain 0: 17280000 windows, 10338342 updated, 6941658 frozen, 1 re-acquisitions, 16 lag moves, lag 1 to 3
    fitted with a move due: 16 updated windows, 18.8% within the targets; 0 moves undone within 48 windows
  chain 3: 17280000 windows, 10176973 updated, 7103027 frozen, 1 re-acquisitions, 14 lag moves, lag 1 to 3
    fitted with a move due: 14 updated windows, 35.7% within the targets; 1 moves undone within 48 windows
  states bounded: yes
```

On this machine, shared with other jobs, `make acceptance-steps` took about
3 minutes with its build, and the hour run 26 minutes on 8e66e3f and
38 minutes on f508e7d.

## Command and build

The runs below were made on commit 86c60bf. Later commits add trace fields and an
update observer to the model for the trace tool, and a test, without changing
any result: `make acceptance-steps` and `make acceptance-hour` on commit 11da2de
printed the same output line for line. The merge of main that followed touches
no file of the tracker model.

    make acceptance-steps    # step, partial, lags, idle and moves on 6 threads
    make acceptance-hour     # one hour on 4 chains, one thread each

`make acceptance` runs both and is part of `make release`. The runner is built at
-O3 from the same sources. A 3-second hour run printed identical figures at -O2
and -O3. The step runs were made twice, on 2 threads while the hour run held
four cores and then with `make acceptance-steps` on 6, and the two outputs are
identical, since every run has its own seed. The hour run took 56 minutes, and
62 minutes when repeated.

## Step test

Each run starts an unacquired chain with a random gain (-3 to +3 dB), phase,
integer lag (0 to 4) and fractional delay (-0.6 to +0.6 sample), closes the loop
through the ASIC's corrector, steps the chain by 1 dB and 5 degrees after
100 ms, and compares the estimate with the truth 100 ms after the step. The
feedback SNR is 30 dB and the full-load rms is -13 dBFS. The traffic is the
exact path of the generator (4096-point OFDM symbols with per-subcarrier phase
ramps).

    Full load: 200 runs, step of 1 dB and 5 degrees, estimate 100 ms after it
      within 0.1 dB, 0.5 deg and 0.01 sample: 200 of 200 (100.0%), target met
      95th percentile errors: 0.0082 dB, 0.186 deg, 0.0015 samples
      largest errors: 0.0111 dB, 0.272 deg, 0.0026 samples; largest loop gain error 0.0111 dB

| Load | Runs | Within target | 95th percentile gain, phase, delay | Largest |
|---|---|---|---|---|
| Full, 273 RB | 200 | 200 | 0.0082 dB, 0.186 deg, 0.0015 | 0.0111 dB, 0.272 deg, 0.0026 |
| Lower half, RB 0 to 136 | 50 | 50 | 0.0076 dB, 0.104 deg, 0.0012 | 0.0097 dB, 0.124 deg, 0.0023 |
| Upper half, RB 136 to 272 | 50 | 50 | 0.0083 dB, 0.075 deg, 0.0011 | 0.0099 dB, 0.106 deg, 0.0016 |
| Centre 100 RB | 50 | 50 | 0.0077 dB, 0.050 deg, 0.0012 | 0.0111 dB, 0.060 deg, 0.0015 |
| 82 RB at the upper edge | 50 | 50 | 0.0081 dB, 0.185 deg, 0.0018 | 0.0124 dB, 0.233 deg, 0.0023 |

No run missed, so the miss list of every load is empty. The half-band loads are
the case of the first review finding, where the plain tap sum is 2.2 to 2.7
degrees off. The largest loop gain error is the gap between the target and the
chain plus the corrector at the end of the run.

## Lags and idle

    Lags 0, 2 and 20 (finding 2), full load, 10 runs each
      lag  0: 10 of 10 within targets, skip count right in 10 of 10 (expected 2 per window at lag 0)
      lag  2: 10 of 10 within targets, skip count right in 10 of 10 (expected 3 per window at lag 2)
      lag 20: 10 of 10 within targets, skip count right in 10 of 10 (expected 21 per window at lag 20)

    Idle stretches (finding 5), 4 chains, 50 ms of full load then 1 ms and 100 ms of idle
          1 ms idle: 0 lag moves, 0 resets, 0 updates over 4 chains
        100 ms idle: 0 lag moves, 0 resets, 0 updates over 4 chains

The skip count is `max(|L|+1, 2)`, one less than the plan's "lag plus two" for
lags of 1 or more, because an update needs only `x(n-L-1)` to `x(n-L+1)`. The
unit test `model-tracker_lags` shows that a fit at lag 20 that reads the other
buffer half instead of skipping comes out 0.35 dB low.

## Hour of traffic

The four chains of one group ran for 3,600 s of simulated time each, 17,280,000
windows a chain, on the fast path of the generator. Traffic changed every 0.05
to 2 s between full load, partial loads of 82 to 272 RB, narrowband blocks of 4
to 40 RB, idle and the two blocks at ±30.72 MHz. Each chain's truth drifted by
1 dB, 30 degrees and 0.9 sample with periods of 500 to 1,200 s and stepped by
0.5 dB and 5 degrees every 300 s, with the corrector in the loop.

    chain 0: 17280000 windows, 10338342 updated, 6941658 frozen, 1 re-acquisitions, 16 lag moves, lag 1 to 3
      P diagonal 0.0007668 to 0.51, block exponent -9 to 1, largest mantissa 8840977876 (1 bits of headroom),
      forgetting stopped on 0 of 5262566768 updates, 0 diagonal clamps
      updated windows within 0.1 dB, 0.5 deg and 0.01 sample of the drifting truth: 97.3% of 10333542
    states bounded: yes

| Chain | Updated windows | Lag moves | P diagonal | Block exponent | Largest mantissa | Within target |
|---|---|---|---|---|---|---|
| 0 | 10,338,342 | 16 | 0.00077 to 0.51 | -9 to 1 | 8.84e9 | 97.3% |
| 1 | 10,450,437 | 14 | 0.00099 to 0.60 | -8 to 1 | 8.84e9 | 97.7% |
| 2 | 10,201,397 | 13 | 0.00084 to 0.51 | -9 to 1 | 8.83e9 | 97.6% |
| 3 | 10,176,973 | 14 | 0.00137 to 0.86 | -8 to 1 | 8.85e9 | 97.6% |

Every chain acquired once at the start and never re-acquired. The lag moved
between 1 and 3 as the delay drifted. No update stopped its forgetting, since
the largest true P diagonal (0.86) stayed below the default bound of 1, and no
diagonal was clamped. The largest mantissa, 2^33.04, is the renormalized peak
plus the growth within a window, one bit below the 36-bit limit.

We did not break down the P diagonal peaks or the 2.3% to 2.7% of updated
windows outside the targets by cause. Partial loads leave weak directions of P
unexcited, and a frozen stretch leaves the estimate behind the drift and the
steps until the fit catches up, which are the likely causes. This figure is
therefore not the step test's.

## Decisions made on the way

These came from scratch programs that are not kept in the repository. Each
figure is the mean and standard deviation of the error over windows 300 to 999
of a single chain at full load, 30 dB SNR, generator seed 7, open loop.

- The first extraction read the gain 0.032 dB high at every delay. The constant
  for `20 log10(K^2)` had been typed in by hand as 8840 instead of 8873. All
  constants now come from the table generator.
- The first extraction took the spectrum centre from the correlator's sign
  autocorrelation, smoothed once per window. The phase scattered by
  0.26 degrees at half a sample of delay, against 0.069 degrees for the tap
  sum of a floating-point RLS on the same windows. Taking the centre from the
  estimator's own sums of `x(n-L)·conj(x(n-L-1))` with the forgetting of `P`
  gave 0.204 degrees, and with four times that memory 0.096 degrees. The
  estimator now keeps those sums (6 more products, 92 in 98 slots), and
  `est_job_t` no longer carries a spectrum field.
- With `rho1_max` at 56 and the alpha-max-beta-min magnitude with beta 3/8, a
  100-RB block off the centre passed in only 49 of 1,000 windows, because that
  magnitude reads up to 6.8% high at some angles. The two-segment magnitude
  (error -2.8% to +0.8%) and a `rho1_max` of 58 pass 82 RB and wider. A 68-RB
  block, accepted with `rho1_max` at 60, scattered by 0.05 dB in gain, so blocks
  narrower than about 82 RB stay frozen.

| Change | Before | After |
|---|---|---|
| Gain constant from the generator | +0.0315 dB bias at zero delay | -0.0008 dB |
| Centre from the estimator, 4x memory | 0.259 deg scatter at 0.5 sample | 0.096 deg |
| Magnitude rule and `rho1_max` 58 | 49 of 1,000 windows of 100 RB pass | 1,000 of 1,000 |

## Not covered

- After a lag move the gain estimate jumped and recovered slowly, before and
  after the change alike. In a scratch run that is not kept (full load,
  closed loop, lag 3, delay 3.25 moved to 3.85 samples at 30 ms, gain
  0.5 dB, generator seed 20005) the record of the move read 1.49 dB, and the
  gain came back within 0.1 dB of the truth only about 100 windows (21 ms)
  later. Those records were neither held nor otherwise flagged. The step runs
  check 140 ms after the move and do not see it. `runs/lag-move-gain.md` gives
  the cause and the fix of 3421e63, which the RTL does not follow yet.

- The step tests use one OFDM symbol per window with a random start, not a
  DDDSU capture timing, and a constant load per run.
- Loads narrower than about 82 RB, and spectra that are not one block, freeze
  the chain. We did not measure how long a chain can live on such traffic
  before its drift exceeds the targets.
- The fast path of the hour run uses 512-point multitone windows on every
  eighth subcarrier, not 4096-point symbols, so the hour checks bounds and
  tracking but not the accuracy of the spectrum correction.
- The hour never reached the P-diagonal bound, so the skipped 1/λ scaling was
  exercised only in the unit test `model-tracker_rls` and in the two-block test
  with its checks switched off.
