"""Cell delays, setup and hold times of the ECP5 timing database as nextpnr
0.11 uses them, for the walks that run inside nextpnr (flow/hold_check.py,
flow/path_walk.py).

nextpnr builds its figures from the same Trellis database: an arc's least
delay is the smaller of its rising and falling minimum, its greatest the
smaller of the two maximum values. A packed slice half (TRELLIS_COMB) takes
the arcs of the first LUT of SLOGICB, or of one half of SCCU2C in a carry
chain, where the second half's carry in to carry out is zero and its carry
in to output is the difference of the two."""
import json
import os
import re

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8"
RAM_READ = {"RAD0": "D0", "RAD1": "B0", "RAD2": "C0", "RAD3": "A0"}


def seq(vector):
    # The bindings' iterators are not iterable themselves.
    it = iter(vector)
    out = []
    while True:
        try:
            out.append(next(it))
        except StopIteration:
            return out


def items(mapping):
    return [(kv.first, kv.second) for kv in seq(mapping)]


class Delays:
    def __init__(self, db_dir):
        self.db_dir = db_dir
        data = json.load(open(os.path.join(db_dir, "cells.json")))
        self.paths = {}
        self.checks = {}
        for cell, entries in data.items():
            paths, checks = {}, {}
            for e in entries:
                if e["type"] == "IOPath":
                    src = e["from_pin"][1] if isinstance(e["from_pin"], list) else e["from_pin"]
                    src, dst = RAM_READ.get(src, src), RAM_READ.get(e["to_pin"], e["to_pin"])
                    paths[(src, dst)] = (min(e["rising"][0], e["falling"][0]), min(e["rising"][2], e["falling"][2]))
                elif e["type"] == "SetupHold" and not isinstance(e["pin"], list):
                    checks[(e["pin"], e["clock"][1])] = (max(e["setup"]), max(e["hold"]))
            self.paths[cell] = paths
            self.checks[cell] = checks

    def path(self, cell, src, dst):
        return self.paths.get(cell, {}).get((src, dst))

    def check(self, cell, pin, clock):
        return self.checks.get(cell, {}).get((pin, clock))

    def comb(self, carry, upper, src, dst):
        """(least, greatest) ps of a TRELLIS_COMB arc, None where it has none."""
        def diff(a, b):
            return None if a is None or b is None else (a[0] - b[0], a[1] - b[1])

        if carry:
            half = "1" if upper else "0"
            if src in "ABCD" and dst in ("F", "FCO"):
                return self.path("SCCU2C", src + half, dst + half if dst == "F" else dst)
            if src == "FCI" and dst == "F":
                if upper:
                    return diff(self.path("SCCU2C", "FCI", "F1"), self.path("SCCU2C", "FCI", "FCO"))
                return self.path("SCCU2C", "FCI", "F0")
            if src == "FCI" and dst == "FCO":
                return (0, 0) if upper else self.path("SCCU2C", "FCI", "FCO")
            return None
        if src in "ABCD" and len(src) == 1 and dst in ("F", "OFX"):
            return self.path("SLOGICB", src + "0", dst + "0")
        if src == "M" and dst == "OFX":
            return self.path("SLOGICB", "M0", "OFX0")
        if src == "F1" and dst == "OFX":
            return diff(self.path("SLOGICB", "A1", "OFX0"), self.path("SLOGICB", "A1", "F1"))
        if src in ("FXA", "FXB") and dst == "OFX":
            return self.path("SLOGICB", src, "OFX1")
        return None

    def ff(self, pin):
        """(setup, hold) ps of a slice register input."""
        name = {"DI": "DI0", "M": "M0"}.get(pin, pin)
        return self.check("SLOGICB", name, "CLK") or (0, 0)

    def ff_clock_to_output(self):
        return self.path("SLOGICB", "CLK", "Q0")

    def ram_write(self, pin):
        name = {"WD": "WD0"}.get(pin, pin)
        return self.check("SDPRAME", name, "WCK") or (0, 0)

    def ram_read_after_write(self):
        return self.path("SDPRAME", "WCK", "F0")

    def ebr_output(self, params, port):
        return self.path(ebr_timing(params), ebr_clock(params, port)[1], port)

    def ebr_input(self, params, port):
        return self.check(ebr_timing(params), port, ebr_clock(params, port)[1]) or (0, 0)


def carry_half(cell, params):
    """(carry, upper half) of a packed TRELLIS_COMB."""
    carry = params.get("MODE", "LOGIC") == "CCU2"
    upper = bool(re.search(r"\.K1$", str(cell.bel)))
    return carry, upper


# Write address and data wires of the RAM write buffer, input to output
RAMW_ARCS = {("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
             ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")}


def number(value):
    value = str(value).strip()
    return int(value, 2) if value and set(value) <= set("01") else int(value or 0)


def ebr_clock(params, port):
    """(clock pin, pin of the timing entry) of a DP16KD port. nextpnr takes a
    block RAM with a 36-bit port A as pseudo dual port, where the read side,
    every output included, is on CLKB."""
    half = "CLK" + re.sub(r"\d+$", "", port)[-1]
    if number(params.get("DATA_WIDTH_A", 0)) == 36:
        read = port.startswith("DO") or port in ("OCEB", "CEB") or re.match(r"^ADB([5-9]|1[0-3])$", port)
        return ("CLKB" if read else "CLKA"), half
    return half, half


def ebr_timing(params):
    """Timing database entry of a DP16KD, by its output register modes."""
    return "DP16KD:REGMODE_A={},REGMODE_B={}".format(params.get("REGMODE_A", "NOREG"),
                                                     params.get("REGMODE_B", "NOREG"))


def mult_timing(params):
    """Timing database entry of a MULT18X18D and whether nextpnr treats it as
    clocked, on CLK0 whatever its register settings name."""
    a = params.get("REG_INPUTA_CLK", "NONE") != "NONE"
    b = params.get("REG_INPUTB_CLK", "NONE") != "NONE"
    out = params.get("REG_OUTPUT_CLK", "NONE") != "NONE"
    if (a or b) and not (a and b):
        key = "OUTPUT" if out else "NONE"
    elif not (a and b):
        key = "OUTPUT" if out else "NONE"
    else:
        key = "ALL" if out else "INPUT"
    return "MULT18X18D:REGS=" + key, key != "NONE"
