"""Planted faults.

draw: pick lines of the design, constraints or flow and a fault for each from
the fixed operator list, and append them to the table. Rows are never
rewritten, so later draws only add.
run: copy the committed tree for each row, plant the fault, run the row's
check, and fail unless the check fails.
"""
import argparse
import csv
import difflib
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutation" / "mutants.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status"]


# OPERATORS
def op_invert_condition(line):
    m = re.search(r"\bif\s*\(", line)
    if not m:
        return None
    start = m.end()
    depth = 1
    for i in range(start, len(line)):
        if line[i] == "(":
            depth += 1
        elif line[i] == ")":
            depth -= 1
            if depth == 0:
                return line[:start] + "!(" + line[start:i] + ")" + line[i:]
    return None


def op_flip_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_bump_constant(line):
    code = line.split("//")[0]
    m = re.search(r"(\d+'[sS]?[dD])(\d+)\b", code) or re.search(r"(?<![\w'.\[:])()([1-9]\d*)\b(?![.'\]:])", code)
    if not m:
        return None
    value = int(m.group(2)) + 1
    return line[:m.start(2)] + str(value) + line[m.end(2):]


def op_swap_logic(line):
    code = line.split("//")[0]
    for a, b in (("&&", "||"), ("||", "&&")):
        if a in code:
            return line.replace(a, b, 1)
    m = re.search(r"(?<![&|])&(?![&|=])", code)
    if m:
        return line[:m.start()] + "|" + line[m.end():]
    return None


def op_stuck_zero(line):
    m = re.search(r"<=\s*([^;]+);", line)
    if not m or m.group(1).strip() in ("'0", "0", "1'b0"):
        return None
    return line[:m.start(1)] + "'0" + line[m.end(1):]


def op_lpf_frequency(line):
    m = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", line)
    if not m:
        return None
    return line[:m.start(2)] + f"{float(m.group(2)) / 2:g}" + line[m.end(2):]


def op_lpf_iotype(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def op_flow_speed(line):
    if "--speed 8" in line:
        return line.replace("--speed 8", "--speed 6", 1)
    return None


OPERATORS = {
    "invert-condition": op_invert_condition,
    "flip-equality": op_flip_equality,
    "bump-constant": op_bump_constant,
    "swap-logic": op_swap_logic,
    "stuck-zero": op_stuck_zero,
    "lpf-frequency": op_lpf_frequency,
    "lpf-iotype": op_lpf_iotype,
    "flow-speed": op_flow_speed,
}
RTL_OPERATORS = ["invert-condition", "flip-equality", "bump-constant", "swap-logic", "stuck-zero"]

# The check of a design line is the fastest test of record of its unit.
CHECKS = [
    ("rtl/link/", "link-smoke"),
    ("rtl/group/", "group-smoke"),
    ("rtl/est/", "est-smoke"),
    ("rtl/out/jc_cor", "sim-out-cor"),
    ("rtl/out/", "sim-out-udp"),
    ("rtl/ctl/", "sim-ctl"),
    ("rtl/", "tb_smoke"),
]


def check_of(path):
    return next(check for prefix, check in CHECKS if path.startswith(prefix))


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader(f))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "w", newline="") as f:
        w = csv.DictWriter(f, fieldnames=FIELDS, lineterminator="\n")
        w.writeheader()
        w.writerows(rows)


def tracked(pattern):
    out = subprocess.run(["git", "ls-files", pattern], cwd=ROOT, capture_output=True, text=True, check=True)
    return [p for p in out.stdout.split() if p]


