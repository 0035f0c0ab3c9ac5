# SPI frames cut by a ctl reset

The SPI target decoded the rest of a frame cut by `ctl_rst_n` as a new frame
when CS was still low at the release, and it took a frame whose CS fell
during a board reset in the same way (review row H5). The cause was the reset
state of the pin synchronizer ("CS high") and of `cs_n_last` (1). A CS that
was low when the reset ended therefore read as a falling edge two `ctl_clk`
cycles later.

Since 3ec852f the synchronizer has no reset and `cs_n_last` resets low, so
only a fall that the synchronizer shows after the release starts a frame. The
MISO enable and `frame_active` are also gated by `cs_seen_high`, which is
reset, because the synchronizer is unknown at power-up and keeps a stale CS
low while `ctl_clk` is stopped by a reference PLL unlock. The rule is in the
control chapter (SPI frame, reset during a frame) and in the register
section.

## Results

We ran `make test TEST_JOBS=3 TB_JOBS=3` at ce5c8d1, whose RTL is that of
3ec852f. Of 177 tests, 173 passed and 4 failed, all of them listed in
`tests/known_failures.txt`:

```
4 known failures, each listed with its reason in tests/known_failures.txt
173 passed, 0 failed
```

The two failing checks expect the old decoding:

```
FAIL mid-frame ctl reset takes the rest as a frame: got 00000000, want 5a5aa5a5 at 11276215 ns
141 checks, 1 failures
```

```
FAIL reset_first_access       1 of 1
     scratch reads 0x00000000 after a write in the first cycle after the board reset
```

In `sim-ctl` the host goes on clocking a write cut by the reset, and the case
wants bits 32 on to be taken as a write to `SCRATCH`. `tb_reset_ctl` lowers CS
during the board reset and clocks its write after the release. Under the rule
both frames are ignored, and `SCRATCH` keeps its reset value 0, which is what
both runs read. `sim-ctl-plant` is not started while `sim-ctl` fails, and
`tb_plant` reports its `reset_first_access` entry as not shown because the
clean run fails. Every other entry of `tb_plant` (80) was caught.

| Test | Before | After (ce5c8d1) |
|---|---|---|
| `sim-ctl` | 141 checks, 0 failures | 141 checks, 1 failure (cut frame not decoded) |
| `tb_reset_ctl` | passed at 715ac5e | `reset_first_access` fails (frame begun in the reset not taken) |
| `tb_plant` | passed at 715ac5e | 80 caught, `reset_first_access` not shown |
| `tb_xcheck` | passed at 715ac5e | passes, `spi_miso` over 2 reset spans, 157 reset samples and 4 first cycles |
| `sim-ctl-h1-bad`, `sim-ctl-h4-bad`, `sim-ctl-hs-open-bad` | pass | pass |
| `icarus-ctl`, `lint-ctl`, `lint-top`, `synth-top`, `pack-top`, `planted-faults` | pass | pass |

The "before" column of `sim-ctl` comes from a run at fcd27bb. The other
entries come from the clean-clone run at 715ac5e (`runs/release-715ac5e.md`),
and the SPI target did not change between the two commits.

## Not checked

- No committed test stops `ctl_clk` during a reset with CS low, places a CS
  fall in the last `ctl_clk` cycle of the reset, or checks that MISO stays at
  high impedance through the ignored rest of a cut frame.
- `tb_xcheck` does not show the MISO enable gate. A copy with
  `frame_active = !cs_n_s` showed no unknown output over its first 12 us
  (`+end_us=12`), because the check in the reset starts at the second
  `ctl_clk` edge, when the synchronizer is already known.
- Of the mapped netlist runs only three cases were run, at 3d8c443 (RTL as
  3ec852f) with `make net-case-NAME NET_JOBS=3`. `tb_smoke` and
  `tb_history_dump` pass, and `tb_reset_ctl` fails on `reset_first_access`
  as on the RTL. The other cases, `tb-netlist-smoke`'s planted runs,
  `ctl-ooc` and place and route were not run.
