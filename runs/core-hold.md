# Pipeline testbench, seed 3 after the core retiming

`make est-pipe-long` failed on seed 3 from 6582e7c on, the retiming of
`jc_rls_core`. The run was cut down to 2,000 cycles, where it fails the same
way in a few seconds. The RTL is as at 2e9b94c and unchanged here. The
testbench was changed at 1fb0a2b and the CI check at 8891b0c, built with
Verilator 5.046.

```
FIRST MISMATCH group 1 cycle 56 phase 6 field tail_p.p00 expected 33438008573 got 4294967296
  chain 0 of group 1, lambda_shift 14, p_bound_log2 0, settings last changed in cycle 0
    INIT   E    1 ...
    HOLD   E    1 ...
    HOLD   E    1 ...
group 1: 1190 from cycle 56: p00 140 p11 140 p12r 140 p22 140 p12i 140 h1r 70 h1i 70 h2r 70 h2i 70 w 70 cr 70 ci 70
```

## Which side is right

The slot table of the estimator RTL chapter gives `SLOT_INIT` the reset
state and `SLOT_HOLD` no effect. In the model, `rls_reset` sets the three
diagonals to 2^32 and every other word, tap and spectrum sum to zero. After
INIT, HOLD the chain must therefore hold the reset state, which is what the
pipeline showed. The testbench now checks this itself. After every INIT slot
the reference core must show the model's reset state, and after every HOLD
slot the state it had before. With the old start-up timing (`warmup=0`) that
check names the reference core.

```
reference core after an INIT slot of chain 0 is not the model's: tail_p.p00 core 33438008573 model 4294967296
  tail_p.p11 core 971106009 model 4294967296 tail_p.p12r core -4498233297 model 0 tail_p.p22 core 33438008573
  model 4294967296 ... tail_taps.h1r core -584888757 model 0 ... tail_spectrum.w core 5637088244857 model 0 ...
```

## Cause

Neither design has a reset, and the bench gives every group its first slot in
the first phase 6 of the run. Group 1 is in phase 6 in cycle 0. Since
6582e7c the core takes its slot on `at_ring[6]`, a registered copy of the
phase, so the slot of the very first cycle is decided by the copy's random
start value. A build that printed the copies showed the cause on seed 3:

```
g1 n0 phase 6 at_ring 0111100 sc0 kind 5 slot kind 2 sc3 kind 0     (seed 3)
g1 n0 phase 6 at_ring 1000111 sc0 kind 3 slot kind 2 sc3 kind 6     (seed 1)
```

On seed 3 the INIT was not taken, and the core ran the update of its random
`sc[0].kind` instead, which was 5 (`SLOT_LAG_DN`) on random start words. The
expected words fit a move by -1: `p00` and `p22` both hold the larger old
diagonal, `p01` and `p02` are zero, `p12` is the old `p01`, tap 0 is zero and
the spectrum is kept. The chain then stayed wrong until its next INIT. With
the old testbench, seeds 1, 2 and 4 to 16 pass at 2,000 cycles.

The core is right for the image. Group 7 is the only group with a core of its
own, and its phase counter is reset to 0 (`PHASE_OFFSET` 0). The copies are
defined from the first edge in reset, and the power-up round's first slot
comes in the first phase 6 after the release, six cycles later. The pipeline
of groups 0 to 6 took the same INIT in cycle 0 and showed the model's reset
state. The shared changes to
`jc_rls_shift` (coarse step as direction and byte count) and `jc_rls_pkg`
(`k_op` split into `k_shift` and `k_round`) compute the same values, and the
long runs below compare the pipeline with the cores on every slot.

## Fix

The bench takes no slot in its first 7 cycles (`warmup`, default 7), so every
reference core has seen the phase count before its first slot, as group 7
has in the image. `est-pipe-diff` now runs seed 3 for 2,000 cycles, which
must pass, and the same run with `warmup=0`, which must fail on the INIT check.

| Run | Testbench | Result |
|---|---|---|
| `cycles=2000 seed=3` | 2e9b94c | FAIL, 1190 mismatches in group 1 from cycle 56 |
| `cycles=2000 seed=3` | 1fb0a2b | PASS, INIT 54 and HOLD 280 checked, 0 differing |
| `cycles=2000 seed=3 warmup=0` | 1fb0a2b | FAIL, 1 INIT differing, 1190 mismatches |
| `cycles=10000000 seed=3 require=1` | 2e9b94c | FAIL, 22,796 mismatches, all in group 1 |
| `cycles=10000000 seed=2 require=1` | 1fb0a2b | PASS, 206 s |
| `cycles=10000000 seed=3 require=1` | 1fb0a2b | PASS, 209 s |
| `cycles=10000000 seed=4 require=1` | 1fb0a2b | PASS, 211 s |
| `make test-est-pipe-diff` | 2e9b94c, with the check of 8891b0c | FAIL on the seed-3 run |
| `make test-est-pipe-diff` | 8891b0c | PASS, 93 s |
| `make est-pipe-standin` | 8891b0c | PASS, 198 s |

The three long runs at 1fb0a2b:

| Seed | RUN slots checked | INIT checked | HOLD checked | Differing | Tail compares (P) |
|---|---|---|---|---|---|
| 2 | 5,254,200 | 20,289 | 1,226,575 | 0 | 19,999,873 |
| 3 | 4,874,211 | 21,779 | 1,217,593 | 0 | 19,999,873 |
| 4 | 4,838,092 | 23,109 | 1,167,606 | 0 | 19,999,873 |

The other estimator tests passed on 8891b0c: `est-seed-table`, `lint-est`,
`est-smoke`, `est-jobseq`, `est-lag-limit`, `est-shift`, `est-add`,
`est-gamma`, `lint-pipe`, `est-pipe-random`, `est-pipe-add`, `est-pipe-mul`,
and the top-level cases `tb_smoke`, `tb_burst_excite` and `tb_reset_est`.

## Not checked

- The `warmup=0` check relies on Verilator 5.046 starting group 1's copy of
  phase 6 low on seed 3. Another simulator version may start it high, and
  the check then fails until a seed is found that starts it low.
- RENORM and lag-move slots are still compared only between the core and
  the pipeline, not with the model.
- The bench does not hold the phase as a reset does. In the image, group 1
  sits in phase 6 during a reset and the pipeline takes chain 0's power-up
  INIT on the release edge. Only the top-level reset cases cover that.
- A core of its own given `PHASE_OFFSET` 1 would sit in phase 6 during a
  reset, with copies that read phase 0, and would lose that INIT. `jc_top`
  builds no such core, and nothing checks that it never does.
- No synthesis or place and route was run. The RTL is unchanged.
