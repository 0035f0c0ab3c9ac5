# Loads that change every slot

The restart after a change of load (`runs/load-change.md`) left one case
open. When the load changes every slot, the detector never sees a steady
load, no restart is confirmed, and `W`, `C` and the taps stay a mixture of
many loads. In `acceptance loads` (100 runs a sequence) the two slot-by-slot
sequences released 4,926 and 3,294 records beyond the targets, in 46 and 40
runs, and `model-load-changes` was a known failure. The model and the RTL now
mark such a chain mixed, release its correction only while its fit is close
to its lag, and restart it once its load has stayed for 32 windows. Both
sequences release no record beyond the targets, with 70% of their updated
records held.

Figures before the fix come from 378535c. Scratch variants ran on 378535c
with settings read from the environment in a copy of the tracker, and say
so. The model of the fix is ec9bb20 and its RTL 24aff0f.

## Cause

A slot is 2.4 windows, so the taps (about 32 windows of memory) see about 13
slots of different loads and the sums about 50. The flat-block extraction
then reads the mixture at a centre and width that no flat block has. A
scratch tool ran the slot-by-slot sequence of full load or 82 to 272 RB with
the delay set off the lag, six seeds each (47001 to 47006), and the largest
errors of the released records grow about in proportion to the fraction:

| Fraction (sample) | Largest phase error (deg) | Largest delay error (sample) | Runs with records beyond |
|---|---|---|---|
| 0 | 0.050 | 0.0000 | 0 of 6 |
| ±0.1 | 0.382 | 0.0055 | 0 of 6 |
| ±0.2 | 0.722 | 0.0109 | 2 of 6 below, 3 of 6 above the lag |
| ±0.3 | 0.992 | 0.0168 | 6 of 6 |
| ±0.5 | 1.222 | 0.0283 | 6 of 6 |

In the first 20 runs of each slot-by-slot acceptance sequence the same holds. Every run
that missed had its delay 0.16 to 0.30 sample off the lag, and none within
0.15 sample missed.

The sums' memory is not the cause. The same tool extracted every released
record again from sums that forget at `m`, `m + 1` and `m + 3` instead of
`m + 2`, with the delay 0.3 sample off on twelve seeds. The largest phase
error was 1.37 to 2.45 degrees at `m` and 0.49 to 1.02 degree at `m + 3`,
and the largest delay error 0.0105 to 0.0184 sample at `m` and 0.0158 to
0.0227 at `m + 3`, so no memory met both targets. An extraction that is
right for a mixture would need more of the spectrum than `W` and `C` give
(at least the lag-two sum and a table of one more dimension), which the
wrapper has no room for.

## Fix

The chain now keeps a mixed flag. A change of load after fewer than 32 steady
windows sets it, and a mixed chain's correction is held unless its
extraction is valid with `a(f) < 384` (0.094 sample). The hold counter is
left alone, so the lag tracking is unchanged. A mixed chain whose load then
stays for 32 exciting windows restarts as after a confirmed change (sums
cleared, `E = max(E, 3)`, hold of 63) and clears the flag. The estimator
chapter gives the rule.

The restart of a mixed chain is needed for a load that settles after
unsteady traffic. We added two sequences to `acceptance loads` for it, slot
by slot for 50 ms and then 82 RB at the upper edge or full load. Without the
rule the first released 38,261 records beyond the targets in 94 of 100 runs,
by up to 4.57 degrees, because the sums keep the mixture for about 128
windows and no single change is seen to confirm.

Scratch variants on 378535c, 20 runs a sequence. The gate compared the last
valid fraction `|f|` with the limit in these runs, and `a(f)` of the window's
own result in the 100-run rows. Figures are records beyond the targets and
records released, for the two slot-by-slot sequences and the two that settle:

| Variant | Slot by slot, full or partial | Slot by slot, a quarter idle or narrow | Then 82 RB at the upper edge | Then full load |
|---|---|---|---|---|
| No rule for mixed chains | 603 of 18,882 | 1,069 of 14,034 | 8,348 of 18,920 | 416 of 19,008 |
| Mixed chains always held | 0 of 81 | 0 of 77 | not run | not run |
| Gate at 410, no restart of a mixed chain | 0 of 6,684 | 0 of 2,921 | 8,101 of 14,826 | 234 of 15,872 |
| Gate at 410, restart after 16 steady windows | 3 of 5,097 | 0 of 2,254 | 0 of 13,769 | 32 of 14,036 |
| Gate at 410, restart after 24 | 0 of 6,324 | 0 of 2,778 | 0 of 13,641 | 0 of 14,464 |
| Gate at 410, restart after 32 | 0 of 6,563 | 0 of 2,921 | 0 of 13,575 | 0 of 14,612 |
| Gate at 410, restart after 48 | 0 of 6,671 | 0 of 2,921 | 0 of 13,320 | 0 of 14,404 |
| Gate at 410, restart after 63 | 0 of 6,671 | 0 of 2,921 | 0 of 13,080 | 0 of 14,209 |
| Gate at 492, restart after 32 | 0 of 6,564 | 0 of 3,637 | not run | not run |
| Gate at 573, restart after 32 | 0 of 8,348 | 0 of 4,346 | not run | not run |
| Gate at 655, restart after 32 | 0 of 9,374 | 0 of 5,736 | not run | not run |

