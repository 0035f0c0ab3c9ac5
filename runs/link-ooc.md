# Link receiver, out-of-context timing

We time `jc_link_core`, which is `jc_link_rx` without its input cells, in
nextpnr-ecp5 with `--out-of-context` on the LFE5U-85F, CABGA756, speed 8. The
clocks are set about a third above their use: `link_clk` at 200 MHz, `est_clk`
at 123 MHz and `ctl_clk` at 82 MHz.

    make link-ooc

which runs seeds 1 to 4 and passes when seed 1 and at least one other seed
meet every clock. Each seed is


    yosys -p "read_slang <LINK_RTL> --top jc_link_core; synth_ecp5 -top jc_link_core -json build/link/core.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json build/link/core.json --pre-pack sim/link/ooc_clocks.py --seed <n> \
      --report build/link/ooc_report_seed<n>.json

## What is excluded

`jc_link_io` is left out: ECLKSYNCB, CLKDIVF, the eleven DELAYF and the eleven
IDDRX2F. They need pads, which an out-of-context run does not have. In the
wrapper `link_clk` and the 44 IDDRX2F outputs are top ports, so the path from
each IDDRX2F to its first fabric register (`nibble_in` in `jc_link_train`) is
not timed here. It is timed only in the full design with the pin plan.

## Result

Yosys 0.69 and nextpnr-0.11.1 on the final RTL of this branch, with the
`jc_afifo` of main (registered full and empty flags). Achieved frequencies
after routing, as `make link-ooc` printed them:

| Seed | `link_clk` (200) | `est_clk` (123) | `ctl_clk` (82) |
|---|---|---|---|
| 1 | 235.3 MHz | 166.9 MHz | 193.8 MHz |
| 2 | 245.9 MHz | 165.6 MHz | 207.6 MHz |
| 3 | 241.4 MHz | 168.1 MHz | 196.9 MHz |
| 4 | 245.0 MHz | 166.3 MHz | 201.1 MHz |

    seed 1: ctl_clk 193.8 MHz (PASS at 82), est_clk 166.9 MHz (PASS at 123), link_clk 235.3 MHz (PASS at 200), nextpnr exit 0
    met on seed 1 and on seeds 2 3 4

Resources are the same on every seed: 2,713 TRELLIS_COMB, 1,435 TRELLIS_FF,
21 TRELLIS_RAMW (the 16 by 82 link FIFO) and no EBR. Yosys counts 2,317 LUT4,
90 CCU2C and 21 TRELLIS_DPR16X4. The plan's budget for the unit is 3,600 LUTs
and 4 EBRs.

The longest path of each crossing pair on seed 1, from the report:

    Critical path report for cross-domain path 'posedge est_clk' -> 'posedge link_clk':
      fifo.rd_gray -> fifo.sync_rd.meta                          0.93 ns
    Critical path report for cross-domain path 'posedge link_clk' -> 'posedge ctl_clk':
      train.lane_slip -> stat (held slips)                       1.49 ns
    Critical path report for cross-domain path 'posedge ctl_clk' -> 'posedge link_clk':
      restart.skew_range -> train.frame_match                    2.08 ns

The Gray pointer path is well below its 5 ns bound and the held slips below
two `ctl_clk` periods. `skew_range` changes only while the link domain is
held in reset, so its path has no bound to meet. These are the worst path of
each pair, not a check of every bit.

## How it got there

The first run failed both fast clocks.

| Step | `link_clk` | `est_clk` | Cause found, fix made |
|---|---|---|---|
| First build | 121.8 | 68.0 | CRC loops written bit by bit came out as chains of up to 380 cells. `jc_afifo`'s full came through a Gray-to-binary conversion and a subtraction. |
| Check sums as parity of fixed bit sets with data terms a stage early, writer sees full a cycle late | 159.6 | 143.4 | `est_clk` closed. `link_clk` limited by the FIFO full path. |
| Full from a direct Gray compare in `jc_afifo` | 183.8 | 153.1 | Training verdict over ten lanes into the run counter. |
| Training verdict pipelined | 185.8 | 158.1 | Full through the pointer adder in `jc_afifo`. |
| Pointer increment formed ahead, loaded through the enable | 206.3 | 160.7 | Writer's word-count compares. |
| Word position kept in flags in the writer | 229.9 | 164.3 | Seeds 1 to 3 passed. Seed 4 failed at 192.1 MHz on full into the FIFO RAM's write enable. |
| RAM write registered in `jc_afifo`, published write pointer delayed to match | 237.6 | 160.5 | All four seeds pass, the lowest `link_clk` 210.8 MHz on seed 3. |
| Skew range added to the frame lane window | 209.5 | 166.7 | Still passing, but seed 4 down to 202.8 MHz on the writer's 82-bit entry mux. |
| Entry data loaded from the last two words every cycle, only the flags follow the frame | 251.5 | 164.7 | All four seeds pass with at least 12% margin. |
| Per-lane generate blocks and flat check-sum matrices, so Icarus accepts the RTL | 235.0 | 164.0 | All four seeds pass, the lowest `link_clk` 224.5 MHz on seed 3. |
| Main's `jc_afifo`, with registered flags, in place of this branch's three changes | 235.3 | 166.9 | All four seeds pass, the lowest `link_clk` 235.3 MHz on seed 1. |

The three `jc_afifo` changes in the table (Gray-compare full, increment
loaded through the enable, registered RAM write) were made on this branch to
close `link_clk`. Main has since taken a different fix of the same paths,
registered full and empty flags, and this branch now uses main's file
unchanged.

