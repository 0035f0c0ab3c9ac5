#!/usr/bin/env python3
import re
import sys

# Cell types counted in the summary, as synth_ecp5 names them
GROUPS = {
    "LUT4": ["LUT4"],
    "carry cells (CCU2C)": ["CCU2C"],
    "flip-flops (TRELLIS_FF)": ["TRELLIS_FF"],
    "distributed RAM (TRELLIS_DPR16X4)": ["TRELLIS_DPR16X4"],
    "EBR (DP16KD, PDPW16KD)": ["DP16KD", "PDPW16KD"],
    "multipliers (MULT18X18D)": ["MULT18X18D"],
    "ALU54B": ["ALU54B"],
    "PLL (EHXPLLL)": ["EHXPLLL"],
}


def main(path):
    with open(path) as f:
        log = f.read()
    if "End of script" not in log:
        print(f"FAIL {path}: Yosys did not finish")
        return 1

    # The last statistics block covers the flattened top after synth_ecp5. Its
    # hierarchy count includes the cells that Yosys lists as submodules.
    blocks = re.split(r"Printing statistics\.", log)
    top = re.search(r"=== jc_top ===(.*?)(?:\n\d+\.\d+\. |\Z)", blocks[-1], re.S)
    if len(blocks) < 2 or not top:
        print(f"FAIL {path}: no statistics section for jc_top")
        return 1
    section = top[1].split("Count including submodules.")[-1]
    counts = {}
    for number, name in re.findall(r"^\s+(\d+)\s+(?:[\d.]+\s+)?\$?([A-Za-z_]\w*)\s*$", section, re.M):
        counts[name] = int(number)
    if "cells" not in counts:
        print(f"FAIL {path}: no cell count for jc_top")
        return 1

    for label, cells in GROUPS.items():
        print(f"{label:36s} {sum(counts.get(c, 0) for c in cells):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
