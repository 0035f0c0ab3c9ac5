# Run by nextpnr-ecp5 before packing (--pre-pack). A LUT that reads a DCCA's
# output as data reads the DCCA's input instead, which carries the same level
# on fabric wires, so the global line reaches only resets: flop reset inputs
# and the LUTs that form them. With the estimator reset's DCCA driving LUT
# data inputs, router1 found no route into another input of such a LUT on
# every seed of 22af87e ("Failed to find a route for arc 0 of net
# udp_tx.est_pack.desc_full_LUT4_Z_B[0]", runs/place-a0822a7.md).
dccas = []
for kv in ctx.cells:       # the binding's iterator works only in a plain loop
    if kv.second.type == "DCCA":
        dccas.append(kv.first)
if not dccas:
    raise RuntimeError("global_loads: no DCCA in the netlist")
for name in dccas:
    cell = ctx.cells[name]
    line_in = cell.ports["CLKI"].net
    line_out = cell.ports["CLKO"].net
    loads = []
    for user in line_out.users:
        forms_reset = user.cell.type == "TRELLIS_FF" and user.port == "LSR"
        out = user.cell.ports["Z"].net if user.cell.type == "LUT4" else None
        if out is not None:
            for load in out.users:
                forms_reset = forms_reset or (load.cell.type == "TRELLIS_FF" and load.port == "LSR")
        if not forms_reset:
            loads.append((user.cell.name, user.port))
    for cname, port in loads:
        ctx.disconnectPort(cname, port)
        ctx.connectPort(line_in.name, cname, port)
    print("global_loads: %s: %d loads moved to %s" % (name, len(loads), line_in.name))
