import re
import sys
from pathlib import Path

build, seeds = Path(sys.argv[1]), sys.argv[2:]
clocks = {"link_clk", "est_clk", "ctl_clk"}
pattern = re.compile(r"Max frequency for clock\s+'(\w+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")

met = {}
for seed in seeds:
    log = build / f"ooc_seed{seed}.log"
    rc_file = build / f"ooc_rc_{seed}"
    rc = rc_file.read_text().strip() if rc_file.exists() else "missing"
    text = log.read_text() if log.exists() else ""
    found = pattern.findall(text)
    # The report has a placement estimate and then the routed figures.
    routed = {name: (float(mhz), verdict, float(target)) for name, mhz, verdict, target in found[-3:]}
    if "Program finished normally" not in text or len(found) < 6 or set(routed) != clocks:
        print(f"seed {seed}: no routed timing result (nextpnr exit {rc})")
        met[seed] = False
        continue
    met[seed] = rc == "0" and all(v[1] == "PASS" for v in routed.values())
    figures = ", ".join(f"{c} {routed[c][0]:.1f} MHz ({routed[c][1]} at {routed[c][2]:.0f})" for c in sorted(clocks))
    print(f"seed {seed}: {figures}, nextpnr exit {rc}")

first, others = seeds[0], seeds[1:]
if met[first] and any(met[s] for s in others):
    print(f"met on seed {first} and on seeds {' '.join(s for s in others if met[s])}")
    sys.exit(0)
print(f"not met: seed {first} and at least one other seed must meet every clock")
sys.exit(1)
