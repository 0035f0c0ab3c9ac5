"""Fails when an output port of a Yosys JSON netlist has a bit that nothing
drives: no cell output, no input port and no constant 0 or 1. The netlist
testbench reads internal buses through output ports made before synthesis, and
a register that synthesis removed leaves its port open, which the simulation
would read as a constant without a word."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_driven.py NETLIST.json TOP")
try:
    design = json.load(open(sys.argv[1]))
    module = design["modules"][sys.argv[2]]
except (OSError, ValueError, KeyError) as err:
    sys.exit(f"check_driven: cannot read module {sys.argv[2]} of {sys.argv[1]}: {err}")

driven = set()
for port in module["ports"].values():
    if port["direction"] in ("input", "inout"):
        driven.update(b for b in port["bits"] if isinstance(b, int))
for cell in module["cells"].values():
    directions = cell.get("port_directions", {})
    for name, bits in cell["connections"].items():
        if directions.get(name) == "output":
            driven.update(b for b in bits if isinstance(b, int))

outputs = 0
open_bits = []
for name, port in module["ports"].items():
    if port["direction"] != "output":
        continue
    for index, bit in enumerate(port["bits"]):
        outputs += 1
        if bit in ("0", "1"):
            continue
        if bit == "x" or bit == "z" or bit not in driven:
            open_bits.append(f"{name}[{index}]")

if outputs == 0:
    sys.exit("check_driven: no output ports")
if open_bits:
    print(f"FAIL: {len(open_bits)} of {outputs} output bits have no driver: " + ", ".join(open_bits[:20]))
    sys.exit(1)
print(f"PASS: all {outputs} output bits driven")
