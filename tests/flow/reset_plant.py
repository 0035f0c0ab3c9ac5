#!/usr/bin/env python3
"""Copy of a synthesized netlist in which the stage after a named first stage
takes the first stage's reset, as a reset synchronizer that the other clock
clears whole would."""
import json
import sys

netlist, prefix, out = sys.argv[1:4]
with open(netlist) as f:
    design = json.load(f)
top = design["modules"]["jc_top"]
cells = top["cells"]

firsts = [name for name in cells if name.startswith(prefix) and cells[name]["type"] == "TRELLIS_FF"]
if len(firsts) != 1:
    sys.exit(f"expected one flop named {prefix}*, found {len(firsts)}")
first = cells[firsts[0]]
q = first["connections"]["Q"][0]
nexts = [name for name, cell in cells.items()
         if cell["type"] == "TRELLIS_FF" and cell["connections"].get("DI") == [q]]
if len(nexts) != 1:
    sys.exit(f"expected one stage after {firsts[0]}, found {len(nexts)}")
cells[nexts[0]]["connections"]["LSR"] = list(first["connections"]["LSR"])
print(f"planted: {nexts[0]} takes the reset of {firsts[0]}")
with open(out, "w") as f:
    json.dump(design, f)
