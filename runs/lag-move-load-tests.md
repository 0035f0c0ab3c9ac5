# Tests for the lag move jump and the change of load

Two known faults of the estimator had no test that judges what the ASIC
receives. We added a top-level case for the lag move and an acceptance run of
load changes in the model. Both are written from the estimator chapter and the
targets of the requirements (0.1 dB, 0.5 degree and 0.01 sample), and both
fail on the design as it is. Every run below is on the RTL and model of
fcd27bb unless it names a trial merge or a scratch build.

## Lag move at the top level

`tb_lag_move` drives all 32 chains with full-load OFDM for 24 events. Each
delay starts 0.38 to 0.41 sample off its lag and runs across the move
threshold to within 0.06 sample of the next lag over eight events, up on even
chains and down on odd ones. The hold is 8 windows. The case checks that
every chain moves once, that the move's record and the next seven are held
with the correction from before the move, and that every record released
after them is within the targets as formed, as streamed over UDP and as sent
on the correction link. `tb-lag-move-long` is the same with the default hold
of 16 over 84 events.

On the RTL of fcd27bb every chain moves once and its records equal the
model's, but no record is held and the move's record is released about
1.1 dB high. `make test-tb_lag_move` took 78 s at d334366 and 72 s on the
commit after 0cd9dcf, which adds the count of records beyond the targets to
the summary line:

    tb: 32 of 32 chains moved their lag once; after the hold 447 records released (447 beyond the targets), 447 sent and 447 streamed, largest errors 1.182 dB, 1.106 deg, 0.1438 samples
    PASS est_model                768
    FAIL lag_move_held            32 of 32
         chain 0: 0 records held from the move in event 10, expected 8, correction kept
    FAIL lag_move_released        32 of 32
         chain 0: 14 of 14 records released after the move beyond the targets, largest errors 1.182 dB, 0.316 deg, 0.1207 samples

`make tb-lag-move-long` on the same RTL shows the tail of the jump. The eight
chains that the log lists move in events 12 to 14, inside the hold after
their reset, and 2,096 of the 2,176 records released after the moves of all
32 chains are beyond the targets (63 to 68 of 68 on each chain listed), the
largest 1.192 dB, 0.793 degree and 0.1026 sample.

The checker self-test `tb_lag_move_checker` feeds both cases with jobs,
records, correction lanes and stream packets made by the model's estimator.
At 1adf914 it could still choose the model's rules. With them on, every lag
move check passed. With them off, `lag_move_held`, `-released`, `-sent` and
`-streamed` failed with the RTL's figures above, and each of the five checks
failed when planted. The lag-move branch (eaf20e0) makes the rules always,
so from d334366 the self-test uses the model as built. On a trial merge of
d334366 with eaf20e0 it passes:

    tb: 32 of 32 chains moved their lag once; after the hold 160 records released, 160 sent and 160 streamed, largest errors 0.015 dB, 0.320 deg, 0.0009 samples
    tb_lag_move on the model's records: every lag move check passes
    tb: 32 of 32 chains moved their lag once; after the hold 1568 records released, 1568 sent and 1568 streamed, largest errors 0.015 dB, 0.149 deg, 0.0014 samples
    tb_lag_move_long on the model's records: every lag move check passes

The RTL of the lag-move branch (3ba3bd1) makes the rules. On a trial merge
of 0cd9dcf with it, not committed to this branch, both cases pass with every
record equal to the model's:

    PASS tb_lag_move                                91s
    tb: 32 of 32 chains moved their lag once; after the hold 160 records released, 160 sent and 160 streamed, largest errors 0.015 dB, 0.320 deg, 0.0009 samples
    PASS est_model                768
    (make tb-lag-move-long)
    tb: 32 of 32 chains moved their lag once; after the hold 1568 records released, 1568 sent and 1568 streamed, largest errors 0.015 dB, 0.149 deg, 0.0014 samples
    PASS est_model                2688

| All 32 chains | RTL of fcd27bb | RTL of 3ba3bd1 (trial merge) |
|---|---|---|
| `tb_lag_move`, records held from the move | 0 of 8 | 8 of 8 |
| `tb_lag_move`, released records beyond the targets | 447 of 447 | 0 of 160 |
| `tb_lag_move`, largest errors | 1.182 dB, 1.106 deg, 0.1438 | 0.015 dB, 0.320 deg, 0.0009 |
| `tb-lag-move-long`, records held from the move | 2 to 4 of 16 (chains listed) | 16 of 16 |
| `tb-lag-move-long`, released records beyond the targets | 2,096 of 2,176 | 0 of 1,568 |
| `tb-lag-move-long`, largest errors | 1.192 dB, 0.793 deg, 0.1026 | 0.015 dB, 0.149 deg, 0.0014 |

### Shape of the case

A scratch program (not kept) ran the model on the case's windows before the
case was written. Two limits set its shape.

