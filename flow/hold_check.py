"""Hold check of a routed nextpnr-ecp5 design on its routed delays.

Run inside nextpnr-ecp5 with --run (flow/hold.sh). nextpnr 0.11 adds the
capture clock's delay to the data arrival of a path between two clocks it
relates, and subtracts the launch clock's, which is the wrong way round for
both (runs/impl-paths.md), so the check walks the netlist itself.

Every register input whose launch and capture clocks come from the same source
is checked: the earliest data arrival (launch clock arrival, clock-to-output,
routing and cell delays, each at its least value) must come after the latest
clock arrival at the capture register plus its hold time. Cell delays and hold
times are those of the speed grade's Trellis timing database, the source of
nextpnr's own. A path between clocks of different sources is a crossing and
is left to the crossing check.
"""
import collections
import json
import os
import re
import sys

report_path = os.environ["HOLD_REPORT"]
db_dir = os.environ.get("HOLD_DB", "/usr/local/share/trellis/database/ECP5/timing/speed_8")
lpf_path = os.environ.get("HOLD_LPF", "")
lines = []
failures = []


def say(text=""):
    lines.append(text)


def finish():
    for f in failures:
        say("FAIL: " + f)
    say("hold check: " + ("FAIL" if failures else "PASS"))
    with open(report_path, "w") as f:
        f.write("\n".join(lines) + "\n")


def ns(ps):
    return ps / 1000.0


# TIMING DATABASE
sys.path.insert(0, os.path.dirname(__file__))
from ecp5_delays import RAMW_ARCS, Delays, carry_half, ebr_clock, items, mult_timing, seq  # noqa: E402

try:
    delays = Delays(db_dir)
except OSError as e:
    failures.append(f"timing database not readable: {e}")
    finish()
    raise SystemExit(0)


def pin_base(pin):
    return re.sub(r"\d+$", "", pin)


ff_clk_to_q = (delays.ff_clock_to_output() or (None, None))[0]
lut_max = (delays.comb(False, False, "A", "F") or (None, None))[1]
ram_clk_to_f = (delays.ram_read_after_write() or (None, None))[0]
for what, value in (("slice clock-to-output", ff_clk_to_q), ("LUT delay", lut_max),
                    ("distributed RAM read after write", ram_clk_to_f),
                    ("flip-flop DI hold", delays.check("SLOGICB", "DI0", "CLK"))):
    if value is None:
        failures.append(f"{what} missing from {db_dir}")
if failures:
    finish()
    raise SystemExit(0)
say(f"timing database {db_dir}: slice clock-to-output {ns(ff_clk_to_q):.3f} ns, "
    f"hold DI {ns(delays.ff('DI')[1]):.3f} M {ns(delays.ff('M')[1]):.3f} CE {ns(delays.ff('CE')[1]):.3f} ns")

