# Tests of an SPI frame cut by a ctl reset and of the dual-clock FIFO flush

These runs decide whether the new tests find the two faults and pass once
they are fixed. The tests are as at 93f90f9. "Before" is the RTL of fcd27bb.
"After" is 93f90f9 merged with main at 6999df6, which holds the SPI fix
(3ec852f) and the FIFO fix (f9df198). Trial merges with the fix branches
gave the same results. None of these merges is in the history. Verilator
5.046, `-j3`, `TB_JOBS=3`.

## SPI frame cut by a reset

The target reset its CS synchronizer to "high", so a CS still low when
`ctl_rst_n` rose read as a falling edge two cycles later. The rest of a burst
cut by the reset, and a frame whose CS fell during the reset, were then
decoded as frames of their own. `sim-ctl` and the new top-level case
`tb_spi_cut` cut a burst write of `SCRATCH` after its first word and clock
on 2 us after the release with bits that read as a write of 0x33333333. They
lower CS in the reset and clock a write of 0x44444444 after it, and they
start frames 1 ns after `ctl_rst_n` rises and four cycles later. Each runs
with a board reset and a reference PLL unlock, and `sim-ctl` also with an
unlock that stops `ctl_clk` until the lock returns.

```
FAIL board reset: rest of a cut burst not taken: got 33333333, want 00000000
FAIL board reset: frame selected in the reset not taken: got 44444444, want 00000000
FAIL spi_cut_rest  2 of 2
     SCRATCH reads 0x33333333, status 0x80 after the rest of a burst cut by a board reset
```

`tb_reset_ctl` lowered CS during the board reset for its first access, which
the fixed target must not take. The access now lowers CS 1 ns after
`ctl_rst_n` rises.

## Dual-clock FIFO flush

`jc_afifo` took both resets into each side's reset synchronizer, so a reset
of one side cleared the other side's pointers and flags between that side's
clock edges. `tb_afifo` now asserts the other side's reset at eight phases of
the watched side's clock (from 1 ps after an edge to 1 ps before the next)
and logs every change of `rd_empty`, `rd_data` (while a word is shown),
`wr_full` and `wr_level`, which must fall on the side's own rising edge. Its
model allows a queued word to be read for 4 reader cycles after a flush
starts and lost after that, and nothing else to be lost, repeated or
reordered.

```
20 flushes, 138631 read side and 203403 write side output changes watched, 27 and 41 between edges
```

## Results

| Test | Before | After |
|---|---|---|
| `sim-ctl` | fails 10 of 162 checks | passes 162 |
| `tb_spi_cut` | fails `spi_cut_rest` and `spi_cut_held`, 2 of 2 each | passes |
| `tb_plant_spi_cut` | 4 of 6 checks caught, 2 not shown | 6 of 6 caught |
| `tb_reset_ctl` | passes | passes |
| `sim-out-afifo` | fails, 27 and 41 changes between edges | passes, 0 and 0, 4, 7 and 3 flushed words read |
| `sim-out-afifo-plant` | 8 of 8 plants caught | 8 of 8 caught |
| `planted-out` | passes | passes |

On the merge with 6999df6, `sim-ctl-plant`, `tb_smoke` and `tb_plant`
(773 s, 81 checks caught) passed too. In a trial merge with both fix
branches, whose RTL equals that of 6999df6, every top-level CI case,
`tb_plant`, `tb_xcheck`, `sim-ctl-plant` and `planted-out` passed. Before, every
top-level case other than `tb_spi_cut` passed at 81516d3, with `tb_plant`
in 669 s.

Scratch copies of the RTL, not committed, showed the checks that the fixed
RTL no longer trips. A FIFO whose read side ignores the write side's reset
fails the flushed-word bound 211 times, the empty flag 120 times and the
word order 80 times. Its mirror fails the full flag 219 times. An SPI target
that waits for a CS rise after every reset fails the ID read after power-up
and the frames begun one and five cycles after the reset.

Not run: the whole of `make test`, the netlist runs of `tb_spi_cut`, and
coverage. The PLL model keeps its outputs running while unlocked, so only
`sim-ctl` stops `ctl_clk` in a reset. No case tests the FIFO flush at the top
level, because the zero-delay top level shows nothing that `tb_afifo` cannot.
