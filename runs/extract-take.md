# Registered take in the shared extraction unit

A rough static estimate on the placed image (0.45 ns a LUT, wire delay from
the Manhattan distance between tiles, no script for it is committed) found a
15.5 ns path in `est_clk`, against a period of 10.85 ns, through the shared
extraction unit:

```
extraction.pick[2] (FF)                           (114,36)   0.5
g_group[3].rls ... (LUT, req_valid mux)           (92,26)    2.6
extraction.take (LUT)                             (114,38)   5.7
extraction.state next-state LUTs                  (114,38)   6.5
extraction.state ... (LUT)                        (56,23)   11.1
extraction.y_sum ... (FF D input)                           15.1
```

The cause was `take = idle && picked && req_valid[pick]`. It selects one of
eight request valids, which come from groups spread over the die, and in the
same cycle it drove the unit's state, whose datapath was placed 60 tiles
away, and the eight `req_ack` lines back to the groups' pending registers.

## Fix

- The cycle that samples the offer now loads only the arbiter's registers
  and an `accepted` flag. The state leaves `E_IDLE` on `accepted` in the next
  cycle, and the request copy holds in that cycle.
- `req_ack[g]` comes in the cycle after the sample, decoded from `accepted`
  and the copy's `owner` register. The estimators see it in phase 1, where
  `ext_chain` still names the chain offered, and clear the chain's pending
  bit on `ext_req_ack` alone.
- The result words, their order and the time from acknowledgement to result
  (152 + s, void 75 + s) are unchanged. The unit is busy one cycle more per
  chain, so the wait bound becomes 32 x (167 + 27) = 6,208 cycles (67.4 µs).

The first version registered `req_ack` from the take, one flip-flop per
requester. Synthesis then mapped the 314-bit request multiplexer as a plain
index instead of sharing decoded select lines, and the unit grew by 386
LUT4. Decoding the acknowledgement from `owner` alone did not bring it back.
Writing the multiplexer as an AND-OR over the decoded pick did.

## Unit alone

`make est-extract-ooc EXT_OOC_SEED=<n>` (Yosys `synth_ecp5`, nextpnr at
123 MHz, static placer). The baseline is 48a532c, run from an exported copy
of that commit.

| RTL | LUT4 | TRELLIS_COMB | FF | Seed 1 after routing |
|---|---|---|---|---|
| 48a532c, before | 3,629 | 4,565 | 1,248 | 131.27 MHz |
| 4715b60, `req_ack` registered from the take | 4,015 | 4,951 | 1,257 | 132.70 MHz |
| f0f7293, `req_ack` from `accepted` and `owner` | 3,941 | 4,877 | 1,249 | 128.47 MHz |
| 52bc05e, multiplexer on the decoded pick | 3,621 | 4,557 | 1,249 | 127.55 MHz |

```
Info: Max frequency for clock 'clk': 127.55 MHz (PASS at 123.00 MHz)
```

The slowest path of the last row is the one the unit's own run record already
names, from the divider's quotient through the raw delay's clamp into the
table step count. It does not pass the arbiter. Seed 1 is a few percent below
the baseline's seed 1, which is within the spread of the four seeds there
(130.34 to 133.07 MHz). All four seeds meet 123 MHz at the last row, and none
of their slowest paths passes the arbiter (seed 2 ends at the state register,
from the spectrum shift's `power_big`).

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| After routing | 127.55 MHz | 135.87 MHz | 126.42 MHz | 130.40 MHz |
| Slowest path | quotient to table step | `power` to state | shift to CORDIC `x` | quotient to table lane |

## Tests

At the last row's RTL, in this worktree:

| Test | Result |
|---|---|
| `lint-extract`, `lint-est`, `lint-top` | pass |
| `est-extract` | pass, 21,628 results equal to the model, worst wait 5,406 cycles against 6,208, both planted faults reported |
| `est-extract-elab` | pass, 400 four-state vectors, planted vector fault reported |
| `est-smoke` | pass |
| the 19 top-level cases of `TB_CASES` | all 19 pass, two at a time, 29 to 86 s each |

The worst wait of `est-extract` was 5,406 cycles at 4715b60 and at the last
row, against 5,399 cycles recorded before. The top-level latencies below
compare the baseline build of 48a532c with the last row's RTL, one case at a
time per core. The estimates and corrections equal the model in every case,
and 4715b60 gave the same figures.

| Case | Fresh corrections | Worst latency before | After |
|---|---|---|---|
| `tb_smoke` | 96 | 356.5 µs | 356.5 µs |
| `tb_large_lag` | 96 | 377.5 µs | 377.8 µs |
| `tb_cfg_every_window` | 160 | 407.4 µs | 408.3 µs |
| `tb_cfg_double_commit` | 128 | 392.4 µs | 393.0 µs |
| `tb_reset_est` | 32 | 357.0 µs | 357.0 µs |
| `tb_crc_mid_group` | 125 | 364.5 µs | 364.5 µs |

## Not run

- The whole image was not synthesized, placed or estimated again, so the
  15.5 ns path is removed by construction, not by a new report.
- `make tb-full`, `tb_xcheck`, `tb_plant` and the netlist runs were not run.
- `est-extract-ooc` ran on seed 1 only for the earlier rows and for the
  baseline.
