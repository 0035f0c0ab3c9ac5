#!/usr/bin/env python3
import re
import sys

LIBRARIES = ["/usr/local/share/yosys/ecp5/cells_bb.v", "/usr/local/share/yosys/ecp5/ccu2c_sim.vh",
             "/usr/local/share/yosys/ecp5/cells_sim.v"]
PARAMETER = r"parameter\s+(?:\[[^\]]*\]\s*)?(?:\w+\s+)?(\w+)\s*="


def strip(text):
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def library_modules(path):
    modules = {}
    text = strip(open(path).read())
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        name, ports, body = match.groups()
        # the last identifier of each entry is the port, for either header style
        names = {re.findall(r"\w+", p)[-1] for p in ports.split(",") if re.findall(r"\w+", p)}
        modules[name] = (names, set(re.findall(PARAMETER, ports + body)))
    return modules


def model_module(path):
    text = strip(open(path).read())
    match = re.search(r"module\s+(\w+)\s*(#\s*\((.*?)\))?\s*\((.*?)\);", text, re.S)
    if not match:
        return None
    name, _, parameters, ports = match.groups()
    port_names = {re.findall(r"\w+", p)[-1] for p in ports.split(",") if re.findall(r"\w+", p)}
    parameter_names = set(re.findall(PARAMETER, parameters or ""))
    return name, port_names, parameter_names


def main(paths):
    library = {}
    for path in LIBRARIES:
        library.update(library_modules(path))
    failures = 0
    for path in paths:
        found = model_module(path)
        if not found:
            print(f"FAIL {path}: no module header")
            failures += 1
            continue
        name, ports, parameters = found
        if name not in library:
            print(f"FAIL {path}: {name} is not in {', '.join(LIBRARIES)}")
            failures += 1
            continue
        want_ports, want_parameters = library[name]
        if ports != want_ports:
            print(f"FAIL {name}: ports missing {sorted(want_ports - ports)}, "
                  f"extra {sorted(ports - want_ports)}")
            failures += 1
        elif parameters != want_parameters:
            print(f"FAIL {name}: parameters missing {sorted(want_parameters - parameters)}, "
                  f"extra {sorted(parameters - want_parameters)}")
            failures += 1
        else:
            print(f"ok   {name}: {len(ports)} ports, {len(parameters)} parameters")
    return 1 if failures or not paths else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
