# Top-level testbench on the netlist

We ran the top-level testbench on the design as Yosys reads and synthesizes it, in place of the RTL. The runs were made on the `netlist` branch from main at 5e3b06f, which carries the two front-end fixes of 1cd7e52, with Yosys 0.69 (read_slang built in) and Verilator 5.046, two jobs, seed 1 and random initial values (`+verilator+rand+reset+2`).

```
make test-tb_netlist_elab        # CI: elaborated netlist, clean and planted run
make tb-netlist                  # release: mapped netlist, clean and planted run
make test-ecp5-dp16kd            # block RAM model used by the mapped run
```

## How the netlist is run

Two netlists are made from the sources and top level of `flow/synth.sh`:

- The elaborated netlist is `read_slang`, `proc`, `flatten`, `bwmuxmap` and `opt_clean`, then `write_verilog`. Carry chains, multipliers and the clock and I/O cells written in the RTL stay as cells and take the project's models in `sim/ecp5`.
- The mapped netlist is `synth_ecp5 -top jc_top` as `flow/synth.sh` runs it (with `-nowidelut` before 4a12ae1). LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 and the other logic cells take the models that the installed Yosys ships (`common_sim.vh`, `ccu2c_sim.vh`, `simcells.v` for three tristate pads), read in place. The block RAM (only a black box in the installed `cells_sim.v`), the multiplier and the clock and I/O cells take the project's models.

The testbench samples 17 internal buses by hierarchical name (`dut.dfr`, `dut.job`, `dut.rec`, the clocks and the domain resets, among others). Yosys makes each of them an output port of the netlist, and `tb/top/jc_top_shell.sv`, a module named `jc_top`, maps the ports back to those names, so the testbench is unchanged and no name inside a netlist is reached. One name cannot be served: `link.link_up`, the deframer's frame lock, has no load and is removed by synthesis. The shell gives the control unit's `link_stat.locked` in its place. It only moves the testbench's link notes, because no check reads it.

The extraction unit's result register (`extraction.res`) is cut into an output and an input port that the shell joins again. With `+netlist_plant` the shell flips the gain's LSB on the way, so the planted run uses the same build as the clean one.

## Case

The netlist runs use `tb_large_lag`, not `tb_smoke`. In `tb_smoke` the feedback is not a copy of the reference, and its records do not depend on the extraction result. We saw this when a first cut of the extraction result left the register open: `tb_smoke` still passed all 33 checks, `est_model` included, while `tb_large_lag` on the same build failed `est_model` on 96 of 96 records.

```
FAIL est_model                96 of 96
     chain 0 event 0: design gain 0 phase 0 delay 0 flags a4 lag 20 skipped 21 p_exp 1, model -6264 1 20480 a4 20 21 1
```

