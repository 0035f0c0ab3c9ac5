# jc_ctl out-of-context timing

We timed `jc_ctl` alone with `make ctl-ooc CTL_SEED=n`: Yosys 0.69 (`read_slang`, `synth_ecp5`), then nextpnr-ecp5 0.11.1 with `--85k --package CABGA756 --speed 8 --out-of-context` and `rtl/ctl/jc_ctl_ooc.sdc`. The clocks are constrained about a third above their frequencies: `ctl_clk` 82 MHz, `est_clk` 123 MHz, `cor_clk` 163 MHz and `eth_clk` 166 MHz. No allow-fail option is used, so nextpnr exits non-zero when a clock misses. The routed netlist and the detailed timing report were then given to the crossing check of the implementation flow (`flow/cdc_check.py` on the main line, run from a scratch copy, since that script is not on this branch).

## Runs

| Commit | Seed | ctl_clk | est_clk | cor_clk | eth_clk | LUT4 | DFF | EBR | Result |
|---|---|---|---|---|---|---|---|---|---|
| 9f10dbf | 1 | 74.65 | 95.98 | 159.11 | | not kept | not kept | 6 | fail |
| 53e6023 | 1 | 122.84 | 150.85 | 204.67 | | 4,305 | 4,219 | 6 | pass |
| bdcf873 | 1 | 110.08 | 150.81 | 216.31 | 261.57 | 4,970 | 4,371 | 6 | pass |
| b2e2227 | 1 | 107.20 | 152.88 | 168.35 | 213.27 | 3,759 | 4,166 | 6 | pass |
| 0a0e058 | 1 | 98.28 | 140.17 | 212.99 | 227.07 | 3,879 | 4,166 | 6 | pass |
| 0a0e058 | 2 | 107.38 | 159.52 | 208.59 | 282.73 | 3,879 | 4,166 | 6 | pass |
| 0a0e058 | 3 | 105.22 | 148.17 | 202.80 | 215.66 | 3,879 | 4,166 | 6 | pass |
| 0a0e058 | 4 | 102.22 | 145.96 | 227.74 | 304.51 | 3,879 | 4,166 | 6 | pass |

Frequencies are the routed figures in MHz. LUT4 is nextpnr's total of logic, carry and RAM LUTs. The 0a0e058 count splits into 2,761 logic, 800 carry, 212 RAM and 106 RAMW LUTs, with 53 distributed RAM blocks.

## First run

All three clocks failed on the first RTL.

```
ERROR: Max frequency for clock 'ctl_clk': 74.65 MHz (FAIL at 82.00 MHz)
ERROR: Max frequency for clock 'est_clk': 95.98 MHz (FAIL at 123.00 MHz)
ERROR: Max frequency for clock 'cor_clk': 159.11 MHz (FAIL at 163.00 MHz)
```

In `ctl_clk` the path ran from the SPI address through the register decode and the refusal rules to the write enable and address of the table EBR (13.40 ns, 9.76 ns of it routing). We added a decode stage that registers each request with its decoded group before it acts, and registered the table's SPI requests in front of port A.

In `est_clk` the path ran from the bank synchronizer through the table arbiter's rotating priority pick to the port B address (10.42 ns). The arbiter now scans the groups with a pointer and takes every port B address from registers.

In `cor_clk` the path ran from the reported event number through a 16-way lookup of the capture table and a 16-bit compare. The lookup moved to distributed RAM and the check became a four-stage pipeline.

## Area

The alignment with the units' packages (bdcf873) added the Ethernet crossings and many counters, and the total rose to 4,970 LUT4. Two changes brought it down. The read data had been a case on the full address, which Yosys built as a wide address mux, and it is now an OR of selects decoded once in the decode stage (about 600 LUT4 less in the register file alone). The counters, which had one accumulator per counter, are now updated in passes of 32 cycles straight from the crossing deltas, so one 32-bit adder serves all of them. The estimate table of the requirements gives 3,000 LUTs for this unit and the history together, and the unit now takes 3,879, which we report rather than trim.

## Last closing step

At b2e2227 `cor_clk` closed with 3% to spare. Its worst path went from the handshake's request and acknowledge through the load decision into the accumulators' carry chains. The load select now sits after the adder (0a0e058), which cost 120 LUT4 and raised `cor_clk` to between 202.80 and 227.74 MHz over four seeds.

The worst paths at 0a0e058, seed 1:

```
ctl_clk  regs.counters.index -> counter memory -> 32-bit adder   3.68 ns logic, 6.49 ns routing
est_clk  history.ring_freeze read -> freeze acknowledge          1.99 ns logic, 5.14 ns routing
cor_clk  tdd_unit counters                                      1.29 ns logic, 3.40 ns routing
```

## Crossings

On all four seeds the crossing check passed with 839 crossing paths in 29 buses and 9 reset paths. Every crossing is register to register. The worst routed delay with clock-to-output was 2.415 ns (seed 2, `est_cfg_bus.hold`, bound 8.130 ns) and the largest spread over one bus was 1.249 ns on the same bus.

```
839 crossing paths in 29 buses, 9 reset paths, clock-to-output 0.395 ns
cdc check: PASS
```

## Not checked

- nextpnr 0.11.1 prints no hold analysis for this run, so hold was not checked.
- Out of context the clocks are not on global networks and the ports have no I/O cells, so the SPI, MDIO and interrupt pin timing is only the budget in the specification's control chapter.
- The crossing check looks at flip-flop inputs. The table and history EBRs cross inside the memory, ordered by their handshakes, and are not measured.
- The first run's utilization was not kept.