Holding every record of a mixed chain meets the targets by releasing almost
nothing. The restart after 32 windows reuses `LOAD_STEADY_WINDOWS`, and
after 63 the largest phase error at the 82 RB edge rose to 0.491 degree. A
wider gate releases more but leaves less margin. At 655 the largest delay
error was 0.0093 sample, and at 492 in 100 runs the largest phase error was
0.463 degree. Then 100 runs a sequence, restart after 32:

| Gate | Slot by slot, full or partial | Slot by slot, a quarter idle or narrow | Largest errors of the two |
|---|---|---|---|
| `|f| > 410` | 0 of 29,980 | 0 of 23,056 | 0.388 deg, 0.0048 sample |
| `|f| > 492` | 0 of 32,157 | 0 of 26,724 | 0.463 deg, 0.0072 sample |
| `a(f) >= 384` (kept) | 0 of 28,619 | 0 of 21,270 | 0.388 deg, 0.0047 sample |
| `a(f) >= 448` | 0 of 30,471 | 0 of 25,943 | 0.388 deg, 0.0051 sample |

We kept `a(f) >= 384`. It is a test of five bits in the RTL, where a compare
with a constant becomes a carry chain, and it leaves 0.11 degree of margin.

## Results

`acceptance loads` at ec9bb20, 100 runs a sequence, against 378535c:

| Sequence | 378535c | ec9bb20 | Updated records held at ec9bb20 |
|---|---|---|---|
| Full load throughout | 0 of 95,998 | 0 of 95,998 | 0% |
| 89 RB throughout | 0 of 94,848 | 0 of 94,848 | 0% |
| 89 RB to full load | 0 of 88,899 | 0 of 88,899 | 7.4% |
| Lower half to full load | 0 of 88,900 | 0 of 88,900 | 7.4% |
| Full load to 89 RB | 0 of 87,501 | 0 of 87,501 | 7.5% |
| Full load to 82 RB at the upper edge | 0 of 88,410 | 0 of 88,410 | 7.4% |
| Upper half to lower half | 0 of 88,749 | 0 of 88,662 | 7.6% |
| Slot by slot, full load or 82 to 272 RB | 4,926 of 94,668, 46 runs | 0 of 28,619 | 70.1% |
| Slot by slot, a quarter idle or 4 to 40 RB | 3,294 of 70,567, 40 runs | 0 of 21,270 | 70.3% |
| Slot by slot for 50 ms, then 82 RB at the upper edge | 38,261 of 94,615, 94 runs | 0 of 69,543 | 27.3% |
| Slot by slot for 50 ms, then full load | 1,625 of 94,985, 24 runs | 0 of 71,865 | 25.1% |

The largest errors of the two slot-by-slot sequences fell from 0.030 dB,
1.11 degrees and 0.019 sample to 0.013 dB, 0.388 degree and 0.0047 sample.
In one run of the upper-half-to-lower-half sequence (seed 46055) a second
change came soon after the first, so the chain was mixed for 32 windows and
restarted once more, which held 87 more records. The two settling sequences
were added at ec9bb20. Their figures for 378535c come from the same tool
with the scratch copy's settings off, which is the model of 378535c.

    Slot by slot, full load or 82 to 272 RB
      0 of 28619 released records beyond the targets, in 0 of 100 runs
      largest errors: 0.0126 dB, 0.388 deg, 0.0043 samples; 0 lag moves
      67198 of 95817 updated records held (70.1%)

