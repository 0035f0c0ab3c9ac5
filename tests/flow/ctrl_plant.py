"""Copy of a synth_ecp5 netlist in which N flops without a reset each get a
synchronous reset of their own (a new net), for the control set check."""
import json
import sys

src, count, dst = sys.argv[1], int(sys.argv[2]), sys.argv[3]
with open(src) as f:
    netlist = json.load(f)
top = netlist["modules"]["jc_top"]
bits = [b for net in top["netnames"].values() for b in net["bits"] if isinstance(b, int)]
fresh = max(bits) + 1
planted = 0
for name, cell in sorted(top["cells"].items()):
    if planted == count:
        break
    if cell["type"] == "TRELLIS_FF" and not isinstance(cell["connections"].get("LSR", ["0"])[0], int):
        cell["connections"]["LSR"] = [fresh]
        cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
        top["netnames"]["planted_reset_%d" % planted] = {"bits": [fresh], "hide_name": 0}
        fresh += 1
        planted += 1
if planted != count:
    sys.exit(f"only {planted} flops without a reset")
with open(dst, "w") as f:
    json.dump(netlist, f)
