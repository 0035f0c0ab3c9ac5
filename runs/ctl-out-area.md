# Area of the control unit and the UDP streamer

The image at cbf8382 packs into 79.4% of the LUT sites and does not route, so
we looked for LUT sites in `jc_ctl`, `jc_udp_tx` and `jc_cor_tx` that can go
without changing any output in any cycle. We first read the flat netlist of
main (`build/impl/synth/jc_top.json`), tracing each LUT and carry cell
forward to the registers it feeds. In these three units the largest items
were the sender's header shift register (about 950 sites with its
neighbours), the register file's read OR (780), the counter pass and its two
distributed-RAM copies (500), the `est_clk` event sums (450), the framer's
frame and table registers (500) and the two correction and record queues
(290 and 200). The correction queue and the other crossings are `jc_afifo`,
`jc_hs_bus` and `jc_count_sync`, which we left alone.

## Changes

- **Record queue of the estimate packer (78ee3d6).** The 16 x 192 FIFO moves
  from 48 distributed-RAM cells to six EBRs read on every edge. The packer
  writes a record's first word one cycle after the queue shows it and holds
  the head until its last word, so the registered head gives the same words
  in the same cycles. A write meets the read of the same slot only while the
  queue is empty or full, and `no_rw_check` keeps Yosys from adding a 192-bit
  bypass for that case (204 LUT4 and 400 flip-flops without it). The slot
  write behind it is registered once (fa92db8), for `est_clk` timing below.
- **Counter pass copy (185bda6).** The pass copy of the 32 counters moves to
  one EBR, read one cycle ahead at the next index, which is never the row
  written in that cycle. The first pass after a reset still reads zero.
- **Register readback (9b2a0bd).** The 16 widest writable registers are read
  from a 16-word distributed RAM written in the same cycle as the register,
  with a flag per word that gives the reset value until the word is written.
  They leave the read OR. `SCRATCH` and `MDIO_COMMAND` keep no flip-flops.
- **Event sums (185bda6, 9b2a0bd).** A one-event sum steps with a ripple of
  ANDs instead of an add and a load multiplexer, 23 to 14 LUT sites each
  alone. A group sum adds a LUT popcount into four carry cells whose
  propagate term folds the restart (`jc_ctl_event_sum`), 36 to 27.

The correction transmitter is unchanged. Its framer registers load from two
sources and shift, which needs two LUTs a bit in every form we worked through,
and its queue is a `jc_afifo`.

## Results

