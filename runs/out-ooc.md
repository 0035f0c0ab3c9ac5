# Out-of-context timing of the correction transmitter and the UDP streamer

We time each unit alone with nextpnr-ecp5 0.11.1 out of context, about a third
above its clocks: `cor_clk` at 163 MHz, `eth_clk` and `eth_clk90` at 166 MHz,
`est_clk` at 123 MHz. The commands are the make targets, run for seeds 1 to 4:

    make ooc-out-cor OUT_SEED=n
    make ooc-out-udp OUT_SEED=n

Each target synthesizes with `synth_ecp5` (Yosys 0.69, read_slang) and places
and routes with

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json <unit>.json --pre-pack <unit>_clocks.py --seed n --report <unit>.n.json

where the pre-pack script holds one `ctx.addClock` per clock. No
`--timing-allow-fail` or `--lpf-allow-unconstrained` is used, so nextpnr exits
with an error on any failed clock. nextpnr refuses an ODDRX1F out of context
("Q output must be connected only to a top level output"), so both units are
timed with `FABRIC_DDR=1`, which puts two fabric flip-flops where each ODDRX1F
would be. The timed netlist is therefore the image's netlist without its six
(UDP) and three (correction) output cells, and the paths from the last fabric
register into those cells are not timed here.

## Results

Both units as committed in "Out RTL in Icarus-readable SystemVerilog". The
UDP streamer was run again on all four seeds after its flush timer width was
derived from `FLUSH_CYCLES`, with the same results to the last digit. The
RTL commits after that changed only comments and the order of declarations,
and were not run again.

| Unit | Seed | Target clock | Achieved | `est_clk` (123 MHz) | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | EBR |
|---|---|---|---|---|---|---|---|---|
| `jc_cor_tx` | 1 | `cor_clk` 163 MHz | 175.69 MHz | 216.97 MHz | 1,281 | 523 | 72 | 1 |
| `jc_cor_tx` | 2 | `cor_clk` 163 MHz | 179.50 MHz | 226.55 MHz | 1,281 | 523 | 72 | 1 |
| `jc_cor_tx` | 3 | `cor_clk` 163 MHz | 183.89 MHz | 221.14 MHz | 1,281 | 523 | 72 | 1 |
| `jc_cor_tx` | 4 | `cor_clk` 163 MHz | 165.43 MHz | 221.43 MHz | 1,281 | 523 | 72 | 1 |
| `jc_udp_tx` | 1 | `eth_clk` 166 MHz | 167.87 MHz | 182.85 MHz | 2,158 | 1,204 | 76 | 5 |
| `jc_udp_tx` | 2 | `eth_clk` 166 MHz | 173.49 MHz | 187.09 MHz | 2,158 | 1,204 | 76 | 5 |
| `jc_udp_tx` | 3 | `eth_clk` 166 MHz | 172.77 MHz | 191.20 MHz | 2,158 | 1,204 | 76 | 5 |
| `jc_udp_tx` | 4 | `eth_clk` 166 MHz | 174.98 MHz | 186.15 MHz | 2,158 | 1,204 | 76 | 5 |

TRELLIS_COMB counts LUT4 sites and includes the carry cells and the two LUT
sites of each distributed-RAM cell. Yosys reports 643 LUT4, 78 CCU2C and 156
PFUMX for the correction transmitter, and 1,312 LUT4, 150 CCU2C, 256 PFUMX and
42 L6MUX21 for the UDP streamer. `eth_clk90` drives only the TXC output cell,
whose inputs are constant, so it has no timed path out of context.

The worst routed crossing path in every run is a Gray pointer or Gray counter
bit into its first synchronizer flop, 0.94 to 1.14 ns, against a bound of the
shorter clock period (8.0 ns for `est_clk` to `eth_clk`, 8.14 ns for `est_clk`
to `cor_clk`). For example, seed 1 of the UDP streamer:

    Info: Critical path report for cross-domain path 'posedge est_clk' -> 'posedge eth_clk':
    Info:   clk-to-q  0.40  0.40 Source est_drops.count_gray_TRELLIS_FF_Q_1.Q
    Info:    routing  0.73  1.12 Net est_drops.count_gray[14] (48,2) -> (48,4)

## What failed and what changed

The first correction transmitter run (seed 1) reached 136.3 MHz for `cor_clk`
and 120.7 MHz for `est_clk`. Both critical paths were in `jc_afifo`, where the
full and empty flags were compares on the synchronized Gray pointer, through a
rippling Gray-to-binary conversion, feeding the pointer's own increment. We
made both flags registered from the next pointer, kept each pointer plus one
ready in a register and turned the Gray-to-binary conversion into one
reduction per bit. `jc_count_sync` got the same per-bit conversion.

