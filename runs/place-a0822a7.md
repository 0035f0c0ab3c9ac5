# Placement of the mended image: flop control sets and reset blocks

The netlist of 881dd2d placed on none of eight seeds: the static placer's
strict legaliser ran without end. This round found the cause, mended it in
synthesis, kept the reset paths between clocks in small blocks, and took in
the mixed-load rule of 24aff0f. All runs below are on this machine with
nextpnr-ecp5 0.11.1 and the flow options of `flow/pnr.sh`.

## Cause of the legaliser stall

Every flop of an ECP5 logic tile must share one clock, one LSR net and one
LSR mode (nextpnr's `Arch::slices_compatible`), so each set of clock and LSR
takes whole tiles. `synth_ecp5` maps a synchronous reset onto LSR, and the
netlist of 881dd2d had 419 such sets, 303 of them of at most eight flops
(`flow/ctrl_sets.py`). The static placer spreads the flops evenly, so after
global placement every one of the 10,455 logic tiles held some flops. The
strict legaliser takes cells by size and then in reverse order of their
names, which leaves the reset synchronizers and the one-flop first stages
(`board_reset_n`, `clocks.*`, `cor_*`, `ctl.*`) to the end. When such a set
needs a tile and no tile is free of flops, the legaliser's loop for that
cell has no exit (`StaticPlacer::legalise_placement_strict`). Inspecting
stalled processes through their embedded Python showed the count of
unplaced cells flat for minutes (for example 1,104 to 1,106), no flop-free
tile, and the cells of one set displacing each other. The estimator reset's
DCCA plays no part: no placement rule looks at global nets.

## Trials

| Netlist | Regions | Seeds | Outcome |
|---|---|---|---|
| 881dd2d, 27 LUT loads of the DCCA moved to its input | unit and sum regions | 1 to 4 | seed 1 placed in 1,018 s (HPWL 814,290); 2 to 4 stalled |
| 881dd2d, 12 data loads moved | with reset boxes | 1 to 4 | all stalled |
| 881dd2d as built | unit and sum regions | 1 | stalled |
| `-minsrst 16` (125 sets) | unit and sum regions | 1, 2 | stalled, 2 flop-free tiles |
| `-minsrst 256` (70 sets) | unit and sum regions | 1, 2, 3 | left the legaliser; 21 to 38 flop-free tiles |
| no synchronous reset on LSR (66 sets) | unit and sum regions | 1, 2, 3 | placed in 1,011 to 1,420 s |
| 881dd2d, fixed sites for the first stages | unit and sum regions | 1, 3 | stalled |
| `-minsrst 16`, fixed sites | | 1, 2, 3, 4 | 3 and 4 legalised, then nextpnr aborted in the annealing; 1 and 2 stalled |
| no synchronous reset on LSR, fixed sites | | 1, 2 | both legalised, then aborted in the annealing |
| 3594158 (`-minsrst 256`), blocks from single bels and a region of the rest of the die | | 1 to 4 | all stopped at the legaliser's first cell, 103,204 unplaced for minutes |

The abort is nextpnr's `Assertion failure: slot == nullptr` (ECP5
architecture header) at the first annealing iteration after the static
placer. A small design with seven fixed flops in a slice's first flop site
gave it on three seeds of three.

## Fix

- `flow/synth.sh`, `mk/netlist.mk` and `mk/top.mk` run `synth_ecp5`'s own
  flop mapping step with `dfflegalize -minsrst 256`, which keeps a
  synchronous reset on LSR only where at least 256 flops share it. The image
  has 70 sets, none synchronous with eight flops or fewer, at a cost of
  4,604 LUT4 (42,804 to 47,408 at 3594158).
- `flow/regions.py` keeps each reset path between clocks in one of two
  rectangular blocks (first stage, the other clock's flops, the LUTs
  between them).
- `flow/reset_reach.py` measures those paths on the placed netlist. On the
  placement of seed 1 in the first row above, with the unit regions alone,
  31 paths spread over more than 20 tiles, the widest over 145.
- CI: `ctrl-sets-top` and `ctrl-sets-top-bad`, `flow-reset-reach`,
  `regions-reset-bad`.

## Results

(filled in below from the runs of a0822a7 and 22af87e)
