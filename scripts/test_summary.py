import sys
from pathlib import Path

results = Path(sys.argv[1])
names = sys.argv[2:]
passed, failed = [], []
for name in names:
    f = results / name
    if f.exists() and f.read_text().split()[:1] == ["pass"]:
        passed.append(name)
    else:
        why = f.read_text().strip() if f.exists() else "no result, test did not run"
        failed.append((name, why))

for name, why in failed:
    print(f"failed: {name}: {why}")
if not names:
    print("no tests listed")
    failed.append(("none", "no tests"))
print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
