#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# PLANTED FAULTS
# Per unit, each row is a fault in a copy of the unit's RTL, an input fault of
# the testbench's models (its +fault), or both, with the checks that must
# report it. Row 0 is the unchanged unit behind the same selector and must pass.
UNITS = {
    "collect": {
        "module": "jc_collect",
        "rows": [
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
            ("grant-reset", [("      grant   <= '0;\n      granted <= '0;",
                              "      grant   <= grant;\n      granted <= '0;"),
                             ("assign rec_in_ready = rst_n ? grant : '0;", "assign rec_in_ready = grant;")], "",
             ["ready-in-reset"]),
            ("input-linger", [], "linger", ["wrapper-rule", "record-data"]),
            ("input-order", [], "order", ["order"]),
            ("input-all-window", [], "allwindow", ["coverage"]),
        ],
    },
    "share": {
        "module": "jc_group_share",
        "rows": [
            ("clean", [], "", []),
            ("cfg-side0", [(".cfg(cfg[owner])", ".cfg(cfg[0])")], "", ["result"]),
            ("lag-owner", [(".lag(lag[grant[1]])", ".lag(lag[owner])")], "", ["result"]),
            ("index-owner", [(".take_index(take_index[grant[1]])", ".take_index(take_index[owner])")], "",
             ["result"]),
            ("prefer-side0", [("next_grant = last ? 2'b01 : 2'b10;", "next_grant = 2'b01;")], "",
             ["free-order", "passed"]),
            ("grant-both", [("next_grant = last ? 2'b01 : 2'b10;", "next_grant = 2'b11;")], "",
             ["free-onehot", "start-while-running"]),
            ("grant-unasked", [("else                  next_grant = pending;",
                                "else                  next_grant = 2'b01;")], "", ["free-pending", "grant-unused"]),
            ("grant-running", [("if ((!running || done) && grant == '0 && !started)",
                                "if (grant == '0 && !started)")], "", ["free-busy", "start-while-running"]),
            ("grant-at-start", [("if ((!running || done) && grant == '0 && !started)",
                                 "if (!running || done)")], "", ["free-busy"]),
            ("grant-late", [("assign free    = grant;", "assign free    = grant_late;\n  logic [1:0] grant_late;\n"
                             "  always_ff @(posedge clk) grant_late <= grant;")], "", ["grant-missing"]),
            ("read-both", [("assign rd_request = {corr_request && owner, corr_request && !owner};",
                            "assign rd_request = {corr_request, corr_request};")], "", ["read-owner"]),
            ("read-ungranted", [("assign corr_grant    = rd_grant[owner];", "assign corr_grant    = |rd_request;")],
             "", ["result"]),
            ("data-side0", [("assign corr_ref      = rd_ref[owner];", "assign corr_ref      = rd_ref[0];")], "",
             ["result"]),
            ("finish-side0", [("assign finish     = {done && owner, done && !owner};",
                               "assign finish     = {1'b0, done};")], "", ["finish-owner", "timeout"]),
            ("finish-twice", [("assign finish     = {done && owner, done && !owner};",
                               "assign finish     = {done && owner, (done || done_late) && !owner};\n"
                               "  logic done_late;\n  always_ff @(posedge clk) done_late <= done;")], "",
             ["finish-owner", "count"]),
            ("grant-reset", [("      grant   <= '0;", "      grant   <= grant;")], "", ["reset-outputs"]),
            ("running-reset", [("\n      running <= 1'b0;", "\n      running <= running;")], "",
             ["grant-missing", "timeout"]),
            ("corr-no-reset", [(".clk, .rst_n,", ".clk, .rst_n(1'b1),")], "", ["reset-stale"]),
            ("input-notake", [], "notake", ["grant-unused"]),
            ("input-strict", [], "strict", ["coverage"]),
            ("last-reset", [("      last    <= 1'b1;", "      last    <= 1'b0;")], "", ["reset-first"]),
            ("corr-run-on", [(".clk, .rst_n,", ".clk, .rst_n(1'b1),"),
                             ("assign rd_request = {corr_request && owner, corr_request && !owner};",
                              "assign rd_request = {corr_request && owner, corr_request && !owner} & {2{running}};"),
                             ("assign finish     = {done && owner, done && !owner};",
                              "assign finish     = {done && owner, done && !owner} & {2{running}};")], "",
             ["reset-cut"]),
            ("chain-zero", [("assign rd_chain   = corr_chain;", "assign rd_chain   = '0;")], "", ["read-window"]),
        ],
    },
}


