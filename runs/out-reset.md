# Resets of one domain at the UDP streamer, and the late-correction mark

These runs cover two fixes on the `out-reset` branch. The RTL is as at
88cc6a9, the testbenches as at 2b11173 (sim/out), 05a4262 (sim/ctl) and
43fb6bf (top level), built with Verilator 5.046 and `TB_JOBS=2`, Yosys 0.69
and nextpnr-ecp5 0.11.1.

## Settings crossing and drop counters

The streamer's settings crossing was a `jc_hs_bus` whose two ends reset each
with its own domain. A reset of `eth_clk` cleared the source word `hold`
asynchronously, so an `est_clk` end that was taking a word in that moment could
take the reset value, or on the device a mix of old and cleared bits, of
`est_enable`, `raw_enable` and `raw_chain`. The drop counters had the same
fault from the other side: a reset of `est_clk` clears the Gray count in
several bits at once while the `eth_clk` side samples it. After an Ethernet
reset the control unit's Ethernet copy `udp_cfg` also took its reset values
until the re-send, and the crossing passed them on, so the streams stopped for
a moment.

The fix:

- `jc_settings_bus` (new) keeps `hold` without reset, waits 15 `eth_clk`
  cycles after its own reset before the first load, and loads only while a
  flop cleared by the `est_clk` reset reads 1 through two flops. The UDP
  streamer chapter gives the timing argument.
- `jc_count_sync` registers the Gray-to-binary result once more and clears
  `dst_count` from a synchronized flop that the source reset clears, which
  arrives no later than a half-cleared sample.
- `jc_ctl` resets `udp_cfg` only with `ctl_rst_n`, so an Ethernet reset alone
  changes no stream setting.

## Late-correction mark

The late check took the end of the capture symbol as the window's last
sample. A window can end 3,584 cycles (29.2 µs) before its symbol does, so a
correction late by up to that much went unmarked. The check now takes the
earliest end the slot and symbol allow, 864 + 4,384 × symbol cycles into the
slot, so no late correction is missed. The price is a mark on a correction up
to 29.2 µs inside the limit when its window ended late in its symbol.

## Runs

```
make test-lint-out-cor test-lint-out-udp test-lint-ctl test-lint-common test-lint-top test-lint-top-standins
make test-sim-out-udp test-sim-out-cor test-sim-out-afifo test-x-out test-planted-out
make test-sim-ctl test-sim-ctl-plant test-icarus-ctl
make TB_JOBS=2 tb-build
make test-tb_smoke test-tb_reset_link test-tb_reset_est test-tb_reset_cor test-tb_reset_eth \
  test-tb_reset_ctl test-tb_reset_eth_setting test-tb_cor_late
make test-tb_checker test-tb_xcheck test-tb_plant test-synth-top test-pack-top
make ooc-out-udp OUT_SEED=n; make ooc-out-cor OUT_SEED=n    # n = 1 to 4
```

Every one of these passed. The top-level cases, one core each:

| Case | Wall time | Checks passed | Fresh corrections | Worst latency (us) |
|---|---|---|---|---|
| `tb_smoke` | 18 s | 34 | 96 | 357.2 |
| `tb_reset_link` | 19 s | 35 | 106 | 349.1 |
| `tb_reset_est` | 17 s | 35 | 32 | 357.7 |
| `tb_reset_cor` | 17 s | 35 | 120 | 365.5 |
| `tb_reset_eth` | 18 s | 35 | 128 | 365.5 |
| `tb_reset_ctl` | 22 s | 34 | 28 | 349.2 |
| `tb_reset_eth_setting` | 20 s | 38 | 128 | 365.5 |
| `tb_cor_late` | 16 s | 36 | 32 | 509.1 |

In `tb_reset_eth_setting` the Ethernet PLL lost lock 144 ns after the SCK rise
of the write of raw chain 9, with the new value in `udp_cfg` (116 ns after the
rise) and the old one on the `est_clk` side:

```
tb: Ethernet reset from 535.851 to 546.091 us, 144.0 ns after the cut write's SCK rise; Ethernet side 0x69, est_clk side 0x65 at the reset; cut value 0x69 on the Ethernet side 116.0 ns and on the est_clk side 10554.7 ns after the SCK rise
tb: first access after the Ethernet reset decided at 546.289 us, the domain ready at 546.289 us, taken; on the est_clk side 179.0 ns later
PASS udp_setting_kept         6
PASS udp_raw_settings         14
```

The `est_clk` side held chain 5 through the reset, took chain 9 171 ns after
the release (the 15-cycle settle and one transfer), and chain 13 179 ns after
the first access was decided. Of the 14 raw parts, every one was of a frame
whose start found its chain selected.

In `tb_cor_late` the 32 corrections of the one event left between 387.84 and
509.14 µs after the window, whose start lies right after the cyclic prefix of
symbol 0. Group 6 left 490.85 to 492.12 µs after it and was not marked, and
group 7 left 507.87 to 509.14 µs after it and was marked (`COR_LATE` 4).

The sweep in `sim-out-udp` reset the two ends 48 times. 6 of the 36 `eth_clk`
resets met a request that the `est_clk` end was about to take, and no value
other than the two offered ones (or 0 while `est_clk` was in reset) was seen.

## Planted runs

| Planted | Run | Result |
|---|---|---|
| `udp-settings-hold-reset`: `hold` cleared in reset, as before | `planted-out` | caught, 12 errors |
| `eth_copy_reset`: `udp_cfg` reset by `eth_rst_n`, as before | `tb_reset_eth_setting` | `udp_setting_kept` fails, Ethernet side 0x00 after the reset |
| the same copy of `jc_ctl.sv` | `sim-ctl` built by hand | `udp copy kept in eth reset` fails, 0xc000 for 0x0929 |
| `late_symbol_end`: the end of the capture symbol, as before | `tb_cor_late` | `cor_late_marked` fails 4 of 5, no mark on group 7 |
| each of the seven new expectations | `tb_plant` | caught, 65 of 65 listed checks in all (404 s) |

## Full image

`synth-top` took 450 s and gives 45,188 LUT4, 6,302 CCU2C, 52,685 flip-flops,
638 DPR16X4, 168 EBR and 106 multipliers. `pack-top` packs it into 64,535
TRELLIS_COMB (77%) and 52,685 TRELLIS_FF. The out-of-context timing of both
units is in `runs/out-ooc.md`. The image was not placed and routed again.

## Not run or not checked

- The full CI (`make test`) was not run, only the tests listed above and
  `tb_netlist_elab` (168 s), `smoke-top`, `smoke-top-bad`, `tb-top-bad` and
  `tb-clocks`, which also passed.
- Neither top-level case can run on a netlist, because both read probes.
- The claim that `src_live` reaches the drop counter's synchronizer no later
  than a half-cleared Gray sample rests on the 8.0 ns routed bound of both,
  which the routed crossing check reports only as the worst path per clock
  pair.
