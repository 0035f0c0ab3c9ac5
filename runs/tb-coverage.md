# Line coverage of the top-level testbench

We ran `make tb-coverage` once on 98dba91 (branch `release-checks`, RTL as on main at 07f236a), from a build folder that held only the netlist runs. It builds the testbench with Verilator 5.046 `--coverage-line`, runs the 20 CI cases, `tb_full` and `tb_full_excite` two at a time with seed 1 and random initial values, and merges the 22 data files with `verilator_coverage`. The target now runs `tb_full_excite` as well, fails when a case does not reach its verdict or leaves no data file, and fails when the figure is below 90% (before, the report's status was lost in a pipe through `tee`, so a low figure would still have passed).

```
make tb-coverage TB_JOBS=2
```

The whole target took 8 minutes 20 seconds of wall time on two cores, with the machine loaded by other work (load average 13 to 25 on 15 cores): about 1 minute for the Verilator build, 4.5 minutes for the 20 CI cases and 3 minutes for the two full runs side by side (`tb_full` 185 s).

## Result

Line coverage of `rtl/` is 95.9% (3,968 of 4,138 lines), over the 90% target.

```
PASS line coverage of rtl/ 95.9%, target 90%
```

| Unit | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/common | 77 | 77 | 100.0% |
| rtl/ctl | 909 | 989 | 91.9% |
| rtl/est | 1,592 | 1,634 | 97.4% |
| rtl/group | 641 | 668 | 96.0% |
| rtl/link | 342 | 358 | 95.5% |
| rtl/out | 352 | 357 | 98.6% |
| rtl/top | 55 | 55 | 100.0% |
| total | 3,968 | 4,138 | 95.9% |

Files that hold only instances (`jc_link_io`, `jc_link_rx`, `jc_cor_tx`, `jc_udp_tx`, `jc_out_ddr`) carry no line points in Verilator and are not in the count. The last record, at cff7c55 before the extraction unit and the shared pipeline, gave 95.2% of 3,056 lines.

Every case reached its verdict. The 20 CI cases and `tb_full` passed. `tb_full_excite` failed as it does in the release run (`cor_event` 12 of 48, `cor_latency` 12 of 1,376, `job_offer` and `job_present` 96 of 384, README known issues) and stopped with `$stop`, which still wrote its data file. Its traffic lines are those of `runs/tb-top.md` (511.7 us worst latency, 201.2 us peak backlog), and `tb_full` gave 433.0 us and 128.0 us.

## The exciting full run

`tb_full_excite` adds no line. Without it the figure is the same 3,968 lines, and alone it reaches 93.8% (3,882 lines). The estimator's update, extraction and lag lines are already reached by the CI cases whose windows are fitted (`tb_large_lag`, the two configuration cases and `tb_setting_mid_job`), and what it adds over them (the job backlog and lost halves of a loaded burst) runs through lines that `tb_full` also reaches.

## Lines not reached

Of the 170 lines not reached, 80 are in the control unit. By file:

| File | Lines | Main cause |
|---|---|---|
| rtl/ctl/jc_ctl_mdio.sv | 58 to 87 | No case starts an MDIO transaction |
| rtl/ctl/jc_ctl_regs.sv | 132 to 157, 336 to 346, 386, 417, 437 to 449, 462, 629, 679 to 683 | Registers never written or read (link limits and lane delays, correlator and most estimator settings, `IRQ_ENABLE`, `MDIO_COMMAND`, `GROUP_STATE`, counters of the history and TDD), the "busy" and "not ready" causes of cor, eth and MDIO, and a table or history read cut by a reset |
| rtl/ctl/jc_ctl_regs.sv | 115 | Decode of the correction status addresses, never read |
| rtl/ctl/jc_ctl.sv | 173 | A correction setting written while its handshake is in flight |
| rtl/ctl/jc_ctl_spi.sv | 129, 160 to 163, 192 to 198, 228 | A stale prefetch, a frame cut inside a write word and an unknown command byte |
| rtl/ctl/jc_ctl_tdd.sv | 82 to 84 | A missing radio frame pulse (no case stops `radio_frame`) |
| rtl/est/jc_extract.sv | 41 to 56, 726 to 727 | The arctangent table is a constant function that Verilator folds, so its lines carry no hit. A void fit with `x <= 0` at the division never came |
| rtl/est/jc_rls.sv | 246, 354 to 357, 478, 591 to 593, 804 | A lag move (no case gives a fractional delay beyond the move threshold), a block exponent below its floor, saturation of a correction, the state machine's default arm |
| rtl/est/jc_rls_core.sv, jc_rls_pipe.sv | 466 to 472, 754 to 822, 360 to 364, 757, 793, 805 | Forgetting settings other than the default and the setting case's 12 and 13, a P diagonal at or below zero, accumulator saturation, and the tap shifts of a lag move in group 7's core and in the pipeline |
| rtl/group/jc_group_corr.sv | 713 to 754 | The expected lag-two table is a case on a constant table, which Verilator turns into a lookup without line hits. The default arm of the phase machine |
| rtl/link/jc_link_deframer.sv | 170 to 171, 188 to 190, 218 | A frame that starts inside another frame's payload, and a header error (no case corrupts a header) |
| rtl/link/jc_link_restart.sv | 172 to 176, 210, 218 | Clock loss while the delays load, the skew range change after a failed header, the default arm |
| rtl/link/jc_link_writer.sv | 104 to 106 | A frame cut by the next start |
| rtl/out/jc_cor_framer.sv | 136, 140, 191 | Sending disabled (`COR_CONTROL` bit 1 never cleared), the default arm |
| rtl/out/jc_udp_raw_copy.sv | 54 | A raw window dropped with both slots taken |
| rtl/out/jc_udp_sender.sv | 274 | The default arm |

The misses are cases that no test drives (MDIO, header errors, a missing radio frame pulse, most settings changes, a lag move), lines that Verilator cannot count in constant tables, and the unreachable default arms of state machines. None of them is needed for the 90% target. A case that runs an MDIO read and write and the refusals of every cause would lift the control unit the most.

## Not run

- Toggle, branch and expression coverage were not collected.
- The coverage is of one seed. The other seeds of the CI cases were not run.
