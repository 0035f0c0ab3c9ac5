#!/usr/bin/env python3
import re
import sys

# EXPECTED LINES
LOG_LINES = [
    r"placed PLL 'clocks\.ref_pll' at bel 'X125/Y4/EHXPLL_UR'",
    r"placed PLL 'clocks\.eth_pll' at bel 'X1/Y4/EHXPLL_UL'",
    r"Promoted 'eclk' to bank 6 ECLK\d",
    r"trying dedicated routing for edge clock source eclk",
    r"Derived frequency constraint of 150\.0 MHz for net link_clk",
    r"Derived frequency constraint of 122\.9 MHz for net cor_clk",
    r"Derived frequency constraint of 92\.2 MHz for net est_clk",
    r"Derived frequency constraint of 61\.4 MHz for net ctl_clk",
    r"Derived frequency constraint of 125\.0 MHz for net eth_clk$",
    r"Derived frequency constraint of 125\.0 MHz for net eth_clk90",
    r"Routing complete",
    # 11 IDDRX2F and 3 ODDRX1F on the sides, 6 ODDRX1F on top
    r"^Info:\s+TRELLIS_IO:\s+40/",
    r"^Info:\s+IOLOGIC:\s+14/",
    r"^Info:\s+SIOLOGIC:\s+6/",
    r"^Info:\s+EHXPLLL:\s+2/",
    r"^Info:\s+ECLKSYNCB:\s+1/",
    r"^Info:\s+CLKDIVF:\s+1/",
]
TERMINATED_PAIRS = 13


def main(log_path, config_path):
    with open(log_path) as f:
        log = f.read()
    with open(config_path) as f:
        config = f.read()
    failures = []

    for pattern in LOG_LINES:
        if not re.search(pattern, log, re.M):
            failures.append(f"log has no line matching: {pattern}")

    # No unconstrained port, ignored LPF line or failing clock
    for pattern in (r"ignoring unsupported LPF command", r"\bFAIL at\b",
                    r"^Warning: .*(unconstrained|IO)", r"^ERROR"):
        for line in re.findall(rf".*{pattern}.*", log, re.M):
            failures.append(f"log line: {line.strip()}")

    final = re.findall(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL)", log)
    if len({name for name, _, _ in final}) < 5:
        failures.append(f"fewer than five timed clocks: {sorted({n for n, _, _ in final})}")

    # Bitstream settings
    terminated = len(re.findall(r"PIO[AC]\.DIFFRESISTOR 100", config))
    if terminated != TERMINATED_PAIRS:
        failures.append(f"{terminated} terminated pairs, expected {TERMINATED_PAIRS}")
    bank2 = re.search(r"\.tile MIB_R10C126:BANKREF2\n(.*?)(?:\n\n|\Z)", config, re.S)
    if not bank2 or "BANK.LVDSO ON" not in bank2[1]:
        failures.append("bank 2 reference tile has no BANK.LVDSO ON")

    for text in failures:
        print(f"FAIL {text}")
    if failures:
        return 1
    for name, (mhz, verdict) in {n: (m, v) for n, m, v in final}.items():
        print(f"{name} {mhz} MHz {verdict}")
    print(f"{terminated} terminated pairs, bank 2 LVDS output on, all expected lines found")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
