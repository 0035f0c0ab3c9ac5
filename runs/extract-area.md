# Extraction area

We cut the area of the shared extraction path (`jc_extract_queue` and
`jc_extract` with one requester, as `jc_top` joins them) without changing any
result, acknowledgement or cycle. The start is d5cf7c6 and the end cdde88f.

## Measurements

Every figure below is from Yosys 0.69 (`synth_ecp5 -nowidelut`, then `stat`).
A LUT site is one LUT4, two per CCU2C and four per DPR16X4, as nextpnr packs
them, without the packer's extras. The units alone were synthesized with the
parameters they have in `jc_top`:

    read_slang rtl/common/jc_pkg.sv rtl/est/jc_rls_pkg.sv rtl/est/jc_extract.sv --top jc_extract \
      -G REQUESTERS=1 -G ROM_FILE="rtl/est/jc_extract_rom.hex"
    read_slang rtl/common/jc_pkg.sv rtl/est/jc_rls_pkg.sv rtl/est/jc_extract_queue.sv --top jc_extract_queue \
      -G REQUESTERS=8

Alone, the queue has eight distinct request buses. In the image, groups 0 to 6
offer the shared pipeline's ring output on the same wires, and bits 2:0 of the
taps are zero. We also synthesized the pair flat under a wrapper that ties the
inputs in that way (the wrapper is not in the repository). The whole image
is `make test-synth-top`.

| Netlist | Commit | LUT4 | CCU2C | FF | LUT sites |
|---|---|---|---|---|---|
| `jc_extract` alone | d5cf7c6 | 2,080 | 387 | 1,236 | 2,854 |
| `jc_extract` alone | cdde88f | 1,809 | 222 | 1,260 | 2,253 |
| `jc_extract_queue` alone | d5cf7c6 | 2,124 | 9 | 879 | 2,142 |
| `jc_extract_queue` alone | cdde88f | 2,011 | 9 | 725 | 2,029 |
| Queue, inputs tied, flat | d5cf7c6 | 781 | 9 | 861 | 799 |
| Queue, inputs tied, flat | cdde88f | 677 | 9 | 707 | 695 |
| Queue and unit, inputs tied, flat | d5cf7c6 | 2,843 | 396 | 2,079 | 3,635 |
| Queue and unit, inputs tied, flat | cdde88f | 2,501 | 231 | 1,949 | 2,963 |
| Whole image | d5cf7c6 | 51,723 | 7,058 | 61,031 | 68,391 |
| Whole image | 3be48ab | 51,414 | 6,963 | 60,852 | 67,892 |
| Whole image | 401feb4 | 51,412 | 6,875 | 60,901 | 67,714 |
| Whole image | cdde88f | 51,327 | 6,879 | 60,901 | 67,637 |

The whole image has 638 DPR16X4 at every commit, counted in its LUT sites.
The figures at d5cf7c6 and 3be48ab are from `flow/synth.sh`, which runs the
same Yosys commands as `test-synth-top`. Over the whole image the cut is 754
LUT sites (396 LUT4 and 179 CCU2C), 1.1% of the image. It does not add up
exactly from the units: between 3be48ab and 401feb4 the unit alone lost 225
LUT sites and the image 178.

`make synth-units` at cdde88f (hierarchy kept, wide multiplexers allowed)
counts 2,013 LUT4, 9 CCU2C and 725 FF for the queue and 2,128 LUT4, 222 CCU2C
and 1,260 FF for the unit. It was not run at d5cf7c6.

The queue alone overstates its cost by about 1,300 LUT4. Flat synthesis
already reduces the eight-way selection of the request to a choice between the
pipeline's ring output and group 7's own core. Selecting between the two once
in the RTL gave 783 LUT4 in the tied wrapper against 781, so we kept the
queue's ports as they are.

## Changes

Unit (`jc_extract`, alone, REQUESTERS=1):

| Commit | Change | LUT4 | CCU2C | FF | LUT sites |
|---|---|---|---|---|---|
| d5cf7c6 | start | 2,080 | 387 | 1,236 | 2,854 |
| 6f9cce6 | constant pick for one requester, carry chains that did no arithmetic | 1,914 | 282 | 1,211 | 2,478 |
| 88063df | rounding terms start the accumulator | 1,919 | 258 | 1,187 | 2,435 |
| 9d9380a | one-hot operand select, gain correction in the octave adder | 1,879 | 258 | 1,187 | 2,395 |
| 401feb4 | D = c - a in the CORDIC adders | 1,809 | 222 | 1,260 | 2,253 |