`tb_large_lag` is as long as `tb_smoke` (1,100 us, three events of 32 chains), its feedback is the reference delayed by 20 samples at half amplitude, and every record carries a real estimate (gain -6264, delay 20480 in the record's units).

## Results

| Netlist | Case | Checks | Planted run | Yosys | Build | Run |
|---|---|---|---|---|---|---|
| RTL (`make tb-build`) | tb_large_lag | 35 pass | | | 122 s, one job | 15 s |
| RTL | tb_smoke | 33 pass | | | | 15 s |
| elaborated | tb_large_lag | 35 pass | est_model fails 96 of 96 | 15 s | 3.5 min | 46 s |
| elaborated | tb_smoke | 33 pass | | | | 49 s |
| mapped | tb_large_lag | 35 pass | est_model fails 96 of 96 | 11.5 min | 19.7 min | 325 s |

`test-tb_netlist_elab` passed in 283 s with two jobs (load average 3 to 5 on 15 cores) and in 431 s with one. Its planted run failed as it must:

```
FAIL est_model                96 of 96
     chain 0 event 0: design gain -6263 phase 1 delay 20480 flags a4 lag 20 skipped 21 p_exp 1, model -6264 1 20480 a4 20 21 1
```

`make tb-netlist` passed: the clean run of the mapped netlist passed every check and its planted run failed `est_model` on 96 of 96 records, with the same first record as above. Verilating the mapped netlist (1.67 million lines, 90 MB) took 9.7 minutes and 5.6 GB, and compiling its 316 MB of C++ another 10 minutes. The two runs side by side took 325 s, against 46 s on the elaborated netlist and 15 s on the RTL.

Every line that the testbench prints about the traffic is the same as in the RTL run, for `tb_large_lag` on both netlists and for `tb_smoke` on the elaborated one: 96 fresh corrections of 306 frames, worst latency 377.5 us and peak backlog 65.5 us in `tb_large_lag` (308 frames, 356.5 us and 51.6 us in `tb_smoke`), the same raw parts at the same times and the same control unit counts. Only the link notes differ, by the stand-in for `link.link_up` (frame lock noted at 340.051 us instead of 340.100 us) and, on the elaborated netlist, by the random values the monitor sees before the control reset. No record, correction or stream field differed, so there is no mismatch to report at 5e3b06f.

## After merging main

Main at bbad29a carries later estimator, collector and top-level changes. `test-tb_netlist_elab` passed there as well, in 322 s with a load average of 5 to 8, with the same traffic figures and the same planted failure. The mapped netlist was not run again at bbad29a, so its result holds for 5e3b06f only.

`make tb-netlist` was run again on 5fc09c9, which carries the smaller wrappers and the per-job estimator settings. The mapped netlist (48,879 LUT4, 56,313 TRELLIS_FF, 7,214 CCU2C, 782 TRELLIS_DPR16X4, 156 DP16KD, 106 MULT18X18D) passed all 35 checks of `tb_large_lag` in 293 s of run time, and the planted run failed `est_model` on 96 of 96 records with the same first record as above. `make tb-netlist` was run once more on 4a12ae1, which carries the registered collector grant, the registered extraction take and the wrapper's registered group ports, and where the mapped netlist is synthesized with the wide-function multiplexers as `flow/synth.sh` now does (48,978 LUT4, 5,244 PFUMX, 109 L6MUX21, 7,187 CCU2C, 686 TRELLIS_DPR16X4, 56,484 TRELLIS_FF, 168 DP16KD, 106 MULT18X18D). The multiplexers take the installed `common_sim.vh` models that the build already reads. The clean run passed all 35 checks in 277 s of run time and the planted run failed `est_model` on 96 of 96 records.

`make tb-netlist` was run again on 0ca2aff, whose RTL is that of 23462b1: four correlators each shared by two groups, the record path as an OR of registered wrapper ports and the kept group input registers (44,701 LUT4, 4,765 PFUMX, 6,302 CCU2C, 638 TRELLIS_DPR16X4, 52,706 TRELLIS_FF, 168 DP16KD, 106 MULT18X18D). The clean run passed all 35 checks of `tb_large_lag`, and the planted run failed `est_model` on 96 of 96 records with the same first record as above.

## Smoke case on the mapped netlist

`make tb-netlist-smoke` (release target, in `make release`) runs `tb_smoke` on the same mapped netlist as `make tb-netlist`. Its fits are void, so flipping the extraction result shows in none of its records, and its planted run plants the expectations instead: every one of the 31 checks that `tb_plant` plants in `tb_smoke` on the RTL must pass in the clean netlist run and fail in the planted one. Both targets were run once on e6dfb94, the commit that adds the smoke target, from an empty build folder, with two jobs on a machine loaded by other work (load average 12 to 25 on 15 cores). The later commits of this branch change no RTL, no testbench source and no netlist rule, so the runs hold for them as well.

```
make tb-netlist-smoke NET_JOBS=2      # builds the mapped netlist, then tb_smoke clean and planted
make tb-netlist                       # tb_large_lag clean and planted on the same build
```

The mapped netlist has 45,038 LUT4, 4,959 PFUMX, 129 L6MUX21, 6,310 CCU2C, 638 TRELLIS_DPR16X4, 52,708 TRELLIS_FF, 168 DP16KD and 106 MULT18X18D (110,094 cells, 1.49 million lines of Verilog).

| Netlist | Case | Checks | Planted run | Yosys | Build | Run |
|---|---|---|---|---|---|---|
| mapped, e6dfb94 | tb_smoke | 33 pass | 31 of 31 planted checks fail | 6.5 min | 11.4 min | 165 s |
| mapped, e6dfb94 | tb_large_lag | 35 pass | est_model fails 96 of 96 | | | 160 s |

```
PASS tb_smoke
tb: 308 correction frames, 96 fresh, worst latency 357.2 us, peak backlog 52.1 us
tb: 17 Ethernet frames, 12 raw parts, 96 streamed records
caught      cor_frame in tb_smoke
caught      udp_wire in tb_smoke
caught      spi_id in tb_smoke
```

```
PASS tb_large_lag
tb: 305 correction frames, 96 fresh, worst latency 378.4 us, peak backlog 66.1 us
planted run: exit 1, 1 est_model failure line
FAIL est_model                96 of 96
     chain 0 event 0: design gain -6263 phase 1 delay 20480 flags a4 lag 20 skipped 21 p_exp 1, model -6264 1 20480 a4 20 21 1
```

The whole `make tb-netlist-smoke` took 21.5 minutes of wall time from an empty build folder, against the 35 minutes given for `make tb-netlist` at 5e3b06f, where Verilator and the C++ compile took 20 minutes on their own.

What the smoke run adds is the stimulus of `tb_smoke` (unrelated noise windows, the raw stream of chain 5, the SPI configuration and the repeat frames) on the synthesized logic. What it does not show is a fault in the extraction path, which only `tb_large_lag` exercises, so both targets stay.

## Build time of the elaborated netlist

The elaborated netlist has 218,000 lines and makes 73 MB of C++. With the testbench's flags (`-O1` over every file) the C++ took about six minutes with two jobs, which alone broke the five-minute budget. GCC's full redundancy elimination took most of it: one 2 MB file compiled in 18.7 s at `-O1`, 7.2 s at `-O1 -fno-tree-fre` and 7.5 s at `-O0`. The netlist build now compiles the evaluation code at `-O1 -fno-tree-fre` and the run-once code at `-O0`.

| C++ options | Compile, two jobs | tb_large_lag run |
|---|---|---|
| `-O0` everywhere | 75 s | 195 s |
| `-O1` evaluation, `-O0` run-once | 211 s | 44 s |
| `-O1 -fno-tree-fre` evaluation, `-O0` run-once | 117 s | 42 s |

Verilating the netlist takes another 81 s and Yosys 15 s.

## The mapped netlist

Several probes keep no name in the mapped netlist (`job_valid`, `job_done`, `cfg_ack` and `rec_valid` are gone), so the probes and the cut are made after `proc`, `flatten` and `opt_clean` and before `synth_ecp5`. The probes then keep some otherwise unused bits, and no optimization crosses the cut. The cell counts against `flow/synth.sh` run on the same sources in this branch:

| Cell | `flow/synth.sh` | With probes and cut |
|---|---|---|
| LUT4 | 54,069 | 53,956 |
| TRELLIS_FF | 57,434 | 57,538 |
| CCU2C | 8,917 | 8,908 |
| TRELLIS_DPR16X4 | 638 | 638 |
| DP16KD | 156 | 156 |
| MULT18X18D | 106 | 106 |

A first attempt cut the mapped netlist after synthesis. `expose -cut` found only an alias of the result register there, tied the new output to the new input and left the register open, and it did the same to an alias in a small example. After `proc` and `opt_clean` the register's own name is on its flip-flops, so both netlists are cut at that point, and the clean run of `tb_large_lag` would fail if the register were ever left open again.

## Block RAM model

The installed Yosys has no simulation model of DP16KD, so `sim/ecp5/DP16KD.sv` was written for the modes synthesis uses here: 148 cells as 36-bit pseudo dual ports (A writes with byte enables on AD3 to AD0, B reads the lower row on DOA and the upper on DOB) and 8 as 18-bit true dual ports with read-before-write. 128 of the 36-bit cells use the synchronous read reset, and the other 28 cells have their reset tied low. Anything else stops the simulation. The pin use and the INITVAL layout (16 rows of 18 bits in every 320-bit word) follow the installed Yosys' own mapping files, not a vendor document. `ecp5-dp16kd` runs 18,014 random reads against an array in Verilator and in Icarus, checks the ports and parameters against the installed cell declaration, and fails, as it must, on a copy whose 36-bit read swaps its rows.

## Not run and open points

- The targets run `tb_large_lag` and `tb_smoke`, and `tb_smoke` was also run once by hand on the elaborated netlist. The stalls, errors, resets and drifting clocks of the other 18 CI cases have not been run on a netlist.
- The RTL's own assertions (`ifndef SYNTHESIS` in `jc_group_sched` and `jc_afifo`) are not in any netlist.
- Netlist runs are zero-delay. In the mapped netlist every flip-flop starts at its reset value, as TRELLIS_FF's model sets it, not at a random value.
- Slang warns that the asynchronous load value is missing for local variables in the reset branches of `jc_rls`, `jc_group_corr` and `jc_group_stream` (in every group) and of `jc_extract`. No mismatch came from them in these runs.
- At 5e3b06f `ecp5-ports` failed, because `sim/ecp5/MULT18X18D.sv` lacked the shift and cascade ports (SRIA, SRIB, SROA, SROB, ROA, ROB, ROC) and SIGNEDP of the installed declaration. The mapped netlist connects none of them, so the model served this run. The model on main at bbad29a has them and passes the port check.
- Block RAM collisions (a write and a read of the same row in one cycle on different ports) return the old data in the model. The tests leave them out, because the cell's result is not defined by anything we read.
- The shell joins its struct-typed signals to the netlist's flat ports by name. The testbench's flags turn Verilator's width warnings off, so a probe whose width changed in the RTL would be cut or padded without a message. The checks would most likely fail then, but no step compares the widths.
