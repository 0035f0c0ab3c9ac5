# Link relock in the wrong skew range

The link smoke testbench (`make test-link-smoke`) slips the frame lane by one
bit in mid-event on a board whose lanes sit from one bit early to two bits late
of the frame lane. After the slip three lanes are two bits early, so the
range kept through the loss (one bit early to two bits late) is the wrong one.
At 07f236a the next frame was accepted 299.0 us after the slip, against the
250 us relock budget.

## Cause

The receiver only learns the range from failed headers, which need frames,
and at 07f236a it answered them with a second restart. A restart resets the
gearing, so the data lanes had to retrain on 64 idle words, which meant
waiting out the whole event that had just begun. A trace of the old run
(state changes of `stat.state` and the loss pulses, times after the slip):

| Step | Time after the slip (us) |
|---|---|
| `loss_lane`, 8 bad words and the synchronizer | 0.14 |
| LOST 1.06, WAIT, delay load 8.41, SYNC 0.52 | 10.15 |
| TRAIN: rest of the event and 64 idle words, `trained` | 128.6 |
| Idle stretch, first header fails | 144.9 |
| Second header fails, `loss_header`, range flipped | 149.1 |
| LOST, delay load, SYNC, TRAIN again | 159.1 |
| TRAIN: the whole next event and 64 idle words, `trained` | 278.6 |
| Idle stretch and the first frame of the next event, accepted | 299.0 |

So the second round cost a full event period (150 us) on top of the first.

## Fix

The range is flipped in place (b4d0ab1). When the first
`header_error_limit` headers of a lock fail with none passed, the restart
controller flips `skew_range` and stays in RUN. The training logic sees the
flip through its synchronizer and steps `frame_slip` by one and every
`lane_slip` the other way, modulo four, in the same cycle, which keeps every
window on its bit and moves the lanes that the old range dropped by one word.
The held slips in `ctl_clk` are stepped by the same rule. A second run of
failures in the lock is a loss, as before. The worst case is 165.1 us from
the slip to the flip, and two frames are lost (`doc/spec/receiver.rst`,
relock time).

## Results

Smoke testbench, frame-lane slip, times after the slip:

| | 07f236a | b4d0ab1 |
|---|---|---|
| Lanes trained | 128.6 us | 128.6 us |
| Range flipped | 149.1 us, with a restart | 149.1 us, in place |
| Next frame accepted | 299.0 us | 157.3 us |
| Link losses in the case | 2 (lane, header) | 1 (lane) |
| Bring-up, 6 frames accepted | 325.1 us | 183.5 us |

    460511975 frame lane slip: trained 128590 ns after the event, range flipped after 149114 ns, next frame accepted after 157314 ns

In this run the flip from the late range to the early one took
`frame_slip` from 0 to 3, so the whole-word move of every window at a wrap
was exercised, and the frame after it was accepted. The bring-up flip, from
the early range to the late one, took it from 0 to 1 without a wrap.

The testbench now requires the flip within 250 us, no second loss, and held
slips equal to the training logic's and to the board's skew after every
relock. The planted copy `link_planted_range` (lane slips not stepped) fails
it: `ERROR frame lane slip: the link was lost again instead of flipping the
range in place`.

Top-level case `tb_slip_skew_range` (`make test-tb_slip_skew_range`, seed 1)
puts data lane 6 one bit late from word 1 and slips the frame lane one bit
early in event 1, chain 5:

    tb: skew range flipped 131.5 us after the slip, lanes trained 115.0 us after it
    tb: relock 131.5 us after the slip (down at 513.101 us, up at 644.435 us)
    tb: first frame after relock (event 2 chain 2) done 140.0 us after the fault

All of its checks pass, 104 records equal the model, and `tb_plant` catches
each of `link_loss`, `relock_time`, `resume` and `range_flip` planted. Built
once with the `jc_link_restart.sv` of 07f236a, the same case fails
`relock_time` (265.1 us) and `range_flip` (not in place).

## Tests run at 294aef8

Each with the result it gave, TB_JOBS=1 and at most two at a time.

| Test | Result |
|---|---|
| lint-link, link-ooc-summary, link-smoke, link-smoke-randinit | pass |
| link-planted-clock, -crc, -window, -range | pass (each fault caught) |
| The 21 cases of TB_CASES, `tb_slip_skew_range` included | 21 pass |
| tb_plant | pass, 60 checks caught |
| tb_checker, tb_coverage_report, tb_xcheck, tb_netlist_elab | pass |
| lint-top, smoke-top | pass |
| synth-top, pack-top, fit-top | pass, 44,835 LUT4, 52,610 TRELLIS_FF, 64,196 TRELLIS_COMB packed |
| `make link-ooc`, seeds 1 to 4 | pass (`runs/link-ooc.md`) |

The relock figures of the other link cases are unchanged: 115.0 us for
both slips, 114.9 us for the clock gap, and 117.7 us with resume 834.1 us
for the worst phase.

## Not checked

- The 979.2 us resume of a wrong-range lock at the worst phase is arithmetic.
  The scheduling model does not simulate the skew range, and no testbench
  case puts a wrong-range lock at that phase.
- No case sends two header errors on the first frames of a lock in the right
  range, which flips it wrongly and costs a relock.
- The in-place flip was not tried on the routed image. The synchronizer on
  `skew_range` is the one the routed crossing check passed at ac7b50c.

# Four skew ranges, stepped in place

The flip of b4d0ab1 had five faults, each shown on the smoke testbench of
this branch built with the link RTL of ede1ce8:

