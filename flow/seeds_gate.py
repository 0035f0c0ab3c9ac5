"""Release gate on the place-and-route seeds: every seed reported, the
committed seed and at least one other passing."""
import sys
from pathlib import Path

committed = sys.argv[1]
runs = [Path(p) for p in sys.argv[2:]]
problems = []

# SEED OUTCOMES
# Each seed folder holds report.rc, the exit status of flow/impl_report.py
# written by the pnr-seeds recipe. A missing or unreadable status is a failure.
outcome = {}
for run in runs:
    seed = run.name.removeprefix("seed")
    status_file = run / "report.rc"
    if not status_file.exists():
        problems.append(f"seed {seed}: no report.rc")
        outcome[seed] = False
        continue
    text = status_file.read_text().strip()
    if not text.isdigit():
        problems.append(f"seed {seed}: report.rc reads {text!r}")
        outcome[seed] = False
        continue
    outcome[seed] = text == "0"
    print(f"seed {seed}: {'passed' if outcome[seed] else 'failed (exit ' + text + ')'}")

# RULE
if len(outcome) < 4:
    problems.append(f"{len(outcome)} seeds reported, the rule needs four")
if committed not in outcome:
    problems.append(f"committed seed {committed} was not run")
elif not outcome[committed]:
    problems.append(f"committed seed {committed} failed")
others = [s for s, ok in outcome.items() if ok and s != committed]
if not others:
    problems.append("no seed other than the committed one passed")

for problem in problems:
    print("FAIL:", problem)
if problems:
    sys.exit(1)
print(f"PASS: committed seed {committed} and seeds {', '.join(others)} passed")
