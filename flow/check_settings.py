"""Every nextpnr-ecp5 call in the flow and make files must target the device of
the specification, and no release call may relax a check. The image, its
mapped netlist and the CI fit check must map jc_top with the same synth_ecp5
options."""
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

# The image (flow/synth.sh), its mapped netlist for the testbench
# (mk/netlist.mk) and the CI fit check (mk/top.mk) must map jc_top with the
# same synth_ecp5 steps and options, or the netlist that is simulated and the
# fit that CI checks are not the image that is placed. The steps are the
# flat synth_ecp5 calls of jc_top and the dfflegalize calls between them.
def synth_recipe(path, want_top):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    steps = []
    for command, call in re.findall(r"(synth_ecp5|dfflegalize)([^;\"]*)", text):
        tokens = call.replace("\\", "").replace("$$", "$").split()
        if command == "dfflegalize":
            steps.append("dfflegalize " + " ".join(tokens))
            continue
        if "-top" not in tokens or "-noflatten" in tokens:
            continue
        top = tokens[tokens.index("-top") + 1]
        if want_top and top != want_top:
            continue
        flags = []
        skip = False
        for tok in tokens:
            if skip:
                skip = False
                continue
            if tok in ("-top", "-json", "-blif", "-edif"):
                skip = True
                continue
            if tok.startswith("-") or ":" in tok:
                flags.append(tok)
        steps.append("synth_ecp5 " + " ".join(sorted(flags)))
    return steps

image_calls = {
    "flow/synth.sh": synth_recipe(root / "flow" / "synth.sh", None),
    "mk/netlist.mk": synth_recipe(root / "mk" / "netlist.mk", "jc_top"),
    "mk/top.mk": synth_recipe(root / "mk" / "top.mk", "jc_top"),
}
for name, steps in image_calls.items():
    if not any(step.startswith("synth_ecp5") for step in steps):
        failures.append(f"{name}: no flat synth_ecp5 call of the image")
if len({" / ".join(steps) for steps in image_calls.values()}) > 1:
    failures.append("synth_ecp5 options of the image differ: " +
                    "; ".join(f"{n} [{' / '.join(f)}]" for n, f in image_calls.items()))

if calls == 0:
    failures.append("no nextpnr-ecp5 call found")
for f in failures:
    print("FAIL:", f)
print(f"{calls} nextpnr-ecp5 calls and {sum(len(f) for f in image_calls.values())} image synthesis steps checked, {len(failures)} problems")
sys.exit(1 if failures else 0)
