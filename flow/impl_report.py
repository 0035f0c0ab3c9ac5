"""Summary of one place-and-route run: utilization, achieved frequency of
every clock against its constraint, hold check, crossing check, failing paths
by unit, and a placement picture."""
import json
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

synth_dir = Path(sys.argv[1])
run_dir = Path(sys.argv[2])
failures = []


def finish():
    for f in failures:
        print("FAIL:", f)
    sys.exit(1 if failures else 0)


# NEXTPNR OUTCOME
rc_file = run_dir / "nextpnr.rc"
rc = rc_file.read_text().strip() if rc_file.exists() else "missing"
seed = re.search(r"seed(\d+)", run_dir.name)
print(f"run {run_dir}: nextpnr exit {rc}")
if rc != "0":
    failures.append(f"nextpnr exit {rc}" + (", placement or routing stopped by the flow's time limit" if rc == "124" else ""))

# A run whose routing did not finish has only the report after placement,
# whose frequencies are the placer's estimate.
report_file = run_dir / "report.json"
if not report_file.exists():
    report_file = run_dir / "placed_report.json"
    failures.append("not routed, frequencies are estimates after placement")
if not report_file.exists():
    failures.append("no report.json or placed_report.json")
    finish()
print(f"figures from {report_file.name}")
report = json.loads(report_file.read_text())

# UTILIZATION
print(f"{'resource':14} {'used':>7} {'available':>10}")
for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
             "EHXPLLL", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "ECLKSYNCB", "CLKDIVF", "DELAYF"):
    u = report["utilization"].get(kind)
    if u and u["used"]:
        print(f"{kind:14} {u['used']:7d} {u['available']:10d}")

