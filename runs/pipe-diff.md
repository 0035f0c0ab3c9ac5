# jc_rls_pipe against seven jc_rls_core

The testbench (`sim/est/tb_pipe_top.sv`, `sim/est/tb_pipe.cpp`, `mk/pipetest.mk`) drives the pipeline and seven reference cores with the same slot streams and compares every group's `tail_p` in its phases 6 and 0 and its `tail_taps` and `tail_spectrum` in phase 0. The streams follow the wrapper's job sequence (INIT, measure, RENORM with the shift from the measured diagonal, 512 sample rounds, settle, lag moves, hold rounds), with OFDM and random samples at ten levels, mid-window INITs, exponents put at -100 and 7, and jobs of random slots. Inputs change in every cycle and are a slot only in the group's phase 6. Settings change between epochs while every group issues hold rounds.

Before any comparison the stimulus was brought up against a stand-in of seven cores behind the pipeline's ports (`make est-pipe-standin`, 90 s, pass). Every wrapper-like RUN slot is also checked one step against the C++ model, from the reference core's state. This confirmed the slot packing and which chain is on the tail, with 923,618 slots in agreement on seed 1.

## Differential runs

| Run | Pipeline | Cycles | Comparisons of tail_p | Result |
|---|---|---|---|---|
| `make test-est-pipe-diff` | 20653e6 | 2,000,000 + 3 x 60,000 planted | 3,999,887 | pass, 48 s without the build |
| `tb_pipe seed=2,3,4` | 20653e6 | 10,000,000 each | 19,999,887 each | pass |
| `tb_pipe seed=7 random=60` | b90218e | 400,000, 86,328 random slots | 799,887 | pass |
| `make test-est-pipe-diff` | b90218e | as above | 3,999,887 | pass, 131 s |
| `make test-est-pipe-diff` | 3b05a2b | as above, with the random run and the short run that must fail | 3,999,887 | pass, 96 s |
| `make test-est-pipe-diff` | d8b41c8 | as above | 3,999,887 | pass, 150 s |
| `tb_pipe seed=2,3` | d8b41c8 | 10,000,000 each | 19,999,887 each | pipeline pass, model check fail |
| `make test-est-pipe-diff` | 2dd319d | as above | 3,999,887 | pass, 160 s |
| `make est-pipe-long`, seeds 2, 3 and 4 | 2dd319d | 10,000,000 each | 19,999,887 each | pass |
| `make test-est-pipe-diff` | ddf601b | as above | 3,999,887 | pass, 176 s |
| `make test-est-pipe-diff` | ca628cf | as above | 3,999,887 | pass, 192 s |
| `make test-est-pipe-diff` | f0e41b0 with cddf9b6, settings per group | as above, with the live run below | 3,999,887 | pass, 80 s |
| `make test-est-pipe-diff` | 27b43a5 | as above | 3,999,887 | pass, 188 s |
| `make est-pipe-standin` | cddf9b6 | as above, seven cores behind the pipeline's ports | 3,999,887 | pass, 221 s |

The CI times include the Verilator build. Each planted fault was reported in its own group: a flipped feedback bit of group 3 (first at cycle 178, `tail_taps.h0r` expected 3959444, got 3957748), group 5's inputs a cycle late (cycle 60, `tail_p.p00` expected 4294967296, got 0) and group 0's outputs a cycle late (cycle 147).

The model check of the long runs at d8b41c8 failed on 1 (seed 2) and 3 (seed 3) RUN slots, while the pipeline matched the cores. Each was at exponent 7 with full-scale input, after the state had left the range the specification relies on: every diagonal clamped to 1, saturated taps and `n_pi` of 15. The check now follows the model only with `eg` up to 6, an exponent below 7 and off-diagonal words within the largest diagonal. `make est-pipe-long` then passed with 5,261,554, 5,397,080 and 5,447,600 RUN slots checked and 109,571, 89,757 and 103,593 left out. With `model_everywhere=1` seed 3 shows 3,216 RUN slots where core and model differ. The first five are at exponent 7 with `eg` from 7 to 11, beyond the reciprocal's range, and the rest were not looked at one by one.

## Settings changed in flight

| Run | Pipeline | Cycles | Result |
|---|---|---|---|
| `tb_pipe seed=5 live=1`, both settings | 20653e6, 3b05a2b | 2,000,000 | fail |
| `tb_pipe seed=5 live=2`, `lambda_shift` only | 20653e6 to ca628cf | 300,000 | fail |
| `tb_pipe seed=5 live=3`, `p_bound_log2` only | 20653e6 | 300,000 | pass |
| `tb_pipe seed=5 live=3`, `p_bound_log2` only | 3b05a2b to ca628cf | 300,000 | fail |

A change of `lambda_shift` while updates are in flight is applied in other cycles by the pipeline than by the core, and the states part for good after it. The first difference at ddf601b is below.

```
FIRST MISMATCH group 0 cycle 13894 phase 6 field tail_p.p02r expected 94607 got 94589
  chain 0 of group 0, lambda_shift 12, p_bound_log2 0, settings last changed in cycle 13892
```

From 3b05a2b a change of `p_bound_log2` alone does the same, first in the update whose cycle 0, where the core reads the bound, is the cycle of the change. At ddf601b:

