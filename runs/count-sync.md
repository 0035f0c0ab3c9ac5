# Counter crossing and reset leaves, tested against the specification

These runs test two units changed at ce04dfa: the two-step Gray conversion
and live gate of `jc_count_sync`, and the estimator reset tree of
`jc_reset_leaf` leaves in `jc_top`. The RTL is as at ce04dfa and unchanged
here. The counter testbench is as at 4b19e6c, the top-level check as at
f071ecf, built with Verilator 5.046 and `TB_JOBS=2`.

## Counter crossing

`sim/out/tb_count_sync.sv` holds every value read at the destination to the
history of the source count: it must be a value of the last six destination
cycles and never older than the value read before. The Gray conversion is
tested by driving the count through all 65,536 values with the source the
slower clock (92.16 MHz into 125 MHz), so every Gray code passes through
`gray_sync` and every count must be read at `dst_count`. Skew is modelled at
each source reset by writing a mix of old and cleared Gray bits into the
first synchronizer flop and, in three resets of four, holding `src_live` back
there by one cycle.

```
count sweep: 65536 of 65536 values read, 0 missing
source resets 135 (116 with a mixed sample), destination resets 23, values checked 213338
samples not 0 four cycles into a source reset: 0
PASS tb_count_sync
```

The clean run also passed on seeds 1 to 12 (`+seed=N`). The planted copies:

| Planted copy | Change | Errors | Caught by |
|---|---|---|---|
| `parity` | top group parity left out of the lower bits | 68,588 | history, and 32,760 counts never read |
| `live_early` | extra flop before `src_up_q` | 67 | history at mixed samples, 21 late zeros |
| `live_late` | `dst_count` gated by `src_up` | 8 | history at mixed samples |

`live_late` removes the one-cycle delay of the gate. The gate then reads
`src_live` two cycles after the sample instead of one, and it misses a reset
that holds `src_live` low for just over two destination periods (three
125 MHz source cycles into 92.16 MHz), so a mixed value passes. Before the
resets were made twice as frequent, the default seed caught this copy only
once. It now fails on seeds 1 to 8 with 3 to 12 errors. `live_early` was also
run with the mixed samples turned off, and the four-cycle rule alone caught
it (13 late zeros).

## Shortest source reset

The gate must read `src_live` while it is still low, so the argument in the
UDP streamer chapter needs the source reset to last two destination periods
plus the routed skew. The chapter does not state this. With `+skew_all` the
mixed sample is also written at two-cycle source resets in the swapped ratio.
Seven of seeds 1 to 8 then fail with 1 to 3 errors, and every failure
inspected followed a two-cycle reset of the 125 MHz source. In `jc_top` the
source is reset through a leaf of `est_rst_n`, low for at least three
`est_clk` cycles (32.6 ns), against 16.0 ns plus 8.0 ns for `eth_clk` and
16.3 ns plus 8.14 ns for `cor_clk`.

The chapter says that the drop counts read 0 from at most four `eth_clk`
cycles after the source reset starts. That holds with no routed delay. With
`src_live` 8.0 ns late it is five cycles, and the testbench allows the fifth
cycle only where it holds `src_live` back.

## Reset leaves

`reset_leaves` in `tb/top/tb_top.sv` samples every leaf at each edge of its
clock. Each leaf must equal its root at this edge and at the one before, and
1 ps after the root falls every leaf must be low.

| Case | Releases seen (est, cor, eth) | reset_leaves |
|---|---|---|
| `tb_smoke` | 1, 1, 1 | pass |
| `tb_reset_est` | 2, 1, 1 | pass |
| `tb_reset_cor` | 1, 2, 1 | pass |
| `tb_reset_eth` | 1, 1, 2 | pass |
| `tb_reset_ctl` | 2, 2, 2 | pass |
| `tb_reset_link`, `tb_clock_gap`, `tb_relock_worst_phase` | 1, 1, 1 | pass |
| `tb_reset_eth_setting` | 1, 1, 2 | pass |

`leaf_late` (the collector's leaf fed from the link receiver's leaf) fails
the check in `tb_reset_est` with 2 mismatches, one per release, and
`tb_plant` passed with it (81 checks caught). A copy of `jc_reset_leaf` with
a synchronous reset was run once by hand. It failed with "est leaves still
released 1 ps after their root fell at 535.725 us". It is not a CI test.

## Runs

```
make test-sim-out-count-sync test-sim-out-count-sync-bad-parity \
  test-sim-out-count-sync-bad-live_early test-sim-out-count-sync-bad-live_late
make test-lint-top test-lint-out-cor test-lint-out-udp test-sim-out-cor test-sim-out-udp \
  test-sim-out-afifo test-x-out test-planted-out
make TB_JOBS=2 test-tb_smoke test-tb_reset_est test-tb_reset_cor test-tb_reset_eth test-tb_reset_ctl \
  test-tb_reset_link test-tb_clock_gap test-tb_reset_eth_setting test-tb_relock_worst_phase \
  test-tb_plant test-tb_netlist_elab
```

Every one of these passed. The first `planted-out` run was ended by a
SIGTERM from outside the test after 37 s, and it passed when run again.
`sim-out-count-sync` takes about 10 s with its build, of which the run is
3 s. The other top-level cases, `tb_xcheck` and the full `make test` were not
run.
