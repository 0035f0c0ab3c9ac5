import sys
from pathlib import Path

info, prefixes = Path(sys.argv[1]), sys.argv[2:]
files = {}
current = None
for line in info.read_text().splitlines():
    if line.startswith("SF:"):
        current = line[3:]
        files.setdefault(current, {})
    elif line.startswith("DA:") and current is not None:
        number, count = line[3:].split(",")[:2]
        hits = files[current]
        hits[int(number)] = max(hits.get(int(number), 0), int(count))

total = hit = 0
for name in sorted(files):
    if not any(p in name for p in prefixes):
        continue
    lines = files[name]
    covered = sum(1 for c in lines.values() if c > 0)
    total += len(lines)
    hit += covered
    missed = sorted(n for n, c in lines.items() if c == 0)
    print(f"{name}: {covered}/{len(lines)} lines, missed {missed}")
if total == 0:
    sys.exit("no coverage lines found for " + " ".join(prefixes))
print(f"total {hit}/{total} lines, {100.0 * hit / total:.1f}%")
