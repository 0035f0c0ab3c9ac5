import os
import sys
from pathlib import Path

results = Path(sys.argv[1])
names = sys.argv[2:]
known = {}
known_file = Path(os.environ.get("KNOWN_FAILURES", "tests/known_failures.txt"))
if known_file.exists():
    for line in known_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, _, why = line.partition(":")
            known[name.strip()] = why.strip()

passed, failed, expected, stale = [], [], [], []
for name in names:
    f = results / name
    ok = f.exists() and f.read_text().split()[:1] == ["pass"]
    why = f.read_text().strip() if f.exists() else "no result, test did not run"
    if name in known:
        (stale if ok else expected).append((name, "it passed" if ok else known[name]))
    elif ok:
        passed.append(name)
    else:
        failed.append((name, why))

for name in known:
    if name not in names:
        stale.append((name, "listed as a known failure but no such test"))

for name, why in expected:
    print(f"known failure: {name}: {why}")
for name, why in stale:
    print(f"failed: {name}: listed as a known failure but {why}; update tests/known_failures.txt")
for name, why in failed:
    print(f"failed: {name}: {why}")
if not names:
    print("no tests listed")
    failed.append(("none", "no tests"))
print(f"{len(expected)} known failures, each listed with its reason in tests/known_failures.txt")
print(f"{len(passed)} passed, {len(failed) + len(stale)} failed")
sys.exit(1 if failed or stale else 0)
