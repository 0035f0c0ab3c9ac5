"""Wire demand of a placed netlist, by unit.

Sums the half-perimeter wire length (HPWL, in tiles) of every net with at
most 500 sinks, and splits it into nets inside one unit and nets between
units. A unit is the first level of the cell name, or the first two for the
group instances (g_group[k].group, g_group[k].rls). Also counts the nets that
run from one flip-flop only to flip-flop data inputs, and the LUT sites per
tile. HPWL is a lower bound of the routed length; the figures compare
placements of one netlist, they are not routing results.

usage: place_wires.py PLACED.json [SHOW]
"""
import collections
import json
import re
import sys

path = sys.argv[1]
show = int(sys.argv[2]) if len(sys.argv) > 2 else 15

modules = [m for m in json.load(open(path))["modules"].values() if "settings" in m]
if len(modules) != 1:
    sys.exit(f"{path}: expected one module with settings, found {len(modules)}")
cells = modules[0]["cells"]


def unit(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "(top)"
    if parts[0].startswith("g_group"):
        return parts[0] + "." + parts[1]
    return parts[0]


# PLACEMENT
location = {}
comb_per_tile = collections.Counter()
for name, cell in cells.items():
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    if not match:
        continue
    location[name] = (int(match.group(1)), int(match.group(2)))
    if cell["type"] == "TRELLIS_COMB":
        comb_per_tile[location[name]] += 1
if not location:
    sys.exit(f"{path} holds no placement")

# NETS
driver = {}
sinks = collections.defaultdict(list)
for name, cell in cells.items():
    if name not in location:
        continue
    for port, direction in cell["port_directions"].items():
        for bit in cell["connections"].get(port, []):
            if not isinstance(bit, int):
                continue
            if direction == "output":
                driver[bit] = (name, cell["type"])
            else:
                sinks[bit].append((name, cell["type"], port))

total = nets = 0
inside = collections.Counter()
between = collections.Counter()
register_nets = register_hpwl = 0
for bit, (source, source_type) in driver.items():
    loads = sinks.get(bit, [])
    if not loads or len(loads) > 500:
        continue
    points = [location[source]] + [location[load[0]] for load in loads]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    hpwl = max(xs) - min(xs) + max(ys) - min(ys)
    total += hpwl
    nets += 1
    owner = unit(source)
    others = {unit(load[0]) for load in loads} - {owner}
    if others:
        between[owner] += hpwl
    else:
        inside[owner] += hpwl
    if source_type == "TRELLIS_FF" and all(t == "TRELLIS_FF" and p in ("DI", "M") for _, t, p in loads):
        register_nets += 1
        register_hpwl += hpwl

# REPORT
print(f"nets {nets}, HPWL {total}, inside units {sum(inside.values())}, between units {sum(between.values())}")
print(f"flip-flop to flip-flop nets {register_nets}, HPWL {register_hpwl} ({100.0 * register_hpwl / total:.1f}%)")
full = sum(1 for n in comb_per_tile.values() if n == 8)
print(f"tiles with LUTs {len(comb_per_tile)}, of which full (8 of 8) {full}")
print("unit                       inside  between")
for name, hpwl in (inside + between).most_common(show):
    print(f"{name:24s} {inside[name]:8d} {between[name]:8d}")