| Variant | ede1ce8 |
|---|---|
| `frame_early`: frame lane one bit early on the three-bit board | no frame in 1,000 us, six flips and a loss after each pair |
| `header_noise`: first two headers after a relock corrupt | lost, next frame 274.2 us after the hold release (chain 2 of the next event) |
| `est_reset`: est reset alone before the first frame of a wrong-range lock | one false header-passed pulse in ctl, lost, next frame 278.2 us after the slip |
| `lane_limit_one`: `lane_error_limit` = 1 | 0 of 6 frames in 1,000 us |
| `hold_coincident`: hold in the cycle a header loss is decided | `loss_header` pulse |

## Cause

- Two ranges cover a spread of three bits only where it sits. A frame-lane
  slip moves all lanes by one bit, and on the smoke board (lanes one bit
  early to two bits late) one early slip puts lane 6 three bits late.
- The flip was tried once a lock, so a wrong flip caused by header errors
  was only undone by the next lock, one event later.
- An est reset returns the source toggles of the header crossings to zero,
  and the ctl side takes the change as a pulse when the count was odd.
- With a limit of 1 two things fail. The writer judged one word formed by the
  windows of the training step, in the cycle after `trained` rose (a trace
  showed `96699cc69c` judged at 133.84 us). And in a wrong-range lock a lane
  one word off gives one bad word at each frame edge (`3336333333`, lane 6
  carrying the last trailer nibble), so the lane monitor ends the lock before
  the headers can flip the range.
- `loss_header` was formed without `hold`.

## Fix (a8a29a4)

Four ranges, frame base 2 to 5. Each failed run of a lock with no header
passed steps the range in place: one bit later, then back, then one bit
earlier twice. A fifth run is a loss and sets `skew_unfit`. The range
crosses to `link_clk` in Gray code. The receiving side of the header
crossings is held in reset with the est domain. The writer takes `trained`
with its word compares, a limit of 1 acts as 2, and `hold` gates
`loss_lane` and `loss_header`. `LINK_SLIPS` carries copies of the range and
the frame slip.

## Results

Smoke testbench at a8a29a4, counted from the slip or the hold release:

| Case | Steps | Last step | Next frame |
|---|---|---|---|
| Main run, frame lane one bit late (range 1 to 0) | 3 | 165.8 us | 174.0 us |
| `frame_early`, one bit early (1 to 2) | 1 | 119.9 us | 128.1 us |
| `frame_early`, back (2 to 1 through 3) | 3 | 136.6 us | 144.8 us |
| `header_noise` (1 to 2 and back) | 2 | 124.3 us | 132.5 us, chain 4 |
| `est_reset` (1 to 0), no header pulse in ctl | 3 | 136.6 us | 144.8 us |

`lane_limit_one` takes 20 frames after the bring-up with no loss, and
`hold_coincident` gives no loss pulse. Before this change the main run's
frame-lane slip flipped once at 149.1 us and took its next frame at 157.3 us.
It now takes two more steps, 16.7 us, because the first step goes the
other way.

    477171630 frame lane slip: trained 128590 ns after the event, 3 range steps, the last after 165781 ns, next frame accepted after 173979 ns

Top-level cases at 850d948, seed 1:

| Case | Relock | First frame after relock |
|---|---|---|
| `tb_slip_skew_range` (range 0 to 1) | 131.5 us | 140.0 us, event 2 chain 2 |
| `tb_slip_skew_range_late` (0 to 1, 0, 3) | 148.8 us | 157.1 us, event 2 chain 6 |
| `tb_relock_header_errors` | 117.7 us, steps at 834.3 and 842.9 us | 851.2 us, event 12 chain 4 |
| `tb_relock_worst_phase` | 117.7 us | 834.1 us, event 12 chain 0 |

    tb: 2 range steps, 834.3 and 842.9 us after the clock's return
    tb: first frame after relock (event 12 chain 4) done 851.2 us after the fault

The header errors cost 17.1 us at the worst phase, as the two frame slots of
the arithmetic (8.3 us each) predict, against 987.6 us by arithmetic with
the 250 us relock budget.

## Tests run

| Test | Result |
|---|---|
| lint-link, lint-top, lint-top-standins, link-ooc-summary, sim-ctl, icarus-ctl | pass |
| link-smoke, link-smoke-randinit, the five link-smoke variants | pass |
| link-planted-base, -clock, -crc, -header_reset, -hold, -lane_limit, -order, -range, -trained, -window | pass, each fault caught |
| The 23 cases of TB_CASES, the two new ones included | 23 pass |
| tb_plant | pass, 68 checks caught |
| tb_xcheck, tb_checker, smoke-top, tb_netlist_elab | pass |
| synth-top, pack-top, fit-top | pass, 44,790 LUT4, 52,622 TRELLIS_FF (294aef8: 44,835 and 52,610) |
| `make link-ooc`, seeds 1 to 4 | pass, lowest `link_clk` 240.3 MHz against 200 (`runs/link-ooc.md`) |

The planted copy `link_planted_range` now removes the step of the lane slips
from the new step line. `planted-faults` (the mutant table) was not run. The mutant table's one link row, the
heartbeat reset in `jc_link_core`, is on a line this change leaves as it
was.

## Not checked

- The routed image and its crossing check with the Gray-coded range and the
  new reset synchronizer.
- A data-lane slip that widens a three-bit span fits no range. The smoke
  board loses the link for good on a late slip of lane 6, with
  `skew_unfit` set. No test runs it.
- Four steps at the worst phase (1,004.2 us) are arithmetic and exceed the
  1 ms. They need a move of two bits while the clock is away.
