#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

DATABASE = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database/ECP5")
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

COLUMNS = ["port", "direction", "pin", "complement", "bank", "side", "io_type",
           "vccio", "diffresistor", "drive", "slewrate", "pullmode", "function",
           "frequency_mhz"]

# REQUIREMENT RULES
# Each port matches exactly one rule: allowed sides and banks, standard,
# direction, the pin function it must sit on, on-chip termination and the
# clock frequency the constraints must carry.
RULES = [
    dict(ports=r"link_clk_in", side="left", banks={6}, io_type="LVDS",
         direction="in", function="PCLKT6_0", diffresistor="100", frequency=300.0),
    dict(ports=r"link_frame|link_data\[\d\]", side="left", banks={6},
         io_type="LVDS", direction="in", diffresistor="100"),
    dict(ports=r"ref_clk", side="right", banks={2}, io_type="LVDS", direction="in",
         function="URC_GPLL0T_IN", diffresistor="100", frequency=122.88),
    dict(ports=r"radio_frame", side="right", banks={2}, io_type="LVCMOS25",
         direction="in"),
    dict(ports=r"cor_clk_out|cor_data\[\d\]", side="right", banks={2, 3},
         io_type="LVDS", direction="out"),
    dict(ports=r"xtal_25m", side="top", banks={0}, io_type="LVCMOS33",
         direction="in", function="ULC_GPLL1T_IN", frequency=25.0),
    dict(ports=r"rgmii_\w+(\[\d\])?|mdc|mdio|phy_reset_n|phy_int_n", side="top",
         banks={0, 1}, io_type="LVCMOS33"),
    dict(ports=r"spi_\w+|irq_n|board_reset_n", side="top", banks={0, 1},
         io_type="LVCMOS33"),
]

VCCIO_OF = {"LVCMOS33": "3.3", "LVCMOS25": "2.5"}
DRIVES = {"LVCMOS33": {"4", "8", "12", "16"}, "LVCMOS25": {"4", "8", "12", "16"}}


class Plan:
    def __init__(self):
        self.errors = []

    def error(self, where, text):
        self.errors.append(f"{where}: {text}")


# DATABASE
def load_database():
    device = os.path.join(DATABASE, DEVICE)
    with open(os.path.join(device, "iodb.json")) as f:
        iodb = json.load(f)
    with open(os.path.join(device, "tilegrid.json")) as f:
        tilegrid = json.load(f)
    return iodb, tilegrid


def read_enums(tiletype, cache={}):
    if tiletype in cache:
        return cache[tiletype]
    enums = {}
    current = None
    with open(os.path.join(DATABASE, "tiledata", tiletype, "bits.db")) as f:
        for line in f:
            words = line.split()
            if not words:
                current = None
            elif words[0] == ".config_enum":
                current = enums.setdefault(words[1], set())
            elif words[0].startswith("."):
                current = None
            elif current is not None:
                current.add(words[0])
    cache[tiletype] = enums
    return enums


def tiles_at(tilegrid):
    index = {}
    for name, tile in tilegrid.items():
        match = re.search(r"_R(\d+)C(\d+):", name)
        if match:
            index.setdefault((int(match[1]), int(match[2])), []).append(
                (name, tile["type"]))
    return index


def pio_options(index, row, col, pio, side):
    """Enum values of one PIO, and the tiles that hold each, over its PIC/PIO tiles."""
    if side in ("left", "right"):
        places = [(row + k, col) for k in range(3)]
    else:
        places = [(r, col + k) for r in range(2) for k in range(2)]
    options = {}
    for place in places:
        for name, tiletype in index.get(place, []):
            if "PIC" not in tiletype and "PIO" not in tiletype:
                continue
            for key, values in read_enums(tiletype).items():
                if key.startswith(f"PIO{pio}."):
                    for value in values:
                        options.setdefault(key[5:], {}).setdefault(value, name)
    return options


def bank_options(index, bank):
    for names in index.values():
        for name, tiletype in names:
            if tiletype == f"BANKREF{bank}":
                return name, read_enums(tiletype)
    return None, {}


def side_of(row, col, rows, cols):
    if row == 0:
        return "top"
    if row == rows:
        return "bottom"
    if col == 0:
        return "left"
    if col == cols:
        return "right"
    return "inner"


