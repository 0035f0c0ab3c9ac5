# Area of the shared pipeline

At 554de45 `jc_rls_pipe` packed into 15,153 LUT sites out of context. Apart
from the fifteen `jc_rls_shift` instances, much of it was shifting and
selecting in front of carry chains: the `π18` and gain roundings, the
forgetting shifts by `m - 10` of the nine P words and three spectrum sums,
the `γ` scaling, the P update's source words and the lag move of the taps.
Each of these ends in a LUT stage whose output only feeds a carry chain, and
the chain's LUT had inputs to spare.

We moved that last stage into the chain. `jc_rls_pipe_pick_add` forms
`a + (pick ? far : near) + carry_in` with the choice in each bit's LUT (near
on D and the pick on C, so the LUT's low quarter is `a` and the generate term
stays right). A shifter in front of it loses its last stage:

- `π18` and the gain roundings shift by the even part of the amount, and the
  chain takes the odd place, with the bit below the result as carry in.
- `γ` adds `{q, 0}` shifted right by 0 or by `quad_down + 1`, one amount
  decoded in cycle 8, where it used to choose between `q << 1` and
  `q >>> quad_down` behind the shifter.
- The forgetting of `M` and of the spectrum gates the step in the first place
  of its shift and takes the step of four on the chain. The spectrum adds the
  complement and a carry in.
- Each tap adds its step to its own old value or, on a lag move, to a
  neighbour's. A slot that does not run resets its step register and a
  cleared tap resets its cycle 26 register, which needs no LUT.

The P update's source words are chosen from picks registered in cycle 23,
including the comparison of the two diagonals whose larger value a lag move
takes. The two 36-bit `larger` registers and their multiplexers are gone, and
cycle 24 only ORs the chosen words.

Every function, latency and interface is unchanged. A further cut of the P
and tap operands was tried and taken out again (below).

## Commands

    yosys: read_slang -v cells_bb.v jc_rls_pkg.sv jc_rls_add.sv jc_rls_shift.sv jc_rls_pipe_delay.sv
             jc_rls_pipe_add.sv jc_rls_pipe_pick_add.sv jc_rls_pipe_mul.sv jc_rls_pipe.sv
             --top jc_rls_pipe -G SEED_FILE=...
           synth_ecp5 -nowidelut -top jc_rls_pipe -json jc_rls_pipe.json; stat
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --json jc_rls_pipe.json
    make est-pipe-ooc                                  # timing, seed 1
    make est-pipe-lockstep PIPE_LOCKSTEP_REF=554de45   # against the pipeline of 554de45

The pipeline has one instance and no parameter that `jc_top` sets, so the
figures are also those of the image's share.

## Results

Out of context, one instance, Yosys 0.69 with `-nowidelut` and nextpnr's
pack:

| Figure | 554de45 | 346db2b | de98482 | cb206fe |
|---|---|---|---|---|
| LUT4 | 9,815 | 8,479 | 8,423 | 8,273 |
| CCU2C | 2,350 | 2,361 | 2,360 | 2,345 |
| TRELLIS_DPR16X4 | 0 | 0 | 0 | 0 |
| Flip-flops | 18,248 | 18,198 | 18,195 | 18,195 |
| TRELLIS_COMB | 15,153 | 13,831 | 13,775 | 13,593 |
| DP16KD, MULT18X18D | 26, 92 | 26, 92 | 26, 92 | 26, 92 |

The 1,378 sites of de98482 came from the roundings and forgetting (795), the
P sources (316), the taps (211) and the `γ` scaling (56). The first three
were measured one after the other in the tree that became 346db2b. The tree
from ca043bb on has de98482's logic. In every column the pack adds 630 to 640
sites to LUT4 plus twice CCU2C, one carry cell at the start of each of the
pipeline's 159 chains.

`make est-pipe-ooc` at de98482, and again at df23748 and ca043bb with the
same logic (default synthesis, seed 1, 6 to 7 minutes, the same figures each
time):

    Info:        TRELLIS_COMB:   14118/  83640    16%
    Info:          TRELLIS_FF:   18195/  83640    21%
    Info: Max frequency for clock 'clk': 134.81 MHz (PASS at 123.00 MHz)

against 133.64 MHz at cbf8382, the same pipeline as 554de45
(`runs/place-cbf8382.md`). The critical path was the reciprocal's seed
address, from `gamma_c11` through the leading one and the mantissa shift into
the seed block RAM (7.42 ns, 5.55 ns of routing), which none of the changes
touched.

## The operand roundings (cb206fe, reverted)

