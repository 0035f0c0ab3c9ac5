#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# PLANTED FAULTS
# Each row is a fault in a copy of the collector, or an input fault of the
# wrapper models (the testbench's +fault), and the checks that must report it.
# Row 0 is the unchanged collector behind the same selector.
ROWS = [
    ("clean", [], "", []),
    ("poll-stuck", [("pointer <= pointer + 1'b1;", "pointer <= 0;")], "",
     ["poll-order", "repeat-grant", "wait-bound", "job-bound", "share", "timeout"]),
    ("grant-all", [("grant[pointer] <= 1'b1;", "grant <= rec_in_valid;")], "",
     ["two-ready", "ports-mixed", "record-data"]),
    ("grant-idle", [("if (rec_in_valid[pointer]) begin", "if (1'b1) begin")], "", ["ready-without-valid"]),
    ("poll-start", [("pointer <= '0;", "pointer <= 3'd3;")], "", ["poll-order"]),
    ("merge-seven", [("for (int g = 0; g < GROUPS; g++)", "for (int g = 0; g < GROUPS - 1; g++)")], "",
     ["record-data"]),
    ("valid-early", [("rec_valid <= arriving;", "rec_valid <= arriving | taken;")], "",
     ["unexpected", "duplicate"]),
    ("valid-drop", [("rec_valid <= arriving;", "rec_valid <= arriving && !rec_valid;")], "", ["missing"]),
    ("no-hold", [("if (arriving)\n      rec <= merged;", "rec <= merged;")], "", ["hold"]),
    ("cor-window", [("cor_valid <= arriving && !merged.flags.no_window;", "cor_valid <= arriving;")], "",
     ["no-window"]),
    ("cor-held", [("assign cor.held     = rec.flags.held;", "assign cor.held     = rec.flags.frozen;")], "",
     ["cor-fields"]),
    ("valid-reset", [("      rec_valid <= 1'b0;", "      rec_valid <= 1'b1;")], "", ["valid-in-reset"]),
    ("arriving-reset", [("      arriving <= 1'b0;", "      arriving <= arriving;")], "", ["unexpected"]),
    ("arriving-reset-noclear", [("      arriving <= 1'b0;", "      arriving <= arriving;")], "noclear",
     ["stale"]),
    ("grant-reset", [("      grant   <= '0;\n      granted <= '0;", "      grant   <= grant;\n      granted <= '0;"),
                     ("assign rec_in_ready = rst_n ? grant : '0;", "assign rec_in_ready = grant;")], "",
     ["ready-in-reset"]),
    ("input-linger", [], "linger", ["wrapper-rule", "record-data"]),
    ("input-order", [], "order", ["order"]),
    ("input-all-window", [], "allwindow", ["coverage"]),
]

PORTS = """
  input  logic                     clk,
  input  logic                     rst_n,
  input  est_rec_t    [GROUPS-1:0] rec_in,
  input  logic        [GROUPS-1:0] rec_in_valid,
  output logic        [GROUPS-1:0] rec_in_ready,
  output est_rec_t                 rec,
  output logic                     rec_valid,
  output correction_t              cor,
  output logic                     cor_valid
"""


def write(source, out):
    text = Path(source).read_text()
    if not re.search(r"^module jc_collect\b", text, re.M):
        sys.exit(f"{source}: no module jc_collect")
    parts = []
    for number, (name, edits, _, _) in enumerate(ROWS):
        copy = text
        for old, new in edits:
            if copy.count(old) != 1:
                sys.exit(f"{name}: '{old}' found {copy.count(old)} times in {source}")
            copy = copy.replace(old, new)
        parts.append(re.sub(r"^module jc_collect\b", f"module jc_collect_m{number}", copy, flags=re.M))

    count = len(ROWS)
    select = [f"// Selector of the planted collector faults, written by scripts/collect_mutants.py.",
              "module jc_collect", "  import jc_pkg::*;", f"({PORTS});", "",
              "  int unsigned mutant = 0;",
              "  initial if (!$value$plusargs(\"mutant=%d\", mutant)) mutant = 0;", "",
              f"  logic        [{count - 1}:0][GROUPS-1:0] ready_m;",
              f"  est_rec_t    [{count - 1}:0] rec_m;",
              f"  logic        [{count - 1}:0] rec_valid_m;",
              f"  correction_t [{count - 1}:0] cor_m;",
              f"  logic        [{count - 1}:0] cor_valid_m;", ""]
    for number in range(count):
        select.append(f"  jc_collect_m{number} m{number} (.clk, .rst_n, .rec_in, .rec_in_valid, "
                      f".rec_in_ready(ready_m[{number}]), .rec(rec_m[{number}]), .rec_valid(rec_valid_m[{number}]), "
                      f".cor(cor_m[{number}]), .cor_valid(cor_valid_m[{number}]));")
    select += ["", "  assign rec_in_ready = ready_m[mutant];", "  assign rec          = rec_m[mutant];",
               "  assign rec_valid    = rec_valid_m[mutant];", "  assign cor          = cor_m[mutant];",
               "  assign cor_valid    = cor_valid_m[mutant];", "", "endmodule", ""]
    Path(out).write_text("\n".join(parts) + "\n" + "\n".join(select))


def run(binary, logs):
    Path(logs).mkdir(parents=True, exist_ok=True)
    failed = 0
    for number, (name, _, fault, tags) in enumerate(ROWS):
        command = [binary, f"+mutant={number}"] + ([f"+fault={fault}"] if fault else [])
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            output, code = "", None
        Path(logs, f"{name}.log").write_text(output)
        seen = [tag for tag in tags if re.search(rf"^FAIL {re.escape(tag)}\b", output, re.M)]
        if not tags:
            good = code == 0 and re.search(r"^PASS", output, re.M) is not None
            verdict = "passes" if good else f"does not pass (exit {code})"
        else:
            good = code not in (0, None) and len(seen) == len(tags)
            missing = [tag for tag in tags if tag not in seen]
            verdict = (f"fails with {', '.join(seen)}" if good else
                       f"exit {code}, not reported by {', '.join(missing) or 'exit code'}")
        print(f"{'ok' if good else 'WRONG':5} {number:2} {name:24} {verdict}")
        failed += not good
    if failed:
        print(f"{failed} of {len(ROWS)} rows wrong")
        return 1
    print(f"all {len(ROWS)} rows as expected")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    w = sub.add_parser("write")
    w.add_argument("source")
    w.add_argument("out")
    r = sub.add_parser("run")
    r.add_argument("binary")
    r.add_argument("logs")
    args = parser.parse_args()
    if args.command == "write":
        write(args.source, args.out)
        return 0
    return run(args.binary, args.logs)


if __name__ == "__main__":
    sys.exit(main())
