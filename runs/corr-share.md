# One correlator for two groups

The image packed into 71,061 of 83,640 LUT sites (85.0%) and 56,380
flip-flops at db6a92d and did not route (`runs/impl-route.md`). Each group's
correlator was busy for at most 4 x 1,334 cycles per event, so groups p and
p + 4 now share one (`rtl/group/jc_group_share.sv`, grant rule in the
correlator chapter). Group p's windows are done before group p + 4's first
frame ends, so normal traffic does not wait.

All figures below are from the working tree of this change on top of 7e82d85,
whose RTL is the same as db6a92d's.

## Area

A pair of groups and its share unit synthesized alone with the hierarchy
kept (`synth_ecp5 -noflatten`, top `sim/group/jc_group_pair.sv` with
`LOW = 3`), against one `jc_group` of 7e82d85 synthesized the same way and
counted twice:

| Cells | Two groups at 7e82d85 | Pair with one correlator | Change |
|---|---|---|---|
| LUT4 | 3,280 (1,640 each) | 2,427 | -853 |
| CCU2C | 478 | 255 | -223 |
| TRELLIS_FF | 4,166 | 2,627 | -1,539 |
| TRELLIS_DPR16X4 | 36 | 24 | -12 |
| DP16KD | 32 | 32 | 0 |
| PFUMX, L6MUX21 | 458, 98 | 333, 99 | |

The share unit's own logic is 150 LUT4 and 5 flip-flops. The pair top gives
each side its own settings, so their multiplexer is kept there. In `jc_top`
both sides get the same `group_cfg.corr` and the multiplexer goes away. The
whole design with the hierarchy kept (`make synth-units`) gives 1,158 LUT4,
223 CCU2C, 1,549 flip-flops and 12 DPR16X4 per share unit, and 566 to 597
LUT4, 16 CCU2C, 539 flip-flops and 6 DPR16X4 per group.

The whole image (`make test-pack-top`):

| Figure | db6a92d (`runs/impl-route.md`) | Shared correlators |
|---|---|---|
| TRELLIS_COMB after packing | 71,061 (85.0%) | 64,771 (77.4%) |
| TRELLIS_FF | 56,380 | 50,228 |
| TRELLIS_RAMW | 686 | 638 |
| DP16KD, MULT18X18D | 168, 106 | 168, 106 |

```
floorplan: 106 MULT18X18D cells placed
floorplan: 168 DP16KD cells placed
Info: 	          TRELLIS_FF:   50228/  83640    60%
Info: 	        TRELLIS_COMB:   64771/  83640    77%
Info: 	        TRELLIS_RAMW:     638/  10455     6%
```

The synthesis report of the same run gives 45,468 LUT4, 6,285 CCU2C and
50,228 flip-flops.

## Latency

`make tb-full` (four DDDSU periods at full load, seed 1), run twice on the
same RTL:

```
tb: 5355 correction frames, 1536 fresh, worst latency 429.9 us, peak backlog 125.0 us
PASS records                  384
PASS cor_latency              1536
PASS tb_full
```

| Figure | 70e6ca0 (`runs/extract-tb.md`) | Shared correlators |
|---|---|---|
| Worst correction latency | 429.9 µs | 429.9 µs |
| Peak estimator backlog | 125.0 µs | 125.0 µs |
| Records equal to the model | 1,536 of 1,536 | 1,536 of 1,536 |

The group smoke testbench shows the one grant cycle: jobs of the 12 normal
events are offered 3,497 to 3,520 cycles after the group's last frame,
against 3,496 to 3,519 before. Window times are unchanged, 1,109 to 1,123
cycles over 213 windows (seed 1).

## Sharing

`make test-group-pair` runs groups 2 and 6 on one correlator beside each
group with its own, with different lags and thresholds per group: three
normal events, three events of back-to-back frames and one more normal event.

```
group 2: 7 jobs, 28 exciting windows, waited up to 2265 cycles, overtaken up to 1
group 6: 7 jobs, 28 exciting windows, waited up to 2272 cycles, overtaken up to 1
both sides waiting in 6 cycles
PASS: 0 errors
```

`make test-group-pair-bad` plants two faults in copies of the share unit, and
the testbench fails on each:

| Copy | Fault | Result |
|---|---|---|
| `owner_lag` | lag taken by the owner register instead of the grant | 13 of 14 jobs differ in `peak_far` |
| `fixed_priority` | side 0 always first when both wait | group 6 waited 5,688 cycles and through 4 windows of group 2 |

## Timing out of context

`make group-ooc` now builds groups 3 and 7 with their share unit. Seed 1,
`est_clk` at 123 MHz:

```
Info: Max frequency for clock 'est_clk': 121.37 MHz (FAIL at 123.00 MHz)
Info: Max frequency for clock 'est_clk': 136.20 MHz (PASS at 123.00 MHz)
```

The first line is nextpnr's estimate after placement and the second is after
routing. The pair takes 2,974 TRELLIS_COMB, 2,436 flip-flops, 24 TRELLIS_RAMW
and 32 DP16KD. The worst path after placement is inside the correlator
(the start of a pass, through the `bank_low`, `t_first` and `e_index`
adders in one cycle), not between the units.
Seeds 2 to 4 were not run.

## Not checked

- The image was not placed or routed. Whether 77% of the LUT sites routes is
  open.
- The combinational read grant (the owner's `rd_en` into the correlator's
  row counters) stays, because the read data must come two cycles after the
  grant. In the image it runs between the two groups' buffers, which the
  floorplan now puts side by side, but no placed figure exists for it.
- `make model-liveness` ran the drain check with the grant wait
  (`runs/murphi.md`).
