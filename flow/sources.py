"""Ordered RTL source list for synthesis: packages first, then every module
under rtl/, then stand-ins from sim/stub/ for modules that rtl/ lacks."""
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
rtl = sorted(p for p in (root / "rtl").rglob("*.sv"))
pkgs = [p for p in rtl if p.name.endswith("_pkg.sv")]
pkgs.sort(key=lambda p: (p.name != "jc_pkg.sv", str(p)))
mods = [p for p in rtl if p not in pkgs]

module_re = re.compile(r"^\s*module\s+(\w+)", re.M)
defined = set()
for p in mods:
    defined.update(module_re.findall(p.read_text()))

stubs = []
if "--no-stubs" not in sys.argv:
    for p in sorted((root / "sim" / "stub").glob("*.sv")):
        names = set(module_re.findall(p.read_text()))
        if names and not names & defined:
            stubs.append(p)

for p in pkgs + mods + stubs:
    print(p.relative_to(root))
for p in stubs:
    print(f"stand-in: {p.relative_to(root)}", file=sys.stderr)
