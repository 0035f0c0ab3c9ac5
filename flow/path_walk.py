"""Latest arrival at every register input of a routed nextpnr-ecp5 design,
with the register that launches it and the logic cells on the way.

Run inside nextpnr-ecp5 with --run (flow/route_paths.py). nextpnr's report
gives the arrival at each endpoint but not the path to it, so the walk is made
again on the routed delays and the timing database's largest cell delays, and
flow/route_paths.py compares the two arrivals.
"""
import json
import os
import re
import sys

out_path = os.environ["PATHS_OUT"]
# nextpnr 0.11.1 reading a routed netlist back (--no-pack --no-place, as the
# flow's timing stage does) times every carry half as the lower one: 0.056 ns
# carry in to carry out on both halves where the placed netlist has 0 on the
# upper. PATHS_CARRY=read follows it, PATHS_CARRY=placed takes the halves as
# placed.
as_read = os.environ.get("PATHS_CARRY", "read") == "read"
db_dir = os.environ.get("PATHS_DB", "/usr/local/share/trellis/database/ECP5/timing/speed_8")


sys.path.insert(0, os.path.dirname(__file__))
from ecp5_delays import RAMW_ARCS, Delays, carry_half, ebr_clock, items, mult_timing, seq  # noqa: E402

delays = Delays(db_dir)
ff_clk_to_q = delays.ff_clock_to_output()[1]


# ROUTING
# Delays of an unrouted net would be nextpnr's estimates, so a netlist with
# one writes no arrivals.
unrouted = 0
for name, net in ctx.nets:
    if net.driver.cell is not None and seq(net.users) and len(net.wires) == 0:
        unrouted += 1
if unrouted:
    raise SystemExit(f"{unrouted} nets are not routed")

# NETLIST
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
ports_of = {}
params_of = {}
for name, cell in cells.items():
    ports_of[name] = {k: p for k, p in items(cell.ports) if p.net is not None}
    params_of[name] = {k: str(v).strip() for k, v in items(cell.params)}

route_cache = {}


def route(net, cell_name, port):
    table = route_cache.get(net.name)
    if table is None:
        table = {(u.cell.name, u.port): ctx.getNetinfoRouteDelay(net, u) for u in seq(net.users)}
        route_cache[net.name] = table
    return table[(cell_name, port)]


def net_of(cell_name, port):
    p = ports_of[cell_name].get(port)
    return p.net if p is not None else None


def clock_net(cell_name, pin):
    net = net_of(cell_name, pin)
    return net.name if net is not None else None


# REGISTERS
launches = {}   # (cell, output) -> (clock pin, clock-to-output ps)
endpoints = {}  # (cell, input) -> (clock pin, setup ps)
comb_arcs = {}  # cell -> {output: [(input, ps)]}
EBR_PIN = re.compile(r"^(AD|DI|CE|OCE|WE|CS|RST)([AB])\d*$")


def add_arc(cell_name, i, o, delay):
    comb_arcs.setdefault(cell_name, {}).setdefault(o, []).append((i, delay))