The next limit was the held table. The EBR output without its output register
(4.1 to 4.3 ns clock to output) fed a LUT before the fabric register, because
Yosys added bypass logic for a read during a write to the same row. We read the
table only when it is not written, which removed the bypass. We also write the
rows from the registered correction rather than from the queue output, which
removed a path from the distributed RAM through a mux into the EBR data input.
The framer's gap compares feed registered flags instead of the pop.

| `jc_cor_tx`, seed 1 | `cor_clk` | `est_clk` |
|---|---|---|
| First run | 136.26 MHz | 120.73 MHz |
| FIFO flags registered | 145.12 MHz | 195.01 MHz |
| Framer gap compares registered | 162.63 MHz | 211.06 MHz |
| FIFO pointer plus one registered | 164.93 MHz | 218.10 MHz |
| Held table read and write changed | 172.80 MHz | 237.81 MHz |
| Repeat gap clamp at 5 | 166.94 MHz | 218.10 MHz |
| Icarus-readable RTL (final) | 175.69 MHz | 216.97 MHz |

Before the held table change, seeds 2 and 3 failed at 161.94 and 161.24 MHz.
The last two changes were meant to keep the logic (a clamp constant and the
form of some assignments), and the spread between their results is within the
spread between seeds.

The UDP streamer passed on seed 1 at its first run (170.33 MHz) but seed 2
reached only 166.36 MHz. Its critical path ran from the sender's byte counter
through an adder into the header part-select, because `header[463 - 8*count -: 8]`
was built as a shifter. Indexing a byte array by the counter gave a plain mux
and 175.50 MHz on seed 2.

The UDP streamer's worst path is now the raw window EBR's output, used without
its output register (4.26 ns clock to output), into the fabric register behind
it. Seed 1 meets 166 MHz with 0.06 ns to spare:

    Info:   clk-to-q  4.26  4.26 Source raw_ram.mem.0.0.DOB4
    Info:      setup  0.00  5.96 Source raw_ram.rd_data_TRELLIS_FF_Q_73.M

If the full image misses `eth_clk` here, the EBR output register
(DP16KD REGMODE OUTREG) is the next step, which Yosys does not infer from the
RTL.

## Reset rework of the settings crossing and the drop counters

At 88cc6a9 the streamer's settings crossing became `jc_settings_bus`, whose
source word has no reset and whose source waits 15 cycles after its reset, and
`jc_count_sync` gained one register stage and a synchronized source-reset flop
that clears `dst_count`. Both units were run again on seeds 1 to 4 with the
same make targets. Every clock still meets its target on every seed.

| Unit | Seed | Before | After | `est_clk` after |
|---|---|---|---|---|
| `jc_cor_tx`, `cor_clk` 163 MHz | 1 | 175.69 MHz | 172.06 MHz | 223.61 MHz |
| `jc_cor_tx`, `cor_clk` 163 MHz | 2 | 179.50 MHz | 171.53 MHz | 226.14 MHz |
| `jc_cor_tx`, `cor_clk` 163 MHz | 3 | 183.89 MHz | 173.46 MHz | 217.16 MHz |
| `jc_cor_tx`, `cor_clk` 163 MHz | 4 | 165.43 MHz | 173.37 MHz | 222.17 MHz |
| `jc_udp_tx`, `eth_clk` 166 MHz | 1 | 167.87 MHz | 170.13 MHz | 182.42 MHz |
| `jc_udp_tx`, `eth_clk` 166 MHz | 2 | 173.49 MHz | 169.20 MHz | 179.24 MHz |
| `jc_udp_tx`, `eth_clk` 166 MHz | 3 | 172.77 MHz | 180.64 MHz | 187.93 MHz |
| `jc_udp_tx`, `eth_clk` 166 MHz | 4 | 174.98 MHz | 171.64 MHz | 185.94 MHz |

| Unit | TRELLIS_COMB | TRELLIS_FF | LUT4 | PFUMX | L6MUX21 |
|---|---|---|---|---|---|
| `jc_cor_tx` before | 1,281 | 523 | 643 | 156 | |
| `jc_cor_tx` after | 1,298 | 542 | 660 | 158 | |
| `jc_udp_tx` before | 2,158 | 1,204 | 1,312 | 256 | 42 |
| `jc_udp_tx` after | 2,339 | 1,260 | 1,493 | 363 | 109 |

