# Reset paths between clocks on the synthesized image

The crossing check requires every reset path from a flop of one clock into a
flop of another to end at a synchronizer first stage, unless it is listed.
Until now that rule ran only on a routed image. We ran it structurally on the
netlist of `synth-top`, with no delays:

    make test-synth-top
    python3 flow/cdc_check.py --synthesized build/top/jc_top.json --top jc_top

The same command is the CI test `reset-paths-top`, which also requires at
least 18 first stages.

## Cause

The control unit built each crossing pair from one asynchronous AND of both
domains' resets, taken into a `jc_reset_sync` in each clock. The other
domain's reset therefore cleared all three flops of the chain, and the logic
behind it, between the chain's own clock edges. A flop outside that reset
(the unit configuration outputs, the status registers, the groups) could then
take a word with some bits cleared and some not. The capture pair, the UDP
sender's flush and the link header reset were built the same way.

## Fix

- `jc_reset_pair` gives each end of a crossing a chain of its own. An end's
  own reset clears the whole chain, the other end's only the first flop, and
  an end that was reset is released only after it has seen the other end in
  reset.
- `jc_reset_cross` does the same for a single synchronizer (UDP flush, three
  stages, and link header reset, two stages).
- Because the end that was not reset now runs for two or three more cycles,
  the words it may still take keep their value: the `jc_hs_bus` held bus is
  frozen in source reset, the history's freeze chain and acknowledged
  pointer and fill have no reset, and the table writes nothing in reset.

## Results

| Netlist | Reset inputs | Reset paths between clocks | Flops reached | First stages | Listed flops | Findings |
|---|---|---|---|---|---|---|
| f9df198 (old pairs) | 20,021 | 81 | 64 | 8 | 26 | 30 flops in 10 synchronizers |
| 96d1e45 | 20,041 | 63 | 44 | 18 | 26 | none |

The ten synchronizers found at f9df198 were the two ends of each of the
control unit's three pairs, both ends of the capture pair, `flush_sync` and
`header_reset`, three flops each. Two of the lines:

    FAIL: clocks.est_rst_n_TRELLIS_FF_Q -> ctl.est_pair_ctl.chain_TRELLIS_FF_Q_1: reset from est_clk reaches ctl_clk logic beyond a synchronizer first stage
    FAIL: clocks.est_rst_n_TRELLIS_FF_Q -> udp_tx.flush_sync.chain_TRELLIS_FF_Q: reset from est_clk reaches eth_clk logic beyond a synchronizer first stage

At 96d1e45:

    20041 reset inputs, 63 reset paths between clocks into 44 flops, 18 of them synchronizer first stages
    reset check: PASS

The 18 first stages are two at each of the four `jc_afifo` instances, two at
each of the four reset pairs, the UDP flush and the header reset. The pack
of the same netlist uses 57,012 `TRELLIS_FF` (56,987 at f9df198) and 170 of
208 `DP16KD`.

## Not checked

- No routed run was made, so the one-period bound into each new first stage
  is not yet measured.
- That an end never takes a half-cleared word in the cycles before its own
  end of the pair resets is argued from the RTL by counting edges.
  `sim-reset-pair` checks the reset pair's own order and bounds, but no
  simulation case aims a transfer at that window. The existing reset cases
  (`tb_reset_*`, `sim-ctl`, `link-smoke-est_reset`) pass.
