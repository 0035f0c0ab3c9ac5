#!/usr/bin/env python3
import re
import sys


def main(path):
    try:
        with open(path) as f:
            log = f.read()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        return 1

    # The packer prints one utilisation block. Every line of it is checked.
    block = log.split("Device utilisation:", 1)
    if len(block) < 2:
        print(f"FAIL {path}: no utilisation section")
        return 1
    rows = re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%\s*$", block[1], re.M)
    if not rows:
        print(f"FAIL {path}: no utilisation lines")
        return 1

    over = []
    for name, used, available in rows:
        used, available = int(used), int(available)
        mark = "over" if used > available else ""
        print(f"{name:16s} {used:8d} of {available:8d} {100.0 * used / available:6.1f}% {mark}")
        if used > available:
            over.append(name)
    if over:
        print(f"FAIL {path}: more cells than the device has: {', '.join(over)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