def header(text, module):
    match = re.search(rf"^module {module}\b.*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"no module {module}")
    return match.group(0)


def ports(head):
    body = head[head.index("(") + 1:head.rindex(")")]
    body = re.sub(r"//[^\n]*", "", body)
    found = []
    direction = kind = None
    for declaration in body.split(","):
        match = re.fullmatch(r"\s*(?:(input|output)\s+(.*?))?\s*(\w+)\s*", declaration, re.S)
        if not match:
            sys.exit(f"port declaration not understood: {declaration.strip()}")
        if match.group(1):
            direction, kind = match.group(1), " ".join(match.group(2).split())
        elif direction is None:
            sys.exit(f"port without a direction: {declaration.strip()}")
        found.append((direction, kind, match.group(3)))
    return found


def write(unit, source, out):
    module, rows = UNITS[unit]["module"], UNITS[unit]["rows"]
    text = Path(source).read_text()
    head = header(text, module)
    parts = []
    for number, (name, edits, _, _) in enumerate(rows):
        copy = text
        for old, new in edits:
            if copy.count(old) != 1:
                sys.exit(f"{name}: '{old}' found {copy.count(old)} times in {source}")
            copy = copy.replace(old, new)
        parts.append(re.sub(rf"^module {module}\b", f"module {module}_m{number}", copy, flags=re.M))

    count = len(rows)
    select = [f"// Selector of the planted {module} faults, written by scripts/unit_mutants.py.", head, "",
              "  int unsigned mutant = 0;",
              "  initial if (!$value$plusargs(\"mutant=%d\", mutant)) mutant = 0;", ""]
    outputs = [(kind, name) for direction, kind, name in ports(head) if direction == "output"]
    for kind, name in outputs:
        select.append(f"  {kind} {name}_m [{count}];")
    select.append("")
    # Only the selected copy is clocked, so a run costs about one copy.
    for number in range(count):
        connections = ", ".join(f".{name}" if direction == "input" else f".{name}({name}_m[{number}])"
                                for direction, _, name in ports(head) if name != "clk")
        select.append(f"  {module}_m{number} m{number} (.clk(clk && mutant == {number}), {connections});")
    select.append("")
    for _, name in outputs:
        select.append(f"  assign {name} = {name}_m[mutant];")
    select += ["", "endmodule", ""]
    Path(out).write_text("\n".join(parts) + "\n" + "\n".join(select))


def run(unit, binary, logs):
    rows = UNITS[unit]["rows"]
    Path(logs).mkdir(parents=True, exist_ok=True)
    failed = 0
    for number, (name, _, fault, tags) in enumerate(rows):
        command = [binary, f"+mutant={number}"] + ([f"+fault={fault}"] if fault else [])
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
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
        print(f"{failed} of {len(rows)} rows wrong")
        return 1
    print(f"all {len(rows)} rows as expected")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(UNITS))
    sub = parser.add_subparsers(dest="command", required=True)
    w = sub.add_parser("write")
    w.add_argument("source")
    w.add_argument("out")
    r = sub.add_parser("run")
    r.add_argument("binary")
    r.add_argument("logs")
    args = parser.parse_args()
    if args.command == "write":
        write(args.unit, args.source, args.out)
        return 0
    return run(args.unit, args.binary, args.logs)


if __name__ == "__main__":
    sys.exit(main())