The new logic adds no level on a timed path. The source's load condition is
three flops into one LUT, as before, and `dst_count` is now a register of
`binary_q` and one flag instead of the Gray reduction itself. The worst
`eth_clk` and `cor_clk` paths are the same as before (the raw window EBR's
unregistered output, and the correction queue's distributed RAM read). The
worst crossing path in any run is 1.14 ns (`raw_drops.count_gray` into its
synchronizer), and the settings word `settings.hold` reaches `est_clk` in
1.13 ns against its bound of 21.7 ns:

    Info:   clk-to-q  0.40  0.40 Source settings.hold_TRELLIS_FF_Q_4.Q
    Info:    routing  0.74  1.13 Net settings.hold[4] (32,3) -> (32,2)

The streamer grew by 181 LUT4 and 56 flip-flops. The drop counters account
for 48 flip-flops and about 48 LUT4. The rest of the LUT4 growth comes with
107 more PFUMX and 67 more L6MUX21, a different mapping of the wide
multiplexers by ABC, which we did not trace further. The full image packs into
64,535 TRELLIS_COMB and 52,685 flip-flops at the same commit (`pack-top`),
against 64,167 and 52,606 in `runs/impl-route.md`. The image was not placed
and routed again, so its `eth_clk` and `cor_clk` figures there are unchanged
and unchecked for this change.

## Not checked here

- Hold time. nextpnr reports setup only in these runs.
- The ODDRX1F cells and the paths into them, which are timed only in the full
  image with its pin constraints.
- Timing at the image's real clocks in the context of the full design.
- The spread between the bits of each Gray pointer and counter. nextpnr
  prints only the worst crossing path per pair of clocks.
- The distributed-RAM data of the FIFOs, whose write-to-read path is not a
  timing arc in nextpnr. It is safe by construction (read two destination
  cycles after the pointer crosses), not by a routed delay.

## Header shift register (0733b10)

The placement walk of the image at ca86b8e (`flow/place_paths.py` on the
placed netlists of seeds 1 to 4) put every `eth_clk` endpoint above 7.5 ns
into `header_next`, the register behind the sender's 58-way header byte
select: 8.12 to 8.48 ns on the walk's model against 8 ns, from header field
registers placed by the queue heads at X80 to X92 through eight LUTs at
X62 to X70. nextpnr's placer estimates were 121.85, 133.53, 124.36 and
116.12 MHz. At 0733b10 the header is loaded whole into a shift register in
the last preamble cycle. On the same seeds the placer estimates 141.62,
149.48, 142.88 and 150.88 MHz and the walk's worst is 6.53 ns (seed 2), on
the enable of the shift register from the frame phase. Synthesis adds 73
LUT4 and 446 flip-flops to the image.

Timed alone (`make ooc-out-udp`, seeds 2 to 4 by the same nextpnr command
on the same netlist):

| Seed | `eth_clk` 166 MHz | `est_clk` 123 MHz | Worst `eth_clk` path |
|---|---|---|---|
| 1 | **164.50 MHz** | 211.42 MHz | est_ram EBR output, (37,22) to (36,5), 4.26 + 1.82 ns |
| 2 | 174.00 MHz | 205.59 MHz | raw_ram EBR output, (53,22) to (53,5) |
| 3 | 167.87 MHz | 192.98 MHz | raw_ram EBR output, (40,22) to (39,8) |
| 4 | 173.70 MHz | 202.76 MHz | raw_ram EBR output, (40,22) to (34,3) |

Seed 1 misses the unit's 166 MHz target on the block RAM's unregistered
output into the fabric register behind it, the path named above as the
streamer's floor; the placer put that register beside its readers, 17 rows
from the EBR. A second fabric register after the EBR was tried and not
kept: the placer left the first of the two as far from the EBR (seed 1: 20
rows, 168.58 MHz; seeds 2 to 4: 172.71, 181.82 and 178.73 MHz), so the
gain was the placement's, not the register's. The EBR output register
(DP16KD REGMODE OUTREG), which Yosys does not infer, remains the fix. In the
image the path has the whole 8 ns period.

## Repeat threshold register (after 0733b10)

Seed 2 of the routed image at ca86b8e missed `cor_clk` by 0.096 ns
(121.45 MHz) on one path inside the correction framer: from the
configuration register through the repeat-gap clamp (line 70), the
subtraction, the increment and the comparison into `gap_repeat`, 8 LUT
levels and 22 carry steps (`runs/release-ca86b8e.md`). The placement walk
of the image had named the same path on the two seeds walked for
`cor_clk`, 1 and 4 (8.98 and 8.96 ns on its model). The framer now keeps `repeat_gap - 5` in a register of its own and
compares the gap counter with it, which is the same condition (`gap + 1 >=
repeat_gap - 4`, with `repeat_gap` at least 5). A new `repeat_gap` takes
effect one cycle later. `sim-out-cor` (frames at exactly the repeat gap
counted), `x-out` and `planted-out` pass. `make ooc-out-cor` and the same
command on seeds 2 to 4: 171.50, 170.21, 173.94 and 173.94 MHz against
163.03 (`est_clk` 210.17 to 217.96 MHz), the worst path on seeds 1 and 2
now the held table's EBR output. Not routed in the image.