Each unit alone with the parameters of `jc_top`: Yosys 0.69 `read_slang`,
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --pack-only`. The UDP streamer is packed with
`FABRIC_DDR=1`, because nextpnr refuses the ODDRX1F out of context, which
adds nine flip-flops and no LUT.

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| `jc_ctl` | 554de45 | 2,681 | 407 | 53 | 4,279 | 6 | 4,159 |
| `jc_ctl` | 9b2a0bd | 2,587 | 320 | 45 | 4,225 | 7 | 3,735 |
| `jc_udp_tx` | 554de45 | 1,470 | 150 | 76 | 1,902 | 5 | 2,318 |
| `jc_udp_tx` | 78ee3d6 | 1,467 | 150 | 28 | 1,902 | 11 | 2,032 |
| `jc_udp_tx` | fa92db8 | 1,468 | 150 | 28 | 1,976 | 11 | 2,031 |
| `jc_cor_tx` | 554de45 | 746 | 74 | 72 | 665 | 1 | 1,378 |

Each unit has one instance, so the three together go from 7,855 to 7,144
TRELLIS_COMB at fa92db8 (711 fewer) and take seven more EBRs. TRELLIS_COMB is larger
than LUT4 plus two per carry cell plus four per distributed-RAM cell because
nextpnr adds a feed-in carry cell at the start of every chain (178 in
`jc_ctl` at 9b2a0bd).

## In the image

The whole image (`make test-synth-top`, the same Yosys command with
`-nowidelut`) against main at 554de45 (`build/impl/synth/stat.txt`):

| Cells | 554de45 | 9b2a0bd | fa92db8 | Change to fa92db8 |
|---|---|---|---|---|
| LUT4 | 46,154 | 46,086 | 46,032 | -122 |
| CCU2C | 6,300 | 6,227 | 6,205 | -95 |
| TRELLIS_DPR16X4 | 774 | 718 | 718 | -56 |
| LUT sites (LUT4 + 2 CCU2C + 4 DPR16X4) | 61,850 | 61,412 | 61,314 | -536 |
| TRELLIS_FF | 57,891 | 57,837 | 57,911 | +20 |
| DP16KD | 170 | 177 | 177 | +7 |

The register file's read OR and the accumulators shrink less in the image
than alone, because inputs that are constant in the image had already
removed part of them. The image was not packed with nextpnr (that run is
the image flow's), so its TRELLIS_COMB and its number of feed-in carry
cells are not measured.

## Bit-exactness

The registers change in every cut, so we compared the units with 554de45's
in lockstep rather than by induction.

- `make udp-lockstep` runs the packer of 554de45 beside the tree's under
  `tb_udp_tx` and compares every output in every cycle, the write data in
  the cycles that write (it reaches the slot RAM only with its enable).
  146,247 cycles and 1,101 record words were equal. A reference that sends
  the first record word twice was caught at cycle 48.
- `make ctl-lockstep` runs 554de45's `jc_ctl` beside the tree's under
  `tb_ctl` and compares every output at every edge of every clock
  (4,651,517 edges). It also runs the register file of 554de45 beside the
  tree's under 2,000,000 cycles of random requests, resets and inputs
  (499,520 writes and 374,900 reads over every register address and the
  first word past each block). A reference that counts frozen records as
  held was caught on `spi_miso`, and a register file that takes the energy
  threshold one bit off was caught on `group_cfg` at cycle 1,919.

```
lockstep: 146247 cycles compared, 1101 record words written
PASS udp-lockstep against 554de45, planted reference caught
lockstep: 4651517 clock edges compared
lockstep: 2000004 cycles compared, 499520 writes, 374900 reads
PASS ctl-lockstep against 554de45, both planted references caught
```

## Timing out of context

`make ctl-ooc` and `make ooc-out`, seed 1, routed figures in MHz:

| Target | Commit | `ctl_clk` | `est_clk` | `cor_clk` | `eth_clk` | Result |
|---|---|---|---|---|---|---|
| `ctl-ooc` | f044ece | 103.58 | 147.45 | 201.21 | 214.32 | pass |
| `ctl-ooc` | 9b2a0bd | 100.77 | 140.11 | 194.29 | 232.61 | pass |
| `ooc-out-cor` | 9b2a0bd | | 238.44 | 175.53 | | pass |
| `ooc-out-udp` | 9b2a0bd | | **121.67** | | 166.61 | fail |
| `ooc-out-udp` | fa92db8 | | 144.26 | | **158.96** | fail |
| `ooc-out-udp OUT_SEED=2` | fa92db8 | | 140.98 | | 167.67 | pass |
| `ooc-out-udp OUT_SEED=3` | fa92db8 | | 142.53 | | **156.27** | fail |
| `ooc-out-udp OUT_SEED=4` | fa92db8 | | 137.55 | | 166.67 | pass |

The correction transmitter is unchanged and gives the figure of d5cf7c6.
At 9b2a0bd the streamer missed `est_clk` on the new path from the record
queue's EBR output through the word select into the slot EBR:

```
Info:   clk-to-q  4.10  4.10 Source est_pack.queue.mem.0.5.DOA0
Info:    routing  2.20  6.30 Net est_pack.head[180] (35,22) -> (46,5)
Info:    routing  1.43  8.04 Net est_write_data[52] (46,5) -> (46,22)
Info:      setup  0.18  8.22 Source est_ram.mem.0.1.DIA16
```

At fa92db8 the slot write is registered once in `jc_udp_tx` (74
flip-flops). The last word of a packet then lands in the cycle that pushes
its descriptor, and the sender reads a slot at the earliest some 60
`eth_clk` cycles after that push, so the streamer's outputs do not change
(the streamer-level lockstep above runs on this commit). `est_clk` then
reaches 137.55 to 144.26 MHz on four seeds, but seeds 1 and 3 miss
`eth_clk`. On all four seeds the worst `eth_clk` path is the slot EBR's
unregistered output into the fabric register behind it, the streamer's
known floor (`runs/out-ooc.md`), whose logic this change does not touch.
With six more EBRs in the unit the placer puts that register 13 to 18 rows
from the EBR. Seed 1:

```
Info:   clk-to-q  4.26  4.26 Source est_ram.mem.0.0.DOB14
Info:    routing  2.03  6.29 Net est_ram.ram_q[32] (35,22) -> (35,9)
```

At 88cc6a9 the same path met 166 MHz on all four seeds (169.2 MHz or
more). In the image `eth_clk` has the whole 8 ns period on this path. The EBR output register
(DP16KD REGMODE OUTREG), which Yosys does not infer, remains the fix.

## On main

The UDP streamer's two changes (78ee3d6 and fa92db8) were taken out at
merge (f60bc77), and the streamer is as at 554de45. They saved 287 LUT sites
out of context, but `no_rw_check` on the record queue and the registered
slot write rest on arguments (a write meets the read only while the queue
is empty or full, and the sender reads a slot no earlier than about 60
cycles after its write) that no test or proof covers, and `ooc-out-udp`
missed its target on two seeds with them. The control unit's changes
(185bda6, 9b2a0bd) stay, 424 LUT sites out of context, and `make
ctl-lockstep` still applies. `make udp-lockstep` left with the streamer's
changes.

## Not checked

- The locksteps cover what their benches drive. `tb_udp_tx` fills the
  record queue to refusals but is one plan, and the counters and event sums
  are compared only through `tb_ctl`'s reads.
- The image was not placed or routed with these changes, so its routing
  congestion is unchecked.
- Hold time, as in the earlier out-of-context records.
