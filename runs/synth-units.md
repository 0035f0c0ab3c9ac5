# Whole-design synthesis by unit

We synthesized the whole top level with every real unit (link receiver, groups,
estimators, output units and control unit, no stand-ins) at commit 0695107, in
two ways:

    make test-synth-top     # flat, as CI runs it: synth_ecp5 -top jc_top
    make synth-units        # read_slang --keep-hierarchy; synth_ecp5 -noflatten -top jc_top;
                            # stat -json; scripts/synth_units.py sums each unit over its submodules

Both used Yosys 0.69 with the built-in slang frontend. The flat run took 21 minutes
(1,355 s of CPU) and the hierarchical one 20 minutes (1,115 s). At 53aca1b, with
the earlier estimator, the flat netlist was also packed with `nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --pack-only` and the constraints of the pin plan.
The flat netlist of 0695107 was lost from the build folder before it was packed,
so that commit has no packer figures. No placement or routing was run.

## Cells by unit

From the hierarchical run. Each unit is counted with all its submodules. The
per-instance range is given for the eight groups and estimators, which differ
only in their group number.

| Unit | Module | Instances | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| Clocks and resets | `jc_clocks` | 1 | 27 | 0 | 46 | 0 | 0 | 0 |
| Link receiver and deframer | `jc_link_rx` | 1 | 2,705 | 93 | 1,436 | 21 | 0 | 0 |
| Group: window buffers, scheduler, correlator | `jc_group` | 8 | 21,961 (2,728 to 2,780 each) | 5,960 (745 each) | 22,296 (2,787 each) | 152 (19 each) | 128 (16 each) | 0 |
| RLS estimator | `jc_rls` | 8 | 90,806 (11,330 to 11,355 each) | 10,494 (1,311 to 1,312 each) | 54,000 (6,750 each) | 176 (22 each) | 8 (1 each) | 112 (14 each) |
| Record collector | `jc_collect` | 1 | 3,935 | 0 | 196 | 0 | 0 | 0 |
| Correction transmitter | `jc_cor_tx` | 1 | 693 | 82 | 521 | 72 | 1 | 0 |
| UDP streamer | `jc_udp_tx` | 1 | 1,379 | 150 | 1,205 | 76 | 5 | 0 |
| Control unit | `jc_ctl` | 1 | 3,501 | 406 | 4,805 | 53 | 6 | 0 |
| Top-level cells | `jc_top` | 1 | 9 | 0 | 0 | 0 | 0 | 0 |
| Total | | | **125,016** | **17,185** | **84,505** | **550** | **148** | **112** |

The hierarchical netlist is larger than the flat one, because logic that feeds
nothing outside its unit, and constants that cross a unit boundary, are only
removed once the design is flat. The per-unit split is therefore an upper bound
for each unit.

## Whole design against the device

| Figure | Flat synthesis, 0695107 | Packed, 53aca1b | Device | Plan |
|---|---|---|---|---|
| LUT4 | 104,117 | | | |
| CCU2C | 15,795 | | | |
| LUT sites (TRELLIS_COMB) | | 148,465 | 83,640 | 51,800 |
| Flip-flops | 76,889 | 76,889 | 83,640 | |
| DP16KD | 148 | 148 | 208 | 155 |
| MULT18X18D | 112 | 112 | 156 | 112 |

The design does not fit. At 53aca1b the packer asked for 177% of the device's
LUT sites, and `fit-top` failed on it. At 0695107 the flat netlist has 2,245
more LUT4 and 1,283 fewer carry cells, so it needs about the same. Memories and
multipliers are within the plan.

The estimators are the cause. Each `jc_rls` has about 11,340 LUT4 and 1,311
carry cells, which is some 13,960 LUT sites against the plan's 2,700, and
6,750 flip-flops. The eight estimators alone need about 112,000 LUT sites. Every
other unit is near its budget. The groups have about 4,230 LUT sites each
against the plan's 2,300 for a window buffer and a correlator, and the
collector, at 3,935 LUT4 in the hierarchical run, is mostly an eight-way record
multiplexer.

## Before and after

The estimator changed on its own branch during this work. The same two runs at
53aca1b, with the earlier estimator, gave these figures.

| Figure | 53aca1b | 0695107 |
|---|---|---|
| `jc_rls` LUT4 each (hierarchical) | 11,287 to 11,295 | 11,330 to 11,355 |
| `jc_rls` CCU2C each (hierarchical) | 1,518 | 1,311 to 1,312 |
| Flat LUT4 | 101,872 | 104,117 |
| Flat CCU2C | 17,078 | 15,795 |
| Packed TRELLIS_COMB | 148,465 (177%) | not packed |

## Not checked

- No placement, routing or timing was run on the whole design. It cannot be
  placed while it is over the device.
- The estimator's extraction (CORDIC, divider and tables) is not built yet, so
  the estimator will still grow.
- The per-unit figures come from a different netlist than the one that was
  packed. The flat run has no per-unit split.