- **Phase of a young fit.** Over the first windows after a reset the phase is
  off by an amount that grows with the fraction of a sample off the lag. With
  the delay fixed 0.3 sample off the lag at full load, the worst phase error
  over 32 chains was 1.06 degrees 10 windows after the reset, 0.61 after 40,
  0.46 after 50 and 0.19 after 150. At 0.1 sample it was 0.41 degree after 10
  windows, and at 0.0 sample 0.06. `lambda_shift` of 12 or 13 gave the same
  figures. A first version that ended each ramp 0.3 sample off the new lag
  released records up to 1.03 degrees off in the model with the rules, so the
  ramp now ends within 0.06 sample of the next lag.
- **Hold.** The exponent step alone leaves records beyond the targets up to 7
  windows after a move (`runs/lag-move-gain.md`). A hold of 8 covers them and
  lets the move come 11 events in, after the hold of 8 that follows
  acquisition, so that five records per chain are released by event 23.

The case took 72 to 91 s in the runs above on this shared machine, against
36 s for the 12 events of `tb_burst_excite`. The 84 events of
`tb-lag-move-long` took about four minutes (not timed exactly).

## Changes of load in the model

`acceptance loads` closes the loop on one chain, settles it for 100 ms on a
first load and judges every record released in the next 200 ms against a
fixed truth, within 0.3 sample of the lag so that no move mixes in. The
sequences are in the verification chapter. `make acceptance-loads` runs 100
chains a sequence, and the CI test `model-load-changes` runs the first three
of each (7 to 13 s).

`make acceptance-loads ACC_THREADS=3` at 0e58437 (the model of fcd27bb):

| Sequence | Runs with a miss | Released records beyond | Largest errors | Last beyond, windows after the change |
|---|---|---|---|---|
| Full load throughout | 0 of 100 | 0 of 95,998 | 0.0126 dB, 0.314 deg, 0.0024 | |
| 89 RB throughout | 0 of 100 | 0 of 94,848 | 0.0162 dB, 0.136 deg, 0.0030 | |
| 89 RB to full load | 88 | 16,753 of 95,999 | 0.0819 dB, 1.841 deg, 0.0803 | 343 |
| Lower half to full load | 95 | 34,139 of 95,999 | 0.2911 dB, 12.076 deg, 0.0967 | 494 |
| Full load to 89 RB | 83 | 25,003 of 94,635 | 0.0243 dB, 1.346 deg, 0.0546 | 497 |
| Full load to 82 RB at the upper edge | 91 | 42,087 of 95,517 | 0.0469 dB, 5.092 deg, 0.0511 | 667 |
| Upper half to lower half | 99 | 35,550 of 96,000 | 0.3775 dB, 15.691 deg, 0.1422 | 471 |
| Slot by slot, full load or 82 to 272 RB | 46 | 4,854 of 95,818 | 0.0299 dB, 1.096 deg, 0.0189 | 959 |
| Slot by slot, a quarter idle or narrow | 40 | 3,219 of 71,654 | 0.0297 dB, 1.110 deg, 0.0168 | 959 |

The steady loads give no record beyond the targets, so the misses come from
the changes. They are larger and longer than the README's figure of 0.1 to
0.27 dB for about 90 windows, which was read from the gain alone. Phase and
delay are hit hardest, and between the two halves of the band the phase
misses by up to 15.7 degrees. A change is felt for up to 667 windows, about
five times the memory of `W` and `C`. In the slot-by-slot sequences the
spectrum never settles, and misses go on to the end of the run. The steady
89 RB sequence moved the lag 8 times in 100 runs, all within the first
100 ms, which is not judged (a scratch count at 0e58437).

The load-change branch (395f6c6) has a model setting `load_restart`, off by
default, that restarts the fit and the spectrum sums after a change from a
steady load. The acceptance tool of this branch, copied with one line that
turns the setting on and built against that model, gave 20 runs a sequence:

| Sequence, `load_restart` on | Runs with a miss | Released records beyond | Largest errors |
|---|---|---|---|
| Both references and the five single changes | 0 of 20 each | 0 | 0.0154 dB, 0.459 deg, 0.0030 |
| Slot by slot, full load or 82 to 272 RB | 8 | 603 of 18,882 | 0.0232 dB, 0.931 deg, 0.0189 |
| Slot by slot, a quarter idle or narrow | 8 | 1,069 of 14,034 | 0.0243 dB, 1.110 deg, 0.0168 |

The setting leaves loads that change every slot to the fit as before, so the
slot-by-slot sequences still fail.

## Not run or not covered

- `tb_lag_move` on the RTL with the rules ran only on the trial merge above.
  `tests/known_failures.txt` lists it and its checker as failing until the
  lag-move branch is merged.
- The load-change figures with `load_restart` come from a scratch build, not
  from `make acceptance-loads`, and from 20 runs a sequence, not 100.
- `make acceptance-steps ACC_THREADS=3` at c05ce6c, with the recipe that
  keeps the exit status, met every target and exited 0 (200 of 200 step
  runs, 50 of 50 on each partial load, lags, idle, and 200 of 200 moves).
  `acceptance-hour` was not rerun.
- Neither case was run on the mapped netlist or under coverage.
- `make test TEST_JOBS=3` at 0128cf2 and again at 45c6534 gave 177 passed
  and the three known failures (`model-load-changes`, `tb_lag_move`,
  `tb_lag_move_checker`), exit 0, in about 50 and 41 minutes beside other
  work.
