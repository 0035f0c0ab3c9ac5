"""Every nextpnr-ecp5 call in the flow and make files must target the device of
the specification, and no release call may relax a check."""
import re
import sys
from pathlib import Path

root = Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent
files = sorted(list((root / "flow").glob("*.sh")) + list((root / "mk").glob("*.mk")) +
               list((root / "scripts").glob("*.sh")) + list((root / "tests").rglob("*.sh")))

REQUIRED = ["--85k", "--package CABGA756", "--speed 8"]
RELEASE_FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops"]

failures = []
calls = 0
for path in files:
    text = path.read_text()
    # join continued lines so that one call is one line
    joined = re.sub(r"\\\n\s*", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        if "nextpnr-ecp5" not in line or line.lstrip().startswith("#") or "command -v" in line or "for tool" in line:
            continue
        calls += 1
        where = f"{path.relative_to(root)}: {line.strip()[:90]}"
        for flag in REQUIRED:
            if flag not in line and not ("$opts" in line or "$(NEXTPNR_DEVICE)" in line):
                failures.append(f"{where}: missing {flag}")
        if "--out-of-context" not in line and "pack-only" not in line:
            for flag in RELEASE_FORBIDDEN:
                if flag in line:
                    failures.append(f"{where}: full-device call uses {flag}")

pnr = (root / "flow" / "pnr.sh").read_text()
m = re.search(r'^opts="([^"]*)"', pnr, re.M)
if not m:
    failures.append("flow/pnr.sh: no opts line")
else:
    for flag in REQUIRED:
        if flag not in m.group(1):
            failures.append(f"flow/pnr.sh opts: missing {flag}")
    for flag in RELEASE_FORBIDDEN:
        if flag in m.group(1):
            failures.append(f"flow/pnr.sh opts: uses {flag}")
for flag in ("--detailed-timing-report", "--report"):
    if flag not in pnr:
        failures.append(f"flow/pnr.sh: {flag} missing, the crossing check needs it")

if calls == 0:
    failures.append("no nextpnr-ecp5 call found")
for f in failures:
    print("FAIL:", f)
print(f"{calls} nextpnr-ecp5 calls checked, {len(failures)} problems")
sys.exit(1 if failures else 0)
