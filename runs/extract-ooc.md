# jc_extract out of context

The shared extraction unit is synthesized alone and placed and routed out of
context on the LFE5U-85F, CABGA756, speed grade 8, with its clock constrained
to 123 MHz, a third above the 92.16 MHz of `est_clk`. Its eight request inputs
are distinct ports here, so the request multiplexer is a full 8:1 on 314 bits.
In the image, groups 0 to 6 offer on the shared pipeline's wires and the
multiplexer reduces to two inputs (see the last section).

```
make est-extract-ooc EXT_OOC_SEED=<n>
  yosys: read_slang rtl/common/jc_pkg.sv rtl/est/jc_rls_pkg.sv rtl/est/jc_extract.sv --top jc_extract
         -G ROM_FILE="rtl/est/jc_extract_rom.hex"; synth_ecp5 -top jc_extract -json build/extract/ooc/jc_extract.json
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --placer static --seed <n>
    --json build/extract/ooc/jc_extract.json --report build/extract/ooc/report.json
```

## Result

All four seeds meet 123 MHz at 2d5c108. At 0cb142e, which fixes a rounding
that Yosys read differently from the simulators, seeds 1 and 3 were run again
and meet it too (131.27 and 131.08 MHz, 4,565 COMB cells); seeds 2 and 4 were
not rerun. nextpnr exits with an error when the clock fails, so the target
fails the make run.

| Seed | Achieved | TRELLIS_COMB | FF | EBR (DP16KD) | MULT18X18D |
|---|---|---|---|---|---|
| 1 | 131.23 MHz | 4,566 | 1,248 | 1 | 0 |
| 2 | 131.70 MHz | 4,566 | 1,248 | 1 | 0 |
| 3 | 130.34 MHz | 4,566 | 1,248 | 1 | 0 |
| 4 | 133.07 MHz | 4,566 | 1,248 | 1 | 0 |

```
Info: Max frequency for clock 'clk': 131.23 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'clk': 131.70 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'clk': 130.34 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'clk': 133.07 MHz (PASS at 123.00 MHz)
```

Yosys maps the unit to 3,630 LUT4, 387 CCU2C, 290 PFUMX, 33 L6MUX21, 1,248
flip-flops and one DP16KD, which holds the 512 x 36 ROM with its output
register. The slowest path left (seeds 1 and 3) runs from the divider's
quotient through the raw delay's clamp to 3,967 and the column fraction bit
into the gain lane's accumulator.

## Runs

Each row is one unit run at seed 1 unless noted. The earlier rows were taken
on the commits named, with the same command.

| Commit | Change | COMB | FF | Seed 1 | Other seeds |
|---|---|---|---|---|---|
| 63b3035 | First engine, registered pick | 4,746 | 1,096 | 108.35 MHz | |
| 98dab27 | Shift amount, quarter-turn tests and replay directions in registers, fraction and output sums a cycle ahead | 4,797 | 1,201 | 124.24 MHz | |
| e4360af | Pick in the offer's own cycle | 8,834 | 1,197 | not finished | |
| 8acb35e | Registered pick again | 4,797 | 1,201 | 124.24 MHz | 121.33 (2), 122.46 (3) |
| 351aadd | Operand controls registered from the next state | 4,606 | 1,212 | 128.88 MHz | 127.13 (2), 125.98 (3), 121.08 (4) |
| 76db4f7 | Controls take E_SCALE's values while idle | 4,628 | 1,212 | 129.85 MHz | 126.69 (2), 124.35 (3), 124.52 (4) |
| d79df2b | ROM output register | 4,598 | 1,248 | 135.72 MHz | 131.10 (2), 123.46 (3), 130.82 (4) |
| 2d5c108 | Request copy loads in every idle cycle | 4,566 | 1,248 | 131.23 MHz | 131.70 (2), 130.34 (3), 133.07 (4) |
| 52bc05e | Take registered, acknowledgement a cycle later, multiplexer on the decoded pick (`runs/extract-take.md`) | 4,557 | 1,249 | 127.55 MHz | 135.87 (2), 126.42 (3), 130.40 (4) |
| 0cb142e | Rounding carry of t1 as a concatenation (netlist fault, see `runs/extract-tb.md`) | 4,565 | 1,248 | 131.27 MHz | 131.08 (3) |

The first engine was limited by the step count decoded into the shift amount
and the micro-rotation direction, in front of the shifters and the x adder.
With those in registers the limit moved to the three adders in a row that
formed the fraction's sign, its rounding and the delay sum, and forming those
during the phase product fixed it.

At e4360af the pick moved into the offer's own cycle, so that an estimator's
ring output could be taken in the one cycle it holds a chain. Synthesis then
copied the round-robin logic into each of the 314 data bits of the request
multiplexer, 7,882 LUT4 against 3,810 with a registered pick. The run's
placement did not finish before a later run replaced its build folder, and the
area alone decided against it. The registered pick came back at 8acb35e, and the
estimators now raise `req_valid` one cycle before their data is valid.

At 8acb35e and 351aadd the limits were the state decoding in front of the
x and y operand multiplexers, and then the acknowledgement `take`, which fed
the next-state logic of the registered controls and the enables of the request
copy. At d79df2b the block RAM's output delay (4.1 ns) into the lane
subtractors was the limit of seeds 3 and 4, and the output register fixed it
for one cycle more a chain.

## Request multiplexer in the image

The same unit with groups 0 to 6 on one request bus and group 7 on another, as
the top level wires them since the shared pipeline, was synthesized through a
small wrapper (not committed). At 351aadd it took 2,423 LUT4 and 389 CCU2C,
against 3,654 LUT4 with eight distinct requesters, because synthesis merges the
seven identical inputs. It was not placed.

## Not run

The unit has not been placed inside the whole image, which does not fit the
device. Hold timing is not reported by nextpnr-ecp5.
