#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter

# UNITS
# Instances of jc_top, by module name, in the order of the partition.
UNITS = [
    ("jc_clocks", "Clocks and resets"),
    ("jc_reset_leaf", "Reset leaves, one per unit"),
    ("jc_link_rx", "Link receiver and deframer"),
    ("jc_group", "Group: window buffers, scheduler"),
    ("jc_group_share", "Lag correlator shared by groups p and p + 4"),
    ("jc_rls", "RLS estimator wrapper, group 7 with its own core"),
    ("jc_rls_pipe", "Shared RLS pipeline, groups 0 to 6"),
    ("jc_extract_queue", "Request queue of the shared extraction"),
    ("jc_extract", "Shared extraction"),
    ("jc_collect", "Record collector"),
    ("jc_cor_tx", "Correction transmitter"),
    ("jc_udp_tx", "UDP streamer"),
    ("jc_ctl", "Control unit"),
]

COLUMNS = [
    ("LUT4", ["LUT4"]),
    ("CCU2C", ["CCU2C"]),
    ("FF", ["TRELLIS_FF"]),
    ("DPR16X4", ["TRELLIS_DPR16X4"]),
    ("DP16KD", ["DP16KD", "PDPW16KD"]),
    ("MULT18X18D", ["MULT18X18D"]),
]


def base(name):
    return name.lstrip("\\").split("$", 1)[0]


def flatten(modules, name, memo):
    """Leaf cells of one module with every submodule expanded."""
    if name in memo:
        return memo[name]
    total = Counter()
    for cell, count in modules[name]["num_cells_by_type"].items():
        key = "\\" + cell if "\\" + cell in modules else cell
        if key in modules:
            for leaf, n in flatten(modules, key, memo).items():
                total[leaf] += n * count
        else:
            total[cell] += count
    memo[name] = total
    return total


def columns(cells):
    return [sum(cells.get(c, 0) for c in types) for _, types in COLUMNS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json")
    parser.add_argument("--top", default="jc_top")
    args = parser.parse_args()

    try:
        with open(args.stat_json) as f:
            modules = json.load(f)["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.stat_json}: {error}")
        return 1

    top = "\\" + args.top
    if top not in modules:
        print(f"FAIL {args.stat_json}: no module {args.top}")
        return 1

    # Instances under the top, by unit
    memo = {}
    per_unit = {module: [] for module, _ in UNITS}
    glue = Counter()
    for cell, count in modules[top]["num_cells_by_type"].items():
        key = "\\" + cell
        if key in modules and base(cell) in per_unit:
            per_unit[base(cell)] += [flatten(modules, key, memo)] * count
        elif key in modules:
            print(f"FAIL {args.stat_json}: submodule {cell} of {args.top} belongs to no unit")
            return 1
        else:
            glue[cell] += count

    missing = [module for module, instances in per_unit.items() if not instances]
    if missing:
        print(f"FAIL {args.stat_json}: no instance of {', '.join(missing)}")
        return 1

    # Table
    header = ["Unit", "Module", "Instances"] + [name for name, _ in COLUMNS]
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    total = [0] * len(COLUMNS)
    for module, label in UNITS:
        instances = per_unit[module]
        each = [columns(cells) for cells in instances]
        sums = [sum(values) for values in zip(*each)]
        total = [a + b for a, b in zip(total, sums)]
        if len(instances) > 1:
            low = [min(values) for values in zip(*each)]
            high = [max(values) for values in zip(*each)]
            cells = [f"{s:,} ({lo:,} to {hi:,} each)" if lo != hi else f"{s:,} ({lo:,} each)"
                     for s, lo, hi in zip(sums, low, high)]
        else:
            cells = [f"{s:,}" for s in sums]
        print(f"| {label} | `{module}` | {len(instances)} | " + " | ".join(cells) + " |")
    glue_columns = columns(glue)
    total = [a + b for a, b in zip(total, glue_columns)]
    print(f"| Top-level cells | `{args.top}` | 1 | " + " | ".join(f"{v:,}" for v in glue_columns) + " |")
    print(f"| Total | | | " + " | ".join(f"**{v:,}**" for v in total) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