- The pick register of a single requester stayed at zero, but synthesis did
  not find that and gated all 314 bits of the request copy with it.
- The angle step, the quarter turns and the compares with constants,
  `RHO_MAX`, `RAW_MAX` and the table steps were carry chains. They are now
  one signed-table adder and logic on the top bits.
- The accumulator starts at `GAIN_K14` for a rounded-up t1 and at 128 << 12
  for the phase product, in place of two adders.
- D is formed by the CORDIC adders in `E_DIFF`, where they only loaded it, so
  its two 36-bit subtractors and the multiplexers in front of `a_re` and
  `a_im` go, for 72 more flip-flops (`c_re`, `c_im`).

Queue (tied wrapper, flat):

| Commit | Change | LUT4 | CCU2C | FF | LUT sites |
|---|---|---|---|---|---|
| d5cf7c6 | start | 781 | 9 | 861 | 799 |
| 3be48ab | `no_rw_check` on the entry RAM | 703 | 9 | 707 | 721 |
| cdde88f | round-robin pick by constant compares | 677 | 9 | 707 | 695 |

Without `no_rw_check`, Yosys kept read-first behaviour on a same-word
collision of the RAM's two processes, with a bypass register and a 72-bit
multiplexer. The read side only uses words of whole entries and the queue
cannot fill, so no word it uses is written in the cycle it is read. This
rests on the queue never filling. Simulation cannot show the difference,
because the attribute only affects the mapping.

On main the bypass is kept (3be48ab reverted at merge): nothing tests or
proves that the queue never wraps onto an entry being read, so the queue
carries the 78 LUT4 and 154 FF of the bypass again, and the image's cut is
about 676 LUT sites rather than 754.

## Checks

- Yosys `equiv_make`, `equiv_simple -seq 2` and `equiv_induct -seq 2` prove
  6f9cce6's unit equal to d5cf7c6's in every register and output at
  REQUESTERS=8, and at REQUESTERS=1 once `sat -tempinduct` has proved that
  the old pick and last registers stay at zero. A copy with one saturation
  constant changed fails the same proof.
- The later unit commits change registers inside a product or a sequence, so
  induction on matched registers does not apply. Each was run in Verilator
  in lockstep with the commit before it, with random requests, zero and small
  taps and random resets, comparing `req_ack`, `res_valid` and `res` every
  cycle: 3,000,000 cycles at REQUESTERS=1 (20,158 results, 3,702 of them
  void) and at REQUESTERS=8, no difference. The lockstep bench is not in
  the repository. It caught a first version of 9d9380a, whose masked
  operand made an arithmetic shift logical.
- The new `after()` of the queue equals the old one for every input at
  REQUESTERS=8 and 1 (`equiv_simple` of the two functions).
- At cdde88f, with `make -j2 TEST_JOBS=2`: lint-est, lint-extract,
  est-extract, est-extract-queue, est-extract-queue-rounds, est-extract-elab,
  est-smoke, est-jobseq, est-load-bad, planted-faults, lint-top, synth-top,
  tb_smoke, tb_burst_excite, tb_lag_move, tb_reset_est and tb_lag_limit all
  pass.

`make est-extract-ooc` (eight requesters, `synth_ecp5` with the wide
multiplexers, nextpnr static placer, seed 1, 123 MHz) gives:

| Commit | TRELLIS_COMB | FF | Max frequency |
|---|---|---|---|
| d5cf7c6 | 4,557 | 1,249 | 127.55 MHz |
| cdde88f | 4,265 | 1,276 | 127.63 MHz |

```
Info: Max frequency for clock 'clk': 127.55 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'clk': 127.63 MHz (PASS at 123.00 MHz)
```

## Not done

- The cut is 754 LUT sites in the image at cdde88f, about 676 with the
  bypass kept on main, short of 800.
  What is left in the queue is the two-way choice of the request (one LUT a
  bit) and the five-way word multiplexer of its write port. In the unit, the
  CORDIC operands take about 330 LUT4 each.
- The image was not packed, placed or routed.