`p_op` and `h_op` add the half below the upper 18 bits and clamp. That sum
only saturates when the upper bits are 2^17 - 1, where the clamp gives them
back unchanged, so cb206fe dropped the half there and the clamp with it (all
2^19 inputs give `sat_op19`'s value in a short script). It saved 182 more
sites (TRELLIS_COMB 13,593, LUT4 8,273, CCU2C 2,345) and passed every check
below, but `make est-pipe-ooc` failed seed 1 after 16 minutes:

    Info:        TRELLIS_COMB:   13951/  83640    16%
    ERROR: Max frequency for clock 'clk': 121.23 MHz (FAIL at 123.00 MHz)

The path is the same seed address, with 6.38 ns of routing in 8.25 ns. The
placement differs from de98482's (213,000 against 168,000 of wire length
after the refinement), and the changed roundings are not on the path. Seed 2
was stopped after 14 minutes of routing with 231 arcs left, and seed 3 was
not run. Since the cut could not be shown to keep the timing, ca043bb takes
it out. The figures of this section are cb206fe's, the rest de98482's.

## In the image

The flat image of `make test-synth-top` at df23748 (de98482's logic) and at
cb206fe against `flow/synth.sh build/impl/synth` at 554de45, all Yosys 0.69
with `-nowidelut` on the same sources. The pipeline's share is the cells named
`rls_pipe.*`. LUT sites count a LUT4 as one, a CCU2C as two and a
TRELLIS_DPR16X4 as four, before nextpnr's carry feed-in cells, since the
whole image was not packed.

| Figure | 554de45 | df23748 | cb206fe |
|---|---|---|---|
| LUT4 | 46,154 | 44,896 | 44,757 |
| CCU2C | 6,300 | 6,323 | 6,314 |
| TRELLIS_DPR16X4 | 774 | 774 | 774 |
| Flip-flops | 57,891 | 57,838 | 57,838 |
| LUT sites | 61,850 | 60,638 | 60,481 |
| LUT sites in `rls_pipe.*` | 14,795 | 13,626 | 13,511 |
| Flip-flops in `rls_pipe.*` | 17,355 | 17,296 | 17,295 |

At df23748 the image keeps 1,169 of the 1,372 sites (LUT4 plus twice CCU2C)
that the pipeline saves alone, so the removed logic was present in the flat
image too, and 1,212 sites in all.

## Delay lines in block RAM

The flip-flop delay lines hold about 4,000 flip-flops. We tried four of them
(`u_samples_c14`, `u_pi18_c16`, `u_lag_one_c23` and `u_late_c20`) in the
delay module's block style on de98482:

| Figure | Flip-flops | Block RAM |
|---|---|---|
| Flip-flops | 18,195 | 15,544 |
| TRELLIS_COMB | 13,775 | 13,859 |
| DP16KD | 26 | 36 |

The trade removes 2,651 short nets but adds 84 LUT sites for the ring
counters, ten block RAMs that need floorplan sites, and 338 bits of data
routed to and from the block RAM rows. The image's flip-flops
(57,891 of 83,640) are not what limits it, so we did not take it.

## Checks

Run with `make TEST_JOBS=2 test-NAME` unless a make target is named. The RTL
of ca043bb is that of 2f46990 and de98482 with comments, so the runs at those
commits and at df23748 stand for it. cb206fe passed the same checks, except
the timing above.

| Check | de98482 to 2f46990 | cb206fe |
|---|---|---|
| `lint-pipe`, `lint-top`, `est-pipe-add`, `est-pipe-mul` | pass | pass |
| `est-pipe-random`, `est-pipe-diff`, `planted-faults` | pass | pass |
| `synth-top` | pass | pass |
| `tb_smoke`, `tb_burst_excite`, `tb_lag_move` | pass | pass |
| `make est-pipe-live` | pass, 2,000,000 cycles | pass |
| `make est-pipe-long` | pass, seeds 2 to 4, 19,999,873 `tail_p` comparisons each | pass |
| `make est-pipe-lockstep` | pass, planted reference caught in cycle 153 | pass, the same |
| `make est-pipe-ooc` | 134.81 MHz, seed 1 | 121.23 MHz, seed 1 |

At ca043bb itself `lint-pipe`, `est-pipe-random`, the lockstep's RTL run of
400,000 cycles of random slots and `est-pipe-ooc` (134.81 MHz, seed 1) were
repeated.

| Lockstep run against 554de45 | Cycles compared |
|---|---|
| RTL, `cycles=2000000 require=1` | 2,000,000 |
| RTL, seed 2 | 2,000,000 |
| RTL, seed 7, 60% random slots | 400,000 |
| RTL, seed 5, settings taken between jobs | 600,000 |
| RTL, seed 5, settings written at any time | 300,000 |
| Netlist with the carry cells | 300,000 |
| Netlist, seed 7, 60% random slots | 100,000 |

`est-pipe-netlist` and the whole-image pack, placement and routing were not
run. The lockstep covers the first with its netlist runs. Seeds 2 and 3 of
`est-pipe-ooc` were not run at de98482, because seed 1 passed.