# CLOCK PERIODS
# Only a path between opposite edges needs one.
periods = {}
if lpf_path:
    for line in open(lpf_path):
        m = re.match(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', line, re.I)
        if m:
            periods[m.group(1)] = 1e6 / float(m.group(2))

# ROUTING
# Delays of an unrouted net would be nextpnr's estimates, so a netlist with
# one is refused.
unrouted = 0
for name, net in ctx.nets:
    if net.driver.cell is not None and seq(net.users) and len(net.wires) == 0:
        unrouted += 1
if unrouted:
    failures.append(f"{unrouted} nets are not routed")
    finish()
    raise SystemExit(0)

# NETLIST
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
PASS_CLOCK = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "DCSC": None}
KNOWN = {"TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_IO", "DP16KD", "MULT18X18D", "IOLOGIC",
         "SIOLOGIC", "EHXPLLL", "DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "DELAYF", "GSR"}
unknown = collections.Counter(c.type for c in cells.values() if c.type not in KNOWN)
for kind, count in sorted(unknown.items()):
    failures.append(f"{count} cells of type {kind}, which the check does not know")


def params(cell):
    return {k: str(v).strip() for k, v in items(cell.params)}


def connected(cell):
    return {k: p for k, p in items(cell.ports) if p.net is not None}


ports_of = {name: connected(cell) for name, cell in cells.items()}
params_of = {name: params(cell) for name, cell in cells.items()}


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


# CLOCK ARRIVAL
# A clock is followed back through buffers and through a LUT with a single
# clock input to its source: a pad, a PLL output, a divider, a register or an
# undriven port. The arrival is (source, least, greatest) at a clock pin.
clock_out = {}
through_logic = set()


def is_clock_net(net, depth=0):
    cell = net.driver.cell
    if cell is None:
        return True
    kind = cell.type
    if kind in ("EHXPLLL", "CLKDIVF", "DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "DCSC"):
        return True
    if kind == "TRELLIS_IO":
        return True
    if kind == "TRELLIS_COMB" and depth < 16:
        return any(is_clock_net(p.net, depth + 1) for k, p in ports_of[cell.name].items()
                   if str(p.type).endswith("PORT_IN") and p.net is not None)
    return False


def driver_arrival(net):
    key = net.name
    if key in clock_out:
        return clock_out[key]
    cell = net.driver.cell
    if cell is None:
        value = ("port " + net.name, 0, 0)
    elif cell.type in PASS_CLOCK and PASS_CLOCK[cell.type]:
        value = pin_arrival(net_of(cell.name, PASS_CLOCK[cell.type]), cell.name, PASS_CLOCK[cell.type])
    elif cell.type == "TRELLIS_COMB":
        inputs = [(k, p.net) for k, p in ports_of[cell.name].items()
                  if str(p.type).endswith("PORT_IN") and is_clock_net(p.net)]
        if len(inputs) == 1:
            through_logic.add(net.name)
            source, least, most = pin_arrival(inputs[0][1], cell.name, inputs[0][0])
            carry, upper = carry_half(cell, params_of[cell.name])
            arc = delays.comb(carry, upper, inputs[0][0], net.driver.port) or (0, lut_max)
            value = (source, least + arc[0], most + arc[1])
        else:
            value = (f"logic {cell.name}.{net.driver.port}", 0, 0)
    else:
        value = (f"{cell.type} {cell.name}.{net.driver.port}", 0, 0)
    clock_out[key] = value
    return value


def pin_arrival(net, cell_name, port):
    source, least, most = driver_arrival(net)
    if net.driver.cell is None:
        return source, least, most
    delay = route(net, cell_name, port)
    return source, least + delay, most + delay


def clock_of(cell_name, port):
    net = net_of(cell_name, port)
    if net is None:
        return None
    source, least, most = pin_arrival(net, cell_name, port)
    return {"source": source, "least": least, "most": most, "net": net.name}


# REGISTERS
# Each timed cell gives its launch outputs and its checked inputs, each with
# its clock pin and the database figure.
launches = {}   # (cell, output port) -> (clock pin, clock-to-output ps)
checks = {}     # (cell, input port) -> (clock pin, hold ps)
asynchronous = collections.Counter()
removal = 0
inverted = set()
comb_arcs = {}  # cell -> list of (input, output, least ps)

EBR_PIN = re.compile(r"^(AD|DI|CE|OCE|WE|CS|RST)([AB])\d*$")
for name, cell in cells.items():
    kind = cell.type
    ports = ports_of[name]
    p = params_of[name]
    inputs = [k for k, q in ports.items() if str(q.type).endswith("PORT_IN")]
    outputs = [k for k, q in ports.items() if str(q.type).endswith("PORT_OUT")]
    if kind == "TRELLIS_FF":
        if p.get("CLKMUX") == "INV":
            inverted.add(name)
        for k in inputs:
            if k == "CLK":
                continue
            if k == "LSR" and p.get("SRMODE", "LSR_OVER_CE") == "ASYNC":
                removal += 1
            checks[(name, k)] = ("CLK", delays.ff(k)[1])
        launches[(name, "Q")] = ("CLK", ff_clk_to_q)
    elif kind == "TRELLIS_COMB":
        ram = p.get("MODE") == "DPRAM"
        carry, upper = carry_half(cell, p)
        arcs = []
        for k in inputs:
            if ram and (k.startswith("WAD") or k.startswith("WD") or k == "WRE"):
                checks[(name, k)] = ("WCK", delays.ram_write(k)[1])
                continue
            for o in outputs:
                arc = delays.comb(carry, upper, k, o)
                if arc is not None:
                    arcs.append((k, o, arc[0]))
        comb_arcs[name] = arcs
        if ram:
            launches[(name, "F")] = ("WCK", ram_clk_to_f)
    elif kind == "TRELLIS_RAMW":
        comb_arcs[name] = [(k, o, 0) for k, o in RAMW_ARCS if k in inputs and o in outputs]
    elif kind == "DCCA":
        # A promoted reset or enable passes a global buffer as data.
        comb_arcs[name] = [("CLKI", "CLKO", 0)] if "CLKI" in inputs and "CLKO" in outputs else []
    elif kind == "DP16KD":
        for k in inputs:
            if EBR_PIN.match(k):
                checks[(name, k)] = (ebr_clock(p, k)[0], delays.ebr_input(p, k)[1])
        for o in outputs:
            if o.startswith("DO"):
                launches[(name, o)] = (ebr_clock(p, o)[0], (delays.ebr_output(p, o) or (0, 0))[0])
    elif kind == "MULT18X18D":
        key, clocked = mult_timing(p)
        arcs = []
        for k in inputs:
            group = k[0] if re.match(r"^[AB]\d+$", k) else re.sub(r"\d+$", "0", k)
            if clocked and group in ("A", "B", "SIGNEDA", "SIGNEDB", "CE0", "RST0"):
                checks[(name, k)] = ("CLK0", (delays.check(key, group, "CLK0") or (0, 0))[1])
            elif not clocked and group in ("A", "B"):
                arcs.extend((k, o, delays.path(key, group, "P")[0]) for o in outputs if re.match(r"^P\d+$", o))
            elif not re.match(r"^CLK\d$", k):
                asynchronous[f"multiplier {group} input"] += 1
        comb_arcs[name] = arcs
        if clocked:
            for o in outputs:
                if re.match(r"^P\d+$", o):
                    launches[(name, o)] = ("CLK0", delays.path(key, "CLK0", "P")[0])
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        # The database's I/O register figures are taken, with no hold time
        # where it gives none (nextpnr uses 0 ns for every one).
        for k in inputs:
            if k.startswith("TXDATA") or k.startswith("TSDATA"):
                checks[(name, k)] = ("CLK", 0)
            elif k in ("MOVE", "LOADN", "DIRECTION", "LSR", "CE"):
                asynchronous[f"I/O logic {k}"] += 1
        for o in outputs:
            if o.startswith("RXDATA") or o == "INFF":
                least = [v[0] for key, table in delays.paths.items() if key.startswith("IOLOGIC")
                         for (a, b), v in table.items() if a == "CLK" and b.startswith(("RXDATA", "INFF"))]
                launches[(name, o)] = ("CLK", min(least) if least else 0)

# DATA ARRIVAL
# Earliest arrival at every output port, for each clock source that reaches
# it, as {(source, inverted): (ps, launch cell)}.
sys.setrecursionlimit(100000)
arrival_memo = {}
busy = set()
clock_pins = {}


def capture_clock(cell_name, pin):
    key = (cell_name, pin)
    if key not in clock_pins:
        clock_pins[key] = clock_of(cell_name, pin)
    return clock_pins[key]


def merge(into, source):
    for key, value in source.items():
        if key not in into or value[0] < into[key][0]:
            into[key] = value


def output_arrival(cell_name, port):
    key = (cell_name, port)
    if key in arrival_memo:
        return arrival_memo[key]
    if key in busy:
        failures.append(f"combinational loop through {cell_name}.{port}")
        return {}
    busy.add(key)
    result = {}
    if key in launches:
        pin, delay = launches[key]
        clock = capture_clock(cell_name, pin)
        if clock is not None:
            edge = cell_name in inverted
            result[(clock["source"], edge)] = (clock["least"] + delay, cell_name)
    for i, o, delay in comb_arcs.get(cell_name, []):
        if o != port:
            continue
        for k, (t, src) in input_arrival(cell_name, i).items():
            if k not in result or t + delay < result[k][0]:
                result[k] = (t + delay, src)
    busy.discard(key)
    arrival_memo[key] = result
    return result


def input_arrival(cell_name, port):
    net = net_of(cell_name, port)
    if net is None or net.driver.cell is None:
        return {}
    upstream = output_arrival(net.driver.cell.name, net.driver.port)
    if not upstream:
        return {}
    delay = route(net, cell_name, port)
    return {k: (t + delay, src) for k, (t, src) in upstream.items()}


# HOLD
results = []
source_nets = collections.defaultdict(set)
crossings = 0
unclocked = 0
for (name, port), (pin, hold) in sorted(checks.items()):
    clock = capture_clock(name, pin)
    if clock is None:
        unclocked += 1
        continue
    edge = name in inverted
    for (source, launch_edge), (t, src) in input_arrival(name, port).items():
        if source != clock["source"]:
            crossings += 1
            continue
        required = clock["most"] + hold
        if launch_edge != edge:
            period = periods.get(clock["net"])
            if period is None:
                failures.append(f"{name}.{port}: opposite edges on {clock['net']} without a period")
                continue
            required -= period / 2
        results.append((t - required, name, port, src, t, clock["most"], hold, clock["source"]))
        source_nets[clock["source"]].add(clock["net"])

for net in sorted(through_logic):
    say(f"clock through logic: {net}")
for what, count in sorted(asynchronous.items()):
    say(f"not timed for hold: {count} {what}")
say(f"asynchronous resets timed for removal with the LSR hold time: {removal}")
say(f"{len(results)} register inputs checked, {crossings} crossing paths left to the crossing check, "
    f"{unclocked} inputs without a clock")

by_source = collections.defaultdict(list)
for r in results:
    by_source[r[7]].append(r)
say(f"{'clock source':48} {'inputs':>7} {'worst slack ns':>15} {'violations':>10}  clock nets")
for source, rows in sorted(by_source.items()):
    worst = min(r[0] for r in rows)
    bad = sum(1 for r in rows if r[0] < 0)
    say(f"{source:48} {len(rows):7d} {ns(worst):15.3f} {bad:10d}  {', '.join(sorted(source_nets[source]))}")

results.sort()
say("")
say(f"{'slack ns':>9} {'arrival':>8} {'clock':>8} {'hold':>6}  launch -> capture")
for slack, name, port, src, t, clock_ps, hold, source in results[:20]:
    say(f"{ns(slack):9.3f} {ns(t):8.3f} {ns(clock_ps):8.3f} {ns(hold):6.3f}  {src} -> {name}.{port}")

violations = [r for r in results if r[0] < 0]
if violations:
    failures.append(f"{len(violations)} hold violations, worst {ns(violations[0][0]):.3f} ns at "
                    f"{violations[0][1]}.{violations[0][2]}")
if not results:
    failures.append("no register input checked")
finish()
