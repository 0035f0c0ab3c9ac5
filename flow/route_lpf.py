"""Constraint file of the timing stage: the project's LPF followed by one
FREQUENCY NET line for every clock of the placement log.

usage: route_lpf.py PLACE_LOG ROUTED_JSON LPF > route.lpf

A routed netlist that is read without packing keeps no clock constraint that
the packer derived through a PLL, so each clock's frequency is taken from the
placement log's timing summary ("Max frequency for clock 'NET': ... (PASS|FAIL
at F MHz)"). A clock that the routed netlist does not hold, a clock at the
default 12 MHz, or a log without clocks is an error."""
import json
import re
import sys

place_log, routed, lpf = sys.argv[1:4]
clocks = {}
for line in open(place_log, errors="replace"):
    m = re.search(r"Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", line)
    if m:
        clocks[m.group(1)] = m.group(2)
errors = []
if not clocks:
    errors.append(f"{place_log}: no clock frequency summary")
design = json.load(open(routed))
nets = set()
for module in design["modules"].values():
    nets.update(module.get("netnames", {}))
for name, mhz in sorted(clocks.items()):
    if name not in nets:
        errors.append(f"clock net {name} of the placement log is not in {routed}")
    if float(mhz) == 12.0:
        errors.append(f"clock net {name} has only the default 12 MHz constraint")
if errors:
    for e in errors:
        print("route_lpf:", e, file=sys.stderr)
    sys.exit(1)
sys.stdout.write(open(lpf).read())
print("# Clock constraints derived by the packer, from the placement log (flow/route_lpf.py)")
for name, mhz in sorted(clocks.items()):
    print(f'FREQUENCY NET "{name}" {mhz} MHz;')
