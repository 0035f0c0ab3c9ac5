# Protocol model runs

Rumur 2025.02.02 (Debian package `rumur`), verifiers built with `gcc -O2 -mcx16`
and run with two threads. Both models are at two chains, two halves per chain and
three event numbers. `make model` runs the lines of the first table and the
planted faults of the second; `make model-liveness` runs the last line.

| Model | Checks | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| `group_msg.m` | ownership, data, order, drain | 63,980 | 1,417,260 | 11 s | no error |
| `group_cycle.m` without the drain check | ownership, data, order | 186,368 | 15,511,808 | 155 s | no error |
| `group_cycle.m` with the drain check | as above, and drain | 186,368 | 15,511,808 | 476 s | no error |

```
group_msg: no error, 63980 states, 1417260 rules fired in 11s (11 s)
group_cycle: no error, 186368 states, 15511808 rules fired in 155s (155 s)
```

## Planted faults

Each fault is planted by `sed` in a copy of the model. The run passes only if the
checker stops with the named error.

| Copy | Fault | Error found | Trace |
|---|---|---|---|
| `group_msg_no_defer` | timeout closes while a member is being written | event closed with a member being written | chain 0 opens, timeout, closure |
| `group_cycle_join_at_timeout` | a frame joining when the timeout falls due does not hold the closure | members belong to the open event | chain 0 opens event 1, idle cycle with the timer due, chain 1 of event 1 starts |
| `group_cycle_good_done_at_close` | a good `done` in the closing cycle is not counted as a member | closed halves point at their queue entry | chain 0 opens event 0, then its good `done` with chain 0's start of event 1 |

The three traces are test cases in the buffer chapter's test list.

## What happened on the way

The first cycle model chose every input as a separate rule parameter, which gave
4,608 rule instances per state. It explored about 1,000 states a second and was
stopped after ten minutes. Encoding the bus cycle as one action (39 values), the
estimator as one of three actions and leaving the carrier out of the cycle model
cut that to 468 instances, and the run above took 155 s.

The first `make model` failed on `group_cycle_join_at_timeout`. The fault was
caught, but by the invariant on members rather than by the closure check that we
had named, because the joining frame is accepted after the closure has cleared
the members. The expected message was corrected; the trace is the one above.

The drain check of the cycle model takes 476 s, which is over the five minutes
allowed for `make model`, so it runs only under `make model-liveness`.

## Shared correlator

Once groups p and p + 4 shared one correlator, a ready half could wait for
its start. `group_cycle.m` now has a constant `GRANT`. With it set, the
correlator choice of each cycle finishes a busy correlator or grants an
idle one, and a ready half waits until a grant. With it clear the start
comes in the first idle cycle, as before. `make model` runs the copy with
`GRANT` clear, which is the earlier model state for state, and `make
model-grant` runs the file as it is. The planted faults run with `GRANT`
set and are still found at once.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| `group_cycle.m`, `GRANT` clear (`make model`) | 186,368 | 15,511,808 | 180 s | no error |
| `group_cycle.m`, `GRANT` set (`make model-grant`) | 233,664 | 23,869,248 | 259 s | no error |

```
group_cycle: no error, 186368 states, 15511808 rules fired in 180s (180 s)
group_cycle_grant: no error, 233664 states, 23869248 rules fired in 259s (259 s)
```

Both were run with synthesis and packing beside them on the machine. The
first version of the grant choice fired the choice in idle cycles with an
empty queue too, where it changes nothing. It took 271 s with 26,332,800
rules fired, and a guard now leaves those firings out. The drain check
(`make model-liveness`) was not run with `GRANT` set.