Frequencies in the table are seed 1 unless noted.

## Skew range flipped in place

At b4d0ab1 a lock in the wrong lane-skew range flips the range in place
instead of restarting (`doc/spec/receiver.rst`, word alignment). This adds a
registered copy of the range and a modulo-four step of every slip in
`jc_link_train`, and in `jc_link_restart` a flag and the same step of the
held slips. We ran `make link-ooc` on the four seeds before and after, with
the same tools as above. The earlier tree is 07f236a, whose link RTL also
carries the two synchronizers of ac7b50c, so its figures are not those of the
result table above.

| Seed | 07f236a `link_clk` | `est_clk` | `ctl_clk` | b4d0ab1 `link_clk` | `est_clk` | `ctl_clk` |
|---|---|---|---|---|---|---|
| 1 | 247.9 | 152.1 | 207.6 | 244.1 | 168.6 | 193.7 |
| 2 | 256.8 | 159.3 | 202.3 | 232.9 | 164.2 | 167.7 |
| 3 | 233.8 | 168.0 | 198.0 | 240.0 | 173.8 | 193.3 |
| 4 | 229.2 | 168.2 | 205.2 | 245.2 | 156.8 | 174.5 |

    seed 1: ctl_clk 193.7 MHz (PASS at 82), est_clk 168.6 MHz (PASS at 123), link_clk 244.1 MHz (PASS at 200), nextpnr exit 0
    met on seed 1 and on seeds 2 3 4

The lowest `link_clk` is 232.9 MHz (seed 2), 16% over its 200 MHz target,
and `ctl_clk` stays above twice its target. The change costs 84 LUT4 and
2 flip-flops (2,380 to 2,464 LUT4, 1,437 to 1,439 TRELLIS_FF in Yosys, 2,776 to
2,860 TRELLIS_COMB after packing). The held-slips crossing is now the longest
link-to-control path on seed 1 at 1.66 ns, because the held copies have a mux
in front of them, against a bound of two `ctl_clk` periods.

## Four skew ranges

At a8a29a4 the range has four settings (frame base 2 to 5), crosses to
`link_clk` in Gray code, and steps in place up to four times a lock. The
header crossings gain a reset synchronizer on the est reset, and the writer
a registered `trained`. We ran seeds 1 and 2 with `make link-ooc
LINK_SEEDS="1 2"`, then seeds 3 and 4 with `make link-ooc-seed` and the
summary over all four, with the same tools.

| Seed | b4d0ab1 `link_clk` | `est_clk` | `ctl_clk` | a8a29a4 `link_clk` | `est_clk` | `ctl_clk` |
|---|---|---|---|---|---|---|
| 1 | 244.1 | 168.6 | 193.7 | 246.0 | 162.3 | 165.1 |
| 2 | 232.9 | 164.2 | 167.7 | 240.3 | 173.8 | 187.9 |
| 3 | 240.0 | 173.8 | 193.3 | 240.4 | 166.7 | 195.2 |
| 4 | 245.2 | 156.8 | 174.5 | 251.3 | 171.4 | 181.5 |

    seed 1: ctl_clk 165.1 MHz (PASS at 82), est_clk 162.3 MHz (PASS at 123), link_clk 246.0 MHz (PASS at 200), nextpnr exit 0
    met on seed 1 and on seeds 2 3 4

Yosys gives 2,450 LUT4 and 1,451 TRELLIS_FF (b4d0ab1: 2,464 and 1,439), and
packing 2,856 TRELLIS_COMB. The wider frame-window mux costs about what the
two-way range select and its flag cost before. The lowest `link_clk` is
240.3 MHz (seed 2), 20% over its 200 MHz target.

## Input cells on pins

To see the excluded cells work, `make link-io-trial` places the whole
`jc_link_rx` in a trial top (`sim/link/io_trial_top.sv`) with the lanes on
bank 6 true pins of our own choosing and the forwarded clock on `R7`, which
is `PCLKT6_0` in the CABGA756 data. These pins are not the pin plan's. The
trial runs at the real frequencies, 300 MHz on `link_clk_in` and the
estimator and control clocks on pins, with `cfg` tied to its defaults and the
outputs folded into parity bits so that nothing is trimmed.

    Info: IOLOGIC component receiver.io.g_lane[0].delay connected to PIO Bel X0/Y50/PIOA
    Info: Promoted 'receiver.io.eclk' to bank 6 ECLK0.
    Info: Max frequency for clock     '$glbnet$receiver.link_clk': 250.06 MHz (PASS at 150.01 MHz)
    Info: Max frequency for clock '$glbnet$est_clk$TRELLIS_IO_IN': 162.21 MHz (PASS at 92.17 MHz)
    Info: Max frequency for clock '$glbnet$ctl_clk$TRELLIS_IO_IN': 241.31 MHz (PASS at 61.44 MHz)

All eleven DELAYF and IDDRX2F pack into IOLOGIC, with one ECLKSYNCB and one
CLKDIVF, and nextpnr derives the 150 MHz `link_clk` from the port constraint
through CLKDIVF. The gearing paths are inside this run. The trial's first
run, before the writer's entry data were simplified, gave 204.2 MHz on
`link_clk` with its worst path in the frame writer. `ecppack` packs the result. The
bitstream is not kept.

## Not checked

- Hold is not reported by nextpnr here, so it is not checked out of context.
- The input cells out of context, as above. The trial covers them only on its
  own pins and on seed 1.
