"""Congestion of a routing run by blocks of the die, with the units placed in
the hottest blocks.

usage: flow/congestion.py HEATMAP.csv PLACED.json [BLOCK_X BLOCK_Y]

HEATMAP.csv is one of router2's congestion_by_coordinate files
(--router2-heatmap PREFIX writes PREFIX_congestion_by_coordinate_N.csv after
iteration N). router2 writes one row per X and one column per Y. PLACED.json
is the placed netlist that was routed; each cell is counted in the block of
its site, under its unit (the first one or two parts of its name)."""
import collections
import csv
import json
import re
import sys

if len(sys.argv) not in (3, 5):
    sys.exit(__doc__)
heat_file, placed_file = sys.argv[1], sys.argv[2]
bx, by = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (16, 12)

try:
    rows = [[int(v) for v in r if v.strip() != ""] for r in csv.reader(open(heat_file))]
except (OSError, ValueError) as err:
    sys.exit(f"congestion: cannot read {heat_file}: {err}")
rows = [r for r in rows if r]
if not rows:
    sys.exit(f"congestion: {heat_file} holds no figures")
width, height = len(rows), max(len(r) for r in rows)
total = sum(map(sum, rows))
if total == 0:
    sys.exit(f"congestion: {heat_file} sums to zero")

blocks = collections.Counter()
for x, r in enumerate(rows):
    for y, v in enumerate(r):
        blocks[(x // bx, y // by)] += v

try:
    design = json.load(open(placed_file))
except (OSError, ValueError) as err:
    sys.exit(f"congestion: cannot read {placed_file}: {err}")
modules = list(design["modules"].values())
if len(modules) != 1:
    sys.exit(f"congestion: expected one module in {placed_file}, found {len(modules)}")
units = collections.defaultdict(collections.Counter)
placed = 0
for name, cell in modules[0]["cells"].items():
    m = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    if not m:
        continue
    placed += 1
    parts = name.split(".")
    unit = ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]
    unit = re.sub(r"_TRELLIS.*|_LUT4.*|_CCU2C.*|\$.*", "", unit)
    units[(int(m.group(1)) // bx, int(m.group(2)) // by)][unit] += 1
if placed == 0:
    sys.exit(f"congestion: no placed cells in {placed_file}")

nx, ny = (width + bx - 1) // bx, (height + by - 1) // by
print(f"{heat_file}: {width} x {height} tiles, congestion sum {total}")
print(f"sums by blocks of {bx} x {by} tiles, X across, Y down")
print("      " + "".join(f"X{i * bx:<6d}" for i in range(nx)))
for j in range(ny):
    print(f"Y{j * by:<4d} " + "".join(f"{blocks[(i, j)]:<7d}" for i in range(nx)))
print("hottest blocks, share of the sum and main units (cells):")
for (i, j), v in blocks.most_common(8):
    main = ", ".join(f"{u} {n}" for u, n in units[(i, j)].most_common(4))
    print(f"  X{i * bx} to X{i * bx + bx - 1}, Y{j * by} to Y{j * by + by - 1}: {v} ({100 * v / total:.1f}%)  {main}")
