"""Rough setup paths of one clock in a placed netlist.

nextpnr-ecp5 prints its critical paths only after routing, so this walks the
placed netlist (written with --no-route --write) itself. Delays are a coarse
model, not the device's: 0.45 ns a LUT, 0.1 ns a carry step, 0.5 ns
clock-to-output of a flip-flop, 3.8 ns of a multiplier with registered inputs,
2.8 ns of a block RAM, and 0.06 ns per tile of Manhattan distance beyond the
first five in each direction plus 0.36 ns a net. It ranks paths and names the
units at their ends; its figures are not timing results.

usage: place_paths.py PLACED.json CLOCK_NET [THRESHOLD_NS [SHOW]]
"""
import collections
import json
import re
import sys

sys.setrecursionlimit(200000)

path, clock = sys.argv[1], sys.argv[2]
threshold = float(sys.argv[3]) if len(sys.argv) > 3 else 9.5
show = int(sys.argv[4]) if len(sys.argv) > 4 else 10

top = json.load(open(path))["modules"]["top"]
cells = top["cells"]
if clock not in top["netnames"]:
    sys.exit(f"no net {clock} in {path}")
clock_bit = top["netnames"][clock]["bits"][0]

names = {}
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
            names[bit] = name

location = {}
for name, cell in cells.items():
    bel = cell["attributes"].get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if match:
        location[name] = (int(match.group(1)), int(match.group(2)))
if not location:
    sys.exit(f"{path} holds no placement")

driver = {}
for name, cell in cells.items():
    for port, direction in cell["port_directions"].items():
        for bit in cell["connections"].get(port, []):
            if isinstance(bit, int) and direction == "output":
                driver[bit] = (name, port)


def wire(a, b):
    if a not in location or b not in location:
        return 0.5
    dx = abs(location[a][0] - location[b][0])
    dy = abs(location[a][1] - location[b][1])
    return 0.06 * (6 + max(dx - 5, 0) + max(dy - 5, 0))


def clocked(cell, ports):
    return any((cell["connections"].get(p) or [None])[0] == clock_bit for p in ports)


arrival = {}
previous = {}


def output_arrival(name, port):
    key = (name, port)
    if key in arrival:
        return arrival[key]
    cell = cells[name]
    kind = cell["type"]
    arrival[key] = -1e9
    best, source = -1e9, None
    if kind == "TRELLIS_FF":
        best = 0.5 if clocked(cell, ["CLK"]) else -1e9
    elif kind == "MULT18X18D":
        best = 3.8 if clocked(cell, ["CLK0"]) else -1e9
    elif kind == "DP16KD":
        best = 2.8 if clocked(cell, ["CLKA", "CLKB"]) else -1e9
    elif kind == "TRELLIS_COMB":
        mode = cell["parameters"].get("MODE", "LOGIC")
        inputs = ["A", "B", "C", "D"] + ([] if mode == "DPRAM" else ["FCI"])
        for pin in inputs:
            bits = cell["connections"].get(pin, [])
            if not bits or not isinstance(bits[0], int) or bits[0] not in driver:
                continue
            step = 0.1 if (pin == "FCI" and port == "FCO") else 0.45
            value = net_arrival(bits[0], name) + step
            if value > best:
                best, source = value, bits[0]
        if mode == "DPRAM" and clocked(cell, ["WCK"]):
            best = max(best, 0.8)
    arrival[key] = best
    previous[key] = source
    return best


def net_arrival(bit, sink):
    source, port = driver[bit]
    if port == "FCO" and cells[sink]["type"] == "TRELLIS_COMB":
        return output_arrival(source, port)
    return output_arrival(source, port) + wire(source, sink)


ENDPOINTS = {
    "TRELLIS_FF": (["CLK"], r"(DI|M|CE|LSR)$"),
    "MULT18X18D": (["CLK0"], r"[AB]\d+$"),
    "DP16KD": (["CLKA", "CLKB"], r"(AD|DI|WE|CE|OCE)[AB]?\d*$"),
}
ends = []
for name, cell in cells.items():
    if cell["type"] not in ENDPOINTS:
        continue
    clocks, pattern = ENDPOINTS[cell["type"]]
    if not clocked(cell, clocks):
        continue
    for port, bits in cell["connections"].items():
        if not re.match(pattern, port) or not bits or not isinstance(bits[0], int) or bits[0] not in driver:
            continue
        value = net_arrival(bits[0], name)
        if value > 0:
            ends.append((value, name, port, bits[0]))
if not ends:
    sys.exit(f"no endpoint of {clock} found")
ends.sort(reverse=True)


def unit(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if name.startswith("g_group") else parts[0]


def trace(bit):
    steps = []
    while True:
        source, port = driver[bit]
        steps.append((names.get(bit, "?"), location.get(source), arrival[(source, port)]))
        bit = previous.get((source, port))
        if bit is None:
            return source, steps[::-1]


summary = collections.Counter()
worst = {}
examples = {}
for value, name, port, bit in ends:
    if value < threshold:
        break
    source, steps = trace(bit)
    key = (unit(source), unit(name))
    summary[key] += 1
    if key not in worst:
        worst[key] = value
        examples[key] = (name, port, steps)

print(f"{len(ends)} endpoints of {clock}, worst {ends[0][0]:.2f} ns (model), {sum(summary.values())} above {threshold} ns")
print("\n  worst  count  from -> to")
for key in sorted(summary, key=lambda k: -worst[k]):
    print(f"{worst[key]:7.2f} {summary[key]:6d}  {key[0]} -> {key[1]}")
for key in sorted(summary, key=lambda k: -worst[k])[:show]:
    name, port, steps = examples[key]
    print(f"\n{worst[key]:.2f} ns to {name}.{port} {location.get(name)}")
    for net, place, time in steps:
        print(f"   {time:6.2f}  {place}  {net[:100]}")