# CLOCKS
# A report written without routing has no frequencies, so they are read from
# the placement log's last summary.
fmax = report["fmax"]
if not fmax and (run_dir / "place.log").exists():
    for line in (run_dir / "place.log").read_text(errors="replace").splitlines():
        m = re.search(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", line)
        if m:
            fmax[m.group(1)] = {"achieved": float(m.group(2)), "constraint": float(m.group(3))}
if not fmax:
    failures.append("no clock frequencies in the report or the placement log")
print(f"{'clock':40} {'constraint MHz':>14} {'achieved MHz':>12}  result")
for clock, f in sorted(fmax.items()):
    ok = f["achieved"] >= f["constraint"]
    print(f"{clock:40} {f['constraint']:14.2f} {f['achieved']:12.2f}  {'met' if ok else 'FAILED'}")
    if not ok:
        failures.append(f"{clock} at {f['achieved']:.2f} MHz, needs {f['constraint']:.2f}")

# HOLD
# nextpnr prints hold violations only when it finds some, and between clocks
# that it relates it applies the clock delay the wrong way round, so its lines
# are shown and flow/hold.sh decides.
timing_log = run_dir / "timing.log"
if timing_log.exists():
    for line in timing_log.read_text(errors="replace").splitlines():
        if "Hold/min time violation" in line:
            print("nextpnr:", line.strip())
routed = run_dir / "routed.json"
if routed.exists():
    lpf = run_dir / "route.lpf"
    hold = subprocess.run([str(Path(__file__).parent / "hold.sh"), str(routed), str(run_dir / "hold.txt"), str(lpf) if lpf.exists() else ""],
                          capture_output=True, text=True)
    hold_lines = (hold.stdout + hold.stderr).strip().splitlines()
    for line in hold_lines:
        if line.startswith(("FAIL", "hold check", "clock through logic")):
            print(line)
    if hold.returncode != 0:
        failures.append("hold check failed, see hold.txt")

# CROSSINGS
if routed.exists():
    cdc = subprocess.run([sys.executable, str(Path(__file__).parent / "cdc_check.py"), str(routed), str(report_file)],
                         capture_output=True, text=True)
    (run_dir / "cdc.txt").write_text(cdc.stdout + cdc.stderr)
    print(cdc.stdout.splitlines()[-1] if cdc.stdout else "cdc check: no output")
    if cdc.returncode != 0:
        failures.append("crossing check failed, see cdc.txt")
else:
    failures.append("no routed design")

# RESET REACH
# Each reset path between clocks into a first stage must stay inside the
# reset blocks of flow/regions.py, whatever the seed.
placed = run_dir / "placed.json"
if placed.exists():
    reach = subprocess.run([sys.executable, str(Path(__file__).parent / "reset_reach.py"), str(placed),
                            "--max-tiles", "20", "--first-stages", "18"], capture_output=True, text=True)
    (run_dir / "reach.txt").write_text(reach.stdout + reach.stderr)
    print(reach.stdout.splitlines()[-2] if len(reach.stdout.splitlines()) > 1 else "reset reach: no output")
    if reach.returncode != 0:
        failures.append("reset reach check failed, see reach.txt")
else:
    failures.append("no placed design for the reset reach check")

# FAILING PATHS
# The failing endpoints of every failing clock, by the units that launch and
# capture them, and the paths into each shared correlator from outside it,
# among them the read grant, which runs through the owning group's logic in
# the cycle of its request.
if routed.exists() and report_file.name == "report.json":
    paths = subprocess.run([sys.executable, str(Path(__file__).parent / "route_paths.py"), str(report_file),
                            str(routed), "--focus", r"^g_share\[\d\]\.share\.u_corr\."],
                           capture_output=True, text=True)
    (run_dir / "paths.txt").write_text(paths.stdout + paths.stderr)
    print(f"failing paths by unit: {run_dir / 'paths.txt'}")
    if paths.returncode != 0:
        failures.append("path report failed, see paths.txt")

# PLACEMENT PICTURE
COLOURS = [
    (r"^rls_pipe", (200, 0, 200)),
    (r"^extraction", (120, 60, 0)),
    (r"^g_share", (0, 90, 90)),
    (r"^link", (220, 60, 60)),
    (r"group\[?_?0\]?|groups\[0\]", (31, 119, 180)),
    (r"group\[?_?1\]?|groups\[1\]", (255, 127, 14)),
    (r"group\[?_?2\]?|groups\[2\]", (44, 160, 44)),
    (r"group\[?_?3\]?|groups\[3\]", (148, 103, 189)),
    (r"group\[?_?4\]?|groups\[4\]", (140, 86, 75)),
    (r"group\[?_?5\]?|groups\[5\]", (227, 119, 194)),
    (r"group\[?_?6\]?|groups\[6\]", (188, 189, 34)),
    (r"group\[?_?7\]?|groups\[7\]", (23, 190, 207)),
    (r"^(ctl|control)", (90, 90, 90)),
    (r"^(cor_tx|udp_tx|collect)", (0, 0, 0)),
]


def colour(name):
    for pattern, rgb in COLOURS:
        if re.search(pattern, name):
            return rgb
    return (180, 180, 180)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


# A run with --no-route writes placed.json, which is enough for the picture.
placed = routed if routed.exists() else run_dir / "placed.json"
if placed.exists():
    netlist = json.loads(placed.read_text())
    top = next(iter(netlist["modules"].values()))
    tiles = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            tiles.setdefault((int(m.group(1)), int(m.group(2))), []).append(name)
    if tiles:
        scale = 4
        width = (max(x for x, _ in tiles) + 2) * scale
        height = (max(y for _, y in tiles) + 2) * scale
        pixels = [[(255, 255, 255)] * width for _ in range(height)]
        for (x, y), names in tiles.items():
            counts = {}
            for n in names:
                c = colour(n)
                counts[c] = counts.get(c, 0) + 1
            rgb = max(counts, key=counts.get)
            for dy in range(scale - 1):
                for dx in range(scale - 1):
                    pixels[y * scale + dy][x * scale + dx] = rgb
        write_png(run_dir / "placement.png", pixels, width, height)
        print(f"placement picture: {run_dir / 'placement.png'}")

finish()