```
FIRST MISMATCH group 2 cycle 77883 phase 6 field tail_p.p00 expected 4297064448 got 4294967296
  chain 2 of group 2, lambda_shift 11, p_bound_log2 1, settings last changed in cycle 77856
```

The core itself reads `lambda_shift` in several cycles of an update, so neither design applies one value to a whole update. The estimator specification did not say when a new setting takes effect, and the CI test changed settings only between epochs.

### Settings per group, taken between jobs

The specification now has each group take the estimator settings when it accepts a job and keep them until its next job (estimator chapter, Registers). The pipeline has a `lambda_shift` and a `p_bound_log2` port per group, takes them with the group's slot in its phase 6 and carries them with the slot (f0e41b0). The testbench gives every reference core its own group's settings. In the live runs the settings are written at any time, and a group takes the written values only while its stream is between jobs (boot, or the hold rounds after the settle and lag rounds). Other groups run their windows meanwhile. The testbench fails a live run in which a group's settings change within 40 cycles of its own RUN slot, or in which no group takes new settings while another group has an update in flight.

| Run | Pipeline | Cycles | Written, taken by a group, taken beside another group's updates | Result |
|---|---|---|---|---|
| `tb_pipe seed=5 live=1` (in `est-pipe-diff`) | f0e41b0 | 600,000 | 144, 278, 264 | pass, 1,199,887 `tail_p` comparisons |
| `tb_pipe seed=5 live=1` | f0e41b0 | 2,000,000 | 521, 928, 914 | pass |
| `tb_pipe seed=5 live=2`, `lambda_shift` only | f0e41b0 | 300,000 | 65, 129, 112 | pass |
| `tb_pipe seed=5 live=3`, `p_bound_log2` only | f0e41b0 | 300,000 | 65, 134, 117 | pass |
| `tb_pipe seed=5 live=1 anytime=1`, every group takes them at once | f0e41b0 | 300,000 | 65, 504, 455 | fail, as it must |

In the live runs the model check found no RUN slot where core and model differ (317,918 checked at 600,000 cycles, 980,737 at 2,000,000). The `anytime` run shows what the rule prevents. Its guard reports the first late change in group 0, ten cycles after a RUN slot, and the first mismatch follows.

```
settings of group 0 changed 10 cycles after its RUN slot
FIRST MISMATCH group 6 cycle 13900 phase 6 field tail_p.p00 expected 28508718 got 28503499
```

`est-pipe-diff` runs it for 100,000 cycles and requires the guard's failure.

## Elaborated netlist

| Run | Pipeline | Cycles | Result |
|---|---|---|---|
| netlist of the pipeline | b90218e | 300,000 | fail |
| netlists of pipeline and stand-in, plain sums | b90218e | 100,000 | fail, same counts |
| both netlists, two front-end fixes in a scratch copy | b90218e | 300,000 | pass |
| `make est-pipe-netlist` | 3b05a2b | 300,000 | fail |
| the same with the two fixes in a scratch copy | 3b05a2b, 2dd319d, ddf601b | 300,000 | pass |

The netlist run (`make est-pipe-netlist`) puts the pipeline as Yosys reads it (slang front end, `proc`, `flatten`, device carry chains and multipliers) in place of the RTL. It failed at the first RUN slot. With the plain sums in place of the carry chains, the netlists of the pipeline and of the stand-in of seven cores failed in the same cycles with the same counts, so the cause lies in code that both share.

```
FIRST MISMATCH group 6 cycle 173 phase 6 field tail_p.p00 expected 4295480332 got 4295480335
```

We found two places where the front end and Verilator read the same source differently.

- `p_op` and `h_op` in `jc_rls_pkg.sv` add the rounding bit as `19'(m[17])` and `19'(h[13])`. Inside these functions the front end sign-extends the bit of the signed argument, so a set rounding bit subtracts one where Verilator adds one. In a module it zero-extends, as the language requires for a bit-select. Over 200,000 random words 99,524 P operands and 99,889 tap operands differed, each by 2.
- `jc_rls_shift.sv` reads `keeps[3'(-coarse_q)]`. The cast keeps the sign, so the index is a signed 3-bit value and 4 and 5 are out of range, which the front end reads as unknown. Verilator takes the bits as 4 and 5. Left shifts by 24 to 38 are affected, which a renormalization makes when the largest diagonal has 9 bits or fewer. The shifter's own test fails 1,173 of 75,600 shifts on the netlist.

In a scratch copy we wrote the rounding bit as `{18'd0, m[17]}` (and the same for `h`) and the index as `unsigned'(3'(-coarse_q))`. Both netlists then matched the cores on 300,000 cycles. With only the first change the pipeline's netlist still failed, first at a RENORM slot with shift -36. The committed RTL is unchanged, so `est-pipe-netlist` fails until these lines are changed in the shared files.

## Not covered

- Exponents outside [-100, 7], slot kinds 6 and 7, and `lambda_shift` and `p_bound_log2` outside their register ranges are not driven.
- The per-group copies of `est_cfg` in `jc_top` are not driven by this testbench, which models the rule in its own stimulus. No top-level case writes an estimator setting during a job.
- Steps outside the specification's range are compared between core and pipeline only, not with the model.
- The netlist run stops after `proc`, so later synthesis passes and the mapped netlist are not simulated.