for name, cell in cells.items():
    kind = cell.type
    ports = ports_of[name]
    p = params_of[name]
    inputs = [k for k, q in ports.items() if str(q.type).endswith("PORT_IN")]
    outputs = [k for k, q in ports.items() if str(q.type).endswith("PORT_OUT")]
    if kind == "TRELLIS_FF":
        for k in inputs:
            if k != "CLK":
                endpoints[(name, k)] = ("CLK", delays.ff(k)[0])
        launches[(name, "Q")] = ("CLK", ff_clk_to_q)
    elif kind == "TRELLIS_COMB":
        ram = p.get("MODE") == "DPRAM"
        carry, upper = carry_half(cell, p)
        upper = upper and not as_read
        for k in inputs:
            if ram and (k.startswith("WAD") or k.startswith("WD") or k == "WRE"):
                endpoints[(name, k)] = ("WCK", delays.ram_write(k)[0])
                continue
            for o in outputs:
                arc = delays.comb(carry, upper, k, o)
                if arc is not None:
                    add_arc(name, k, o, arc[1])
        if ram:
            launches[(name, "F")] = ("WCK", delays.ram_read_after_write()[1])
    elif kind == "TRELLIS_RAMW":
        for k, o in RAMW_ARCS:
            if k in inputs and o in outputs:
                add_arc(name, k, o, 0)
    elif kind == "DCCA":
        # A promoted reset or enable passes a global buffer as data.
        if "CLKI" in inputs and "CLKO" in outputs:
            add_arc(name, "CLKI", "CLKO", 0)
    elif kind == "DP16KD":
        for k in inputs:
            if EBR_PIN.match(k):
                endpoints[(name, k)] = (ebr_clock(p, k)[0], delays.ebr_input(p, k)[0])
        for o in outputs:
            if o.startswith("DO"):
                launches[(name, o)] = (ebr_clock(p, o)[0], (delays.ebr_output(p, o) or (0, 0))[1])
    elif kind == "MULT18X18D":
        key, clocked = mult_timing(p)
        for k in inputs:
            group = k[0] if re.match(r"^[AB]\d+$", k) else re.sub(r"\d+$", "0", k)
            if clocked and group in ("A", "B", "SIGNEDA", "SIGNEDB", "CE0", "RST0"):
                endpoints[(name, k)] = ("CLK0", (delays.check(key, group, "CLK0") or (0, 0))[0])
            elif not clocked and group in ("A", "B"):
                for o in outputs:
                    if re.match(r"^P\d+$", o):
                        add_arc(name, k, o, delays.path(key, group, "P")[1])
        if clocked:
            for o in outputs:
                if re.match(r"^P\d+$", o):
                    launches[(name, o)] = ("CLK0", delays.path(key, "CLK0", "P")[1])
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        # nextpnr gives the I/O registers fixed figures of its own.
        for k in inputs:
            if k.startswith("TXDATA") or k.startswith("TSDATA"):
                endpoints[(name, k)] = ("CLK", 100)
        for o in outputs:
            if o.startswith("RXDATA") or o == "INFF":
                launches[(name, o)] = ("CLK", 500)

# LATEST ARRIVAL
# For each clock net that launches into a port: (ps, launch cell, logic
# cells, carry steps, input port of this cell on the way or None).
sys.setrecursionlimit(100000)
memo = {}


def output_arrival(cell_name, port):
    key = (cell_name, port)
    if key in memo:
        return memo[key]
    memo[key] = {}
    result = {}
    if key in launches:
        pin, delay = launches[key]
        clock = clock_net(cell_name, pin)
        if clock is not None:
            result[clock] = (delay, cell_name, 0, 0, None)
    kind = cells[cell_name].type
    for i, delay in comb_arcs.get(cell_name, {}).get(port, []):
        level = 1 if kind in ("TRELLIS_COMB", "MULT18X18D") else 0
        carry = 1 if (i == "FCI" and port == "FCO" and delay > 0) else 0
        if i == "FCI" and port == "FCO":
            level = 0
        for clock, (t, src, levels, carries) in input_arrival(cell_name, i).items():
            value = (t + delay, src, levels + level, carries + carry, i)
            if clock not in result or value[0] > result[clock][0]:
                result[clock] = value
    memo[key] = result
    return result


def input_arrival(cell_name, port):
    net = net_of(cell_name, port)
    if net is None or net.driver.cell is None:
        return {}
    upstream = output_arrival(net.driver.cell.name, net.driver.port)
    if not upstream:
        return {}
    delay = route(net, cell_name, port)
    return {c: (t + delay, s, l, k) for c, (t, s, l, k, _) in upstream.items()}


def trace(cell_name, port, clock):
    """Nets of the latest path into an input, from its launch, with the
    arrival at the end of each."""
    steps = []
    while True:
        net = net_of(cell_name, port)
        driver, out = net.driver.cell.name, net.driver.port
        t = memo[(driver, out)][clock][0] + route(net, cell_name, port)
        steps.append([net.name, driver, t])
        previous = memo[(driver, out)][clock][4]
        if previous is None:
            return steps[::-1]
        cell_name, port = driver, previous


# A focus pattern selects endpoints whose whole latest path is written out.
focus = re.compile(os.environ["PATHS_FOCUS"]) if os.environ.get("PATHS_FOCUS") else None
result = {}
traces = {}
for (name, port), (pin, setup) in endpoints.items():
    clock = clock_net(name, pin)
    if clock is None:
        continue
    found = input_arrival(name, port).get(clock)
    if found is None:
        continue
    t, src, levels, carries = found
    result[f"{name}/{port}"] = [t, src, levels, carries, setup, clock, cells[name].type]
    if focus and focus.search(name):
        traces[f"{name}/{port}"] = trace(name, port, clock)

with open(out_path, "w") as f:
    json.dump({"endpoints": result, "traces": traces}, f)
