# First whole-image implementation attempt

The goal was to place and route the whole image once for the LFE5U-85F,
CABGA756, speed grade 8. It did not get past packing: the design needs far more
LUT sites than the device has, so no placement, routing or timing figures
exist for it yet.

## Flow

```
make pnr SEED=1
  flow/synth.sh build/impl/synth        # read_slang ...; synth_ecp5 -top jc_top -nowidelut
  flow/pnr.sh build/impl/synth build/impl/seed1 1
      # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed 1
      #   --lpf constraints/jc_top.lpf --report --detailed-timing-report --write
  python3 flow/impl_report.py build/impl/synth build/impl/seed1
      # utilization, every clock against its constraint, flow/cdc_check.py
```

Each stage is redone when the content of its inputs changes (hash of the
sources, script and options), not their dates.

## Runs

| Run | Design | Outcome |
|---|---|---|
| Trial 1 | Top level with the output units real and the rest as stand-ins | Routed, every clock met. The crossing check failed on 4,999 paths through the UDP descriptor queue's distributed RAM. |
| Trial 2 | Same, after the check fix | Routed, every clock met, crossing check passes. Group logic was removed by synthesis, because the estimator stand-in never reads a buffer. |
| Whole image, 0695107 | Every unit real, no stand-ins | Synthesized (1,279 s flat). Packing asks for 146,259 TRELLIS_COMB of 83,640 (175%). Not placed. |
| Whole image, CI run before 88870fa | Area-lean groups, first estimator | Packing asks for 126,476 TRELLIS_COMB (151%), 71,433 FF (85%), 148 DP16KD, 112 MULT18X18D. Not placed. |
| Whole image, CI run at 88870fa | Area-lean groups and estimator | Synthesis 78,429 LUT4 and 11,007 CCU2C. Packing asks for 108,748 TRELLIS_COMB (130%) and 73,689 FF (88%). Not placed. |

The trials only exercised the flow. The crossing check had followed the RAM's
write data back to the write-side registers, so it saw every stored word as a
crossing through logic. It now stops at a distributed RAM's read port and lists
RAM-held crossings by write clock, and its self-test covers that path.

## Whole image against the device

From the flat synthesis and the packer at 0695107 (`runs/synth-units.md`):

| Resource | Needed | Device | Plan |
|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 146,259 | 83,640 | 51,800 |
| Flip-flops | 76,889 | 83,640 | |
| DP16KD | 148 | 208 | 155 |
| MULT18X18D | 112 | 156 | 112 |

| Unit (hierarchical synthesis) | LUT4 + CCU2C each | Plan LUTs each |
|---|---|---|
| `jc_rls`, 8 instances | 11,340 + 1,311 | 2,700 |
| `jc_group`, 8 instances, at 0695107 | 2,750 + 745 | 2,300 |
| `jc_group`, 8 instances, area-lean version merged after | 2,281 TRELLIS_COMB out of context | 2,300 |

The estimator is the cause. Eight instances need about 112,000 LUT sites on
their own. Its state (P, taps and spectrum sums of four chains, about 800 bits
each) rotates in flip-flop rings, because one EBR port moves 36 bits a cycle
and an update needs 46 each way, and nearly every step of the update has its
own rounder, shifter or saturator. The extraction is not built yet and will add
to it.

## What was not run

- Placement, routing, timing and hold of the whole image, the four-seed
  release set and the routed crossing check on the real design.
- The placement picture of the whole image, for the same reason.

## Next

The area work on the estimator took it from 12,828 to 10,021 cells per
instance on the same numerics and the same bit-exact smoke test
(`runs/rls-lean.md`), which is still about four times its budget. The next
attempt needs a different multiplier lane plan or the DSP slices' adders. The
image is placed and routed as soon as it fits.