# PORTS OF THE DESIGN
def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def interface_ports(path):
    ports = {}
    with open(path) as f:
        text = f.read()
    section = text.split("Top-level ports", 1)[1]
    rows = re.findall(r"\*\s+-\s+``(\w+)(?:\[(\d+):(\d+)\])?``\s*\n\s+-\s+(\w+)", section)
    for name, msb, lsb, direction in rows:
        for port in expand(name, msb or None, lsb or None):
            ports[port] = direction
    return ports


def rtl_ports(path):
    ports = {}
    with open(path) as f:
        text = re.sub(r"//.*", "", f.read())
    header = re.search(r"module\s+jc_top\s*(?:import[^;]*;\s*)*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S)
    if not header:
        return None
    direction = None
    msb = lsb = None
    for item in header[1].split(","):
        match = re.match(r"\s*(input|output|inout)?\s*(?:wire|logic|tri)?\s*"
                         r"(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", item)
        if not match:
            return None
        if match[1]:
            direction = {"input": "in", "output": "out", "inout": "inout"}[match[1]]
            msb, lsb = match[2], match[3]
        for port in expand(match[4], msb, lsb):
            ports[port] = direction
    return ports


# PLAN CHECK
def check(rows, iodb, tilegrid, plan, design_ports):
    package = iodb["packages"].get(PACKAGE)
    if package is None:
        plan.error(PACKAGE, "package not in iodb.json")
        return []
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    rows_max = max(m["row"] for m in iodb["pio_metadata"])
    cols_max = max(m["col"] for m in iodb["pio_metadata"])
    index = tiles_at(tilegrid)
    used = {}
    bank_vccio = {}
    evidence = []

    for line, row in enumerate(rows, start=2):
        port = row["port"]
        where = f"line {line} ({port})"

        # RULE
        rules = [r for r in RULES if re.fullmatch(r["ports"], port)]
        if len(rules) != 1:
            plan.error(where, f"matches {len(rules)} requirement rules, expected 1")
            continue
        rule = rules[0]

        # PIN IN PACKAGE
        pin = row["pin"]
        if pin in used:
            plan.error(where, f"pin {pin} used twice (also {used[pin]})")
        used[pin] = port
        site = package.get(pin)
        if site is None:
            plan.error(where, f"pin {pin} not in {PACKAGE}")
            continue
        key = (site["row"], site["col"], site["pio"])
        meta = metadata.get(key)
        if meta is None:
            plan.error(where, f"pin {pin} has no pio_metadata entry")
            continue
        side = side_of(site["row"], site["col"], rows_max, cols_max)
        bank = meta["bank"]
        function = meta.get("function", "")
        record = dict(port=port, pin=pin, row=site["row"], col=site["col"],
                      pio=site["pio"], bank=bank, side=side, function=function,
                      complement="", keys=[])
        record["keys"].append(f"packages.{PACKAGE}.{pin}")

        # BANK AND SIDE
        if str(bank) != row["bank"]:
            plan.error(where, f"pin {pin} is in bank {bank}, plan says {row['bank']}")
        if side != row["side"]:
            plan.error(where, f"pin {pin} is on the {side} side, plan says {row['side']}")
        if side != rule["side"]:
            plan.error(where, f"pin {pin} is on the {side} side, required {rule['side']}")
        if bank not in rule["banks"]:
            plan.error(where, f"pin {pin} is in bank {bank}, required {sorted(rule['banks'])}")

        # FUNCTION
        if rule.get("function") and function != rule["function"]:
            plan.error(where, f"pin {pin} has function '{function}', required {rule['function']}")
        if row["function"] and row["function"] != function:
            plan.error(where, f"pin {pin} has function '{function}', plan says {row['function']}")

        # STANDARD AND DIRECTION
        io_type = row["io_type"]
        direction = row["direction"]
        if io_type != rule["io_type"]:
            plan.error(where, f"standard {io_type}, required {rule['io_type']}")
        if rule.get("direction") and direction != rule["direction"]:
            plan.error(where, f"direction {direction}, required {rule['direction']}")
        if port not in design_ports:
            plan.error(where, "port is not a port of the design")
        elif design_ports[port] != direction:
            plan.error(where, f"direction {direction}, design has {design_ports[port]}")

        options = pio_options(index, site["row"], site["col"], site["pio"], side)
        base = options.get("BASE_TYPE", {})
        record["keys"].append(f"pio_metadata R{site['row']}C{site['col']} PIO{site['pio']}")
        prefix = {"in": "INPUT_", "out": "OUTPUT_", "inout": "BIDIR_"}.get(direction)
        if prefix is None:
            plan.error(where, f"unknown direction {direction}")
            continue
        wanted = prefix + io_type
        if wanted not in base:
            plan.error(where, f"pin {pin} (PIO{site['pio']}) has no {wanted} mode")
        else:
            record["keys"].append(f"{base[wanted]} PIO{site['pio']}.BASE_TYPE {wanted}")

        # DIFFERENTIAL PAIR
        complement = row["complement"]
        if io_type == "LVDS":
            if site["pio"] not in ("A", "C"):
                plan.error(where, f"pin {pin} is PIO{site['pio']}, not the true pin of a pair")
            partner = {"A": "B", "C": "D"}.get(site["pio"])
            expected = [p for p, s in package.items()
                        if (s["row"], s["col"], s["pio"]) == (site["row"], site["col"], partner)]
            if complement not in expected:
                plan.error(where, f"complement {complement} is not the pair of {pin} "
                                  f"(expected {expected[0] if expected else 'none'})")
            elif complement in used:
                plan.error(where, f"complement {complement} used twice (also {used[complement]})")
            used[complement] = port + " complement"
            record["complement"] = complement
            record["keys"].append(f"packages.{PACKAGE}.{complement}")
        elif complement:
            plan.error(where, f"single-ended port has complement {complement}")

        # TERMINATION
        diffresistor = row["diffresistor"]
        if rule.get("diffresistor", "") != diffresistor:
            plan.error(where, f"DIFFRESISTOR '{diffresistor}', required "
                              f"'{rule.get('diffresistor', '')}'")
        resistors = options.get("DIFFRESISTOR", {})
        if diffresistor and diffresistor not in resistors:
            plan.error(where, f"pin {pin} has no DIFFRESISTOR={diffresistor}")
        elif diffresistor:
            record["keys"].append(f"{resistors[diffresistor]} PIO{site['pio']}.DIFFRESISTOR "
                                  f"{diffresistor}")

        # DRIVE, SLEW AND PULL
        if row["drive"] and row["drive"] not in DRIVES.get(io_type, set()):
            plan.error(where, f"DRIVE {row['drive']} not allowed for {io_type}")
        if row["drive"] and direction == "in":
            plan.error(where, "DRIVE on an input")
        if row["slewrate"] not in ("", "SLOW", "FAST"):
            plan.error(where, f"SLEWRATE {row['slewrate']}")
        if row["pullmode"] not in ("", "UP", "DOWN", "NONE", "KEEPER"):
            plan.error(where, f"PULLMODE {row['pullmode']}")

        # BANK VOLTAGE
        vccio = VCCIO_OF.get(io_type)
        if io_type == "LVDS" and (direction != "in" or diffresistor):
            vccio = "2.5"
            name, bank_enums = bank_options(index, bank)
            if direction != "in":
                if "ON" not in bank_enums.get("BANK.LVDSO", set()):
                    plan.error(where, f"bank {bank} has no LVDS output driver")
                else:
                    record["keys"].append(f"{name} BANK.LVDSO ON")
        if vccio and row["vccio"] != vccio:
            plan.error(where, f"VCCIO {row['vccio']}, {io_type} needs {vccio}")
        if row["vccio"]:
            earlier = bank_vccio.setdefault(bank, (row["vccio"], port))
            if earlier[0] != row["vccio"]:
                plan.error(where, f"bank {bank} VCCIO {row['vccio']} clashes with "
                                  f"{earlier[0]} of {earlier[1]}")

        # FREQUENCY
        frequency = float(row["frequency_mhz"]) if row["frequency_mhz"] else None
        if frequency != rule.get("frequency"):
            plan.error(where, f"frequency {frequency}, required {rule.get('frequency')}")

        evidence.append(record)

    # COVERAGE
    planned = [r["port"] for r in rows]
    for port in design_ports:
        if port not in planned:
            plan.error(port, "port of the design has no pin")
    return evidence


# OUTPUTS
def lpf_text(rows):
    lines = []

    def block(title, selected):
        lines.append(f"# {title}")
        for row in selected:
            if row["frequency_mhz"]:
                lines.append(f'FREQUENCY PORT "{row["port"]}" {row["frequency_mhz"]} MHz;')
        for row in selected:
            lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";')
            settings = [f"IO_TYPE={row['io_type']}"]
            for column in ("diffresistor", "drive", "slewrate", "pullmode"):
                if row[column]:
                    settings.append(f"{column.upper()}={row[column]}")
            lines.append(f'IOBUF PORT "{row["port"]}" {" ".join(settings)};')
        lines.append("")

    groups = [
        ("LINK CLOCK AND LANES, BANK 6", r"link_.*"),
        ("REFERENCE CLOCK AND RADIO FRAME, BANK 2", r"ref_clk|radio_frame"),
        ("CORRECTION OUTPUT", r"cor_.*"),
        ("ETHERNET CLOCK, RGMII AND MDIO", r"xtal_25m|rgmii_.*|mdc|mdio|phy_.*"),
        ("SPI AND BOARD CONTROL", r"spi_.*|irq_n|board_reset_n"),
    ]
    taken = set()
    for title, pattern in groups:
        selected = [r for r in rows if re.fullmatch(pattern, r["port"])]
        taken.update(r["port"] for r in selected)
        block(title, selected)
    rest = [r for r in rows if r["port"] not in taken]
    if rest:
        block("OTHER", rest)
    return "\n".join(lines)


def table_text(evidence, rows):
    by_port = {r["port"]: r for r in rows}
    out = [".. Generated by scripts/pinplan.py from constraints/pinplan.csv.", "",
           ".. list-table::", "   :header-rows: 1", ""]
    header = ["Port", "Pin", "Complement", "Bank", "Standard", "Settings",
              "Pin function", "Database keys"]
    out.append("   * - " + "\n     - ".join(header))
    for record in evidence:
        row = by_port[record["port"]]
        settings = ", ".join(f"{c.upper()}={row[c]}" for c in
                             ("diffresistor", "drive", "slewrate", "pullmode") if row[c])
        keys = " ".join(f"``{k}``" for k in dict.fromkeys(record["keys"]))
        cells = [f"``{record['port']}``", record["pin"], record["complement"],
                 f"{record['bank']} ({record['side']})",
                 f"{row['io_type']}, {row['vccio']} V", settings,
                 record["function"], keys]
        out.append("   * - " + "\n     - ".join(c if c else "" for c in cells))
    return "\n".join(line.rstrip() for line in out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--top", default="rtl/top/jc_top.sv")
    parser.add_argument("--lpf", help="generate, or with --compare check, this LPF")
    parser.add_argument("--table", help="generate, or with --compare check, this table")
    parser.add_argument("--compare", action="store_true")
    args = parser.parse_args()

    plan = Plan()
    with open(args.plan, newline="") as f:
        reader = csv.DictReader(f)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"{args.plan}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)

    design_ports = interface_ports(args.interface)
    if not design_ports:
        sys.exit(f"{args.interface}: no ports found")
    top = rtl_ports(args.top)
    if top is None:
        sys.exit(f"{args.top}: port list of jc_top not parsed")
    for port in sorted(set(top) | set(design_ports)):
        if top.get(port) != design_ports.get(port):
            plan.error(port, f"jc_top has {top.get(port)}, interface has "
                             f"{design_ports.get(port)}")

    iodb, tilegrid = load_database()
    evidence = check(rows, iodb, tilegrid, plan, design_ports)
    if plan.errors:
        for text in plan.errors:
            print(f"ERROR {text}")
        print(f"{args.plan}: {len(plan.errors)} errors")
        return 1

    outputs = []
    if args.lpf:
        outputs.append((args.lpf, lpf_text(rows)))
    if args.table:
        outputs.append((args.table, table_text(evidence, rows)))
    for path, text in outputs:
        if args.compare:
            with open(path) as f:
                if f.read() != text:
                    print(f"ERROR {path} differs from what {args.plan} generates")
                    return 1
        else:
            with open(path, "w") as f:
                f.write(text)

    banks = sorted({r["bank"] for r in evidence})
    print(f"{args.plan}: {len(rows)} ports on {len(used_pins(evidence))} pins "
          f"in banks {banks}, no errors")
    return 0


def used_pins(evidence):
    return [r["pin"] for r in evidence] + [r["complement"] for r in evidence if r["complement"]]


if __name__ == "__main__":
    sys.exit(main())
