# Four-state run of the top level

`tb_xcheck` used to sample the ten outputs from 8 µs to 40 µs after one board reset, with the link idle and no SPI traffic. It never looked at an output while its domain was in reset, never at the first cycle after a release, and never at a reset of one domain alone. We extended it so that each output is checked in every reset that holds it and in both halves of the first clock cycle after that reset ends, through the board reset at power-up, each `SOFT_RESET` bit alone and a board reset in mid-run with an SPI frame across it (verification plan, Four-state run). The run was made on b8ae28f with Icarus and the Yosys elaboration of the whole top level (`make test-tb_xcheck`), and the CI test passed again on 6cb6470 in 119 s.

## Result

The clean run passed in 90 s for 90.9 µs of simulated time, and the CI test with its three planted runs in 147 s.

```
cor_clk_out  3 reset spans, 1032 reset samples, 6 first-cycle checks
cor_data     3 reset spans, 1032 reset samples, 6 first-cycle checks
rgmii_txc    3 reset spans, 1048 reset samples, 6 first-cycle checks
rgmii_tx_ctl 3 reset spans, 1048 reset samples, 6 first-cycle checks
rgmii_txd    3 reset spans, 1048 reset samples, 6 first-cycle checks
mdc          3 reset spans, 526 reset samples, 6 first-cycle checks
mdio         3 reset spans, 526 reset samples, 6 first-cycle checks
phy_reset_n  5 reset spans, 1416 reset samples, 12 first-cycle checks
spi_miso     2 reset spans, 157 reset samples, 4 first-cycle checks
irq_n        2 reset spans, 157 reset samples, 4 first-cycle checks
PASS no unknown output in or after reset to 90.9 us, 56247 samples
```

Each of the five soft resets showed its bit in the status byte of the write that cleared it.

| Planted run | Result |
|---|---|
| Sampled from time zero (`+from_zero`) | fails, `mdc`, `mdio`, `spi_miso` and `irq_n` unknown at 0 ns |
| `tb_xcheck_planted_rgmii_txd.sed`, the UDP sender's `tx_byte` without its reset | fails in reset at 0.076 µs and in the first cycle after at 2.092 µs |
| `tb_xcheck_planted_mdc.sed`, the MDIO master's `mdc` without its reset | fails in reset at 0.037 µs |

## What we changed on the way

A first version checked from the first clock edge in reset and failed on `cor_data`, `rgmii_tx_ctl` and `rgmii_txd` at 21 to 76 ns. The reset synchronizers start at zero, so their outputs never fall and the flops behind them see no reset edge. Those flops take their reset values at their first clock edge, the same edge at which the output cells sample the X they still hold. On the device every flop starts at its reset value after configuration, so the check in reset now starts at the second edge of each clock, and the board reset now falls from X at 1 ns so that the asynchronous resets act at once. After those two changes there was no unknown output.

## Not covered

- The run is zero-delay on the RTL as Yosys elaborates it, not on the mapped netlist.
- The est and link resets hold no output of their own, so in them only the continuous check applies.
- The first cycle after a software reset is the first cycle after the clearing SPI write. Only the board reset lets the SPI frame start in the first cycle after `ctl_rst_n` rises.
- Loss of either PLL's lock is not part of the run.
