import json
import sys

source, target, router = sys.argv[1:4]
# A placed netlist brings its own settings, which override nextpnr's
# command line.
design = json.load(open(source))
modules = [m for m in design["modules"].values() if "settings" in m]
if len(modules) != 1:
    sys.exit("route_settings: expected one module with settings in %s, found %d" % (source, len(modules)))
modules[0]["settings"]["router"] = router
modules[0]["settings"]["timing_driven"] = "0" * 32
json.dump(design, open(target, "w"))