def draw(args):
    rng = random.Random(args.seed)
    rows = read_table()
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    taken = {(r["file"], r["anchor"], r["occurrence"], r["operator"]) for r in rows}

    def pick(files, operators, check_of, count):
        nonlocal next_id
        if count <= 0:
            return 0
        candidates = []
        for path in files:
            lines = (ROOT / path).read_text().splitlines()
            seen = {}
            for line in lines:
                anchor = line.strip()
                seen[anchor] = seen.get(anchor, 0) + 1
                if not anchor or anchor.startswith("//") or anchor.startswith("#"):
                    continue
                for op in operators:
                    if OPERATORS[op](line) is not None:
                        candidates.append((path, anchor, seen[anchor], op))
        rng.shuffle(candidates)
        added = 0
        for path, anchor, occurrence, op in candidates:
            key = (path, anchor, str(occurrence), op)
            if key in taken:
                continue
            rows.append({"id": str(next_id), "file": path, "anchor": anchor, "occurrence": str(occurrence),
                         "operator": op, "check": check_of(path), "status": "drawn"})
            taken.add(key)
            next_id += 1
            added += 1
            if added == count:
                break
        return added

    rtl = [p for p in tracked("rtl/*.sv") if not p.endswith("_pkg.sv")]
    if args.files:
        rtl = [p for p in rtl if any(p.startswith(f) for f in args.files)]
    pick(rtl, RTL_OPERATORS, (lambda p: args.check) if args.check else check_of, args.rtl)
    if args.constraints:
        pick(["constraints/jc_top.lpf"], ["lpf-frequency", "lpf-iotype"], lambda p: "pinplan", args.constraints)
    if args.flow:
        pick(["flow/pnr.sh"], ["flow-speed"], lambda p: "flow-settings", args.flow)
    write_table(rows)
    print(f"{len(rows)} rows in {TABLE.relative_to(ROOT)}")


def locate(lines, anchor, occurrence):
    hits = [i for i, line in enumerate(lines) if line.strip() == anchor]
    if len(hits) >= occurrence:
        return hits[occurrence - 1]
    # The line was moved or rewritten: follow the closest line.
    best = difflib.get_close_matches(anchor, [line.strip() for line in lines], n=1, cutoff=0.8)
    if best:
        return [line.strip() for line in lines].index(best[0])
    return None


def run(args):
    rows = read_table()
    if args.ids:
        rows = [r for r in rows if r["id"] in args.ids]
    rows = [r for r in rows if r["status"] != "equivalent"]
    if not rows:
        print("FAIL: no planted faults to run")
        return 1
    base = Path(args.work).resolve()
    failures = 0
    for row in rows:
        work = base / f"mutant{row['id']}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, capture_output=True, check=True)
        subprocess.run(["tar", "-x", "-C", str(work)], input=archive.stdout, check=True)
        target = work / row["file"]
        if not target.exists():
            print(f"FAIL mutant {row['id']}: {row['file']} no longer exists")
            failures += 1
            continue
        lines = target.read_text().splitlines(keepends=True)
        index = locate(lines, row["anchor"], int(row["occurrence"]))
        changed = OPERATORS[row["operator"]](lines[index]) if index is not None else None
        if changed is None or changed == lines[index]:
            print(f"FAIL mutant {row['id']}: line not found or operator does not apply: {row['anchor']}")
            failures += 1
            continue
        lines[index] = changed
        target.write_text("".join(lines))
        (work / "build").mkdir()
        result = subprocess.run(["make", "--no-print-directory", f"test-{row['check']}", "BUILD=build"],
                                cwd=work, capture_output=True, text=True, timeout=args.timeout)
        verdict = (work / "build" / "results" / row["check"])
        outcome = verdict.read_text().split()[0] if verdict.exists() else "missing"
        caught = outcome == "fail"
        print(f"{'caught ' if caught else 'MISSED '} mutant {row['id']:>3} {row['operator']:17} "
              f"{row['file']}:{index + 1} by {row['check']} ({outcome})")
        if not caught:
            print("    " + result.stdout.strip().replace("\n", "\n    ")[-800:])
            failures += 1
    print(f"{len(rows) - failures} of {len(rows)} planted faults caught")
    return 1 if failures else 0


def main():
    ap = argparse.ArgumentParser()
    sub = ap.add_subparsers(dest="cmd", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--rtl", type=int, default=0)
    d.add_argument("--files", nargs="*")
    d.add_argument("--check")
    d.add_argument("--constraints", type=int, default=0)
    d.add_argument("--flow", type=int, default=0)
    r = sub.add_parser("run")
    r.add_argument("--ids", nargs="*")
    r.add_argument("--work", default="build/mutation")
    r.add_argument("--timeout", type=int, default=900)
    args = ap.parse_args()
    return draw(args) if args.cmd == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