`acceptance step partial lags idle moves` (200 runs) printed the same output
at ec9bb20 as at 378535c, line for line. The hour run at ec9bb20 met its
targets on all four chains:

    chain 1: 17280000 windows, 10450454 updated, 6829546 frozen, 1 re-acquisitions, 14 lag moves, lag 1 to 3
      P diagonal 0.000986 to 2.924, block exponent -8 to 7, largest mantissa 8814282263 (1 bits of headroom), forgetting stopped on 276941 of 5317193890 updates, 0 diagonal clamps
      updated windows within 0.1 dB, 0.5 deg and 0.01 sample of the drifting truth: 99.5% of 10391781
    states bounded: yes

The four chains released 99.5% to 99.6% of their updated windows within the
targets, moved their lag 16, 14, 13 and 12 times and undid none.

`model-tracker_load_change` gains three cases: a random load every slot with
the delay 0.3 sample off (0 of 3 released records beyond, 47 of 480 without
the setting), the same for 50 ms and then 82 RB at the upper edge (restart
33 windows after the last change of slot, 0 of 144 beyond), and the
alternating case now 0.05 sample off, which is still released (471 of 480).
The planted copies `model-load-bad-no_mixed_hold` and `-no_settle` fail it,
and `-no_confirm` follows its rewritten line.

## RTL

At 24aff0f the wrapper keeps a 4-bit `mixed` register, reads it with the
chain's load state at its row, and restarts a mixed chain with
`steady_focus == 31` through the existing `do_restart`, `SLOT_CLEAR` and
hold-floor paths. The flag is copied to `done_mixed` at the handoff, because
the result of job k can come after the rows of job k + 1. `result_mixed`
then blocks the correction and sets `held`. The correlator and the shared
pipeline are unchanged, and no job takes a cycle more (`est-jobseq` script
runs 232,646 and 203,217 cycles, as before).

| Figure | 378535c | 24aff0f |
|---|---|---|
| Wrapper, group 5, shared core, flat, interface-depth settings: LUT4, CCU2C, FF | 1,137, 120, 1,452 | 1,147, 120, 1,461 |
| Whole design, flat (`synth-top` settings): LUT4, CCU2C, FF | 42,724, 6,237, 58,592 | 42,804, 6,215, 58,664 |
| Packed (`pack-top`): TRELLIS_COMB | not run | 61,027 (73.0%) |

The figures for 378535c come from the same Yosys commands on a copy of the
tree with the wrapper of 378535c. The carry cells of the whole design differ
by 22 with no carry chain added, which we take as the synthesis moving
cells between runs.

`est-jobseq`'s load plan now runs 72 jobs. Chain 1 returns to its load
within the confirmation in job 38, is mixed and held with its fit 0.15
sample off the lag, and restarts in job 70. Chain 2 changes load every job
or two from job 53 and is released with its fit 0.05 sample off. Its 288
records equal the model's after gaps and back to back. The wrapper of
378535c fails the plan with 27 mismatches from job 45, and the new CI test
`est-mixed-bad`, a copy that releases every mixed result, fails it at job 45
as it must.

`make test` on 24aff0f (eight at a time, beside an unrelated placement
run) gave 199 passed and 2 failed. The two failures, `pintest` and
`lint-top-standins`, came from a dry run of make that we started in the same
build folder while the tests ran, which ran the recipes that call make. We
ran the 24 tests whose logs it had touched again, alone, and every one
passed, `synth-top` included. The list of known failures is empty.

## Not run or not covered

- **300 runs.** `acceptance loads --runs 300` at ec9bb20 released no record
  beyond the targets on either slot-by-slot sequence (0 of 82,852 and 0 of
  69,120, 71.2% and 67.9% of the updated records held). Three other runs
  missed, each just after the hold of a restart ended: seed 42119 of 89 RB to
  full load (3 records, 0.508 degree, 72 to 76 windows after the change),
  seed 45167 of full load to 82 RB at the upper edge (1 record, 0.504
  degree) and seed 50114 of slot by slot and then full load (13 records,
  0.597 degree, 63 to 84 windows after its restart). The first two chains
  were never mixed, so the model of 378535c makes the same records, as the
  two differ only for a mixed chain. In all three a fit and sums restarted
  63 to 84 windows before read the phase off, with the delay 0.28 to 0.30
  sample off the lag. The hold of 63 is the largest that the 6-bit counter
  takes.
- **Timing.** Neither the wrapper out of context nor the image was placed or
  routed with the change. The new logic is a 5-bit test of the result's
  fraction and the flag before `correction_due`, and a compare of the steady
  count beside the existing one before `do_restart`.
- **Release share.** A chain whose fit is more than 0.094 sample off its lag
  keeps its correction for as long as the load changes every slot. Such a
  chain does not track in that traffic.
- **Design review.** The new flag has not had the design review that a
  change of the architecture gets.
