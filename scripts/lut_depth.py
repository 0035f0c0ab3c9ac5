#!/usr/bin/env python3
# usage: lut_depth.py NETLIST.json MODULE from PORT...   levels from input ports or nets to registers and RAM inputs
#        lut_depth.py NETLIST.json MODULE to PORT...     levels behind each output port or net
import json
import sys
from collections import Counter, defaultdict

# A LUT4, a CCU2C entered outside its carry input and a LUT RAM read are one
# level each, the wide-function multiplexers none. Wires are not modelled.
LEVEL = {'LUT4': 1, 'CCU2C': 1, 'TRELLIS_DPR16X4': 1, 'PFUMX': 0, 'L6MUX21': 0}
REGISTERS = {'TRELLIS_FF', 'DP16KD', 'MULT18X18D', 'ALU54B'}


def level(cell_type, port):
    if cell_type == 'CCU2C' and port == 'CIN':
        return 0
    if cell_type not in LEVEL:
        sys.exit(f'lut_depth: no delay rule for cell type {cell_type}')
    return LEVEL[cell_type]


def endpoint(cell_type, port):
    return cell_type in REGISTERS or (cell_type == 'TRELLIS_DPR16X4' and port != 'RAD')


def main():
    if len(sys.argv) < 5 or sys.argv[3] not in ('from', 'to'):
        sys.exit('usage: lut_depth.py NETLIST.json MODULE from|to PORT...')
    netlist, module, mode, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    mod = json.load(open(netlist))['modules'][module]
    for port in ports:
        if port not in mod['ports'] and port not in mod['netnames']:
            sys.exit(f'lut_depth: {module} has no port or net {port}')

    driver, sinks = {}, defaultdict(list)
    for name, cell in mod['cells'].items():
        for port, bits in cell['connections'].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell['port_directions'][port] == 'output':
                    driver[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))

    if mode == 'to':
        memo = {}

        def depth(bit):
            if isinstance(bit, str) or bit not in driver:
                return 0
            if bit not in memo:
                name, _ = driver[bit]
                cell = mod['cells'][name]
                if cell['type'] in REGISTERS:
                    memo[bit] = 0
                else:
                    memo[bit] = max([depth(b) + level(cell['type'], p)
                                     for p, bits in cell['connections'].items()
                                     if cell['port_directions'][p] != 'output' for b in bits] or [0])
            return memo[bit]

        for port in ports:
            bits = (mod['ports'][port] if port in mod['ports'] else mod['netnames'][port])['bits']
            kinds = sorted({mod['cells'][driver[b][0]]['type'] for b in bits if b in driver})
            print(f'{port:14s} {len(bits):3d} bits  {max(depth(b) for b in bits)} levels  driven by {", ".join(kinds)}')
        return

    depth, work = {}, []
    for port in ports:
        if port in mod['ports'] and mod['ports'][port]['direction'] != 'input':
            sys.exit(f'lut_depth: {port} is not an input')
        start = mod['ports'][port] if port in mod['ports'] else mod['netnames'][port]
        for bit in start['bits']:
            if not isinstance(bit, str):
                depth[bit] = 0
                work.append(bit)
    ends = {}
    while work:
        bit = work.pop()
        for name, port in sinks[bit]:
            cell = mod['cells'][name]
            if endpoint(cell['type'], port):
                ends[(name, port)] = max(ends.get((name, port), 0), depth[bit])
                continue
            for out, bits in cell['connections'].items():
                if cell['port_directions'][out] != 'output':
                    continue
                for out_bit in bits:
                    reach = depth[bit] + level(cell['type'], port)
                    if depth.get(out_bit, -1) < reach:
                        depth[out_bit] = reach
                        work.append(out_bit)
    if not ends:
        sys.exit(f'lut_depth: nothing reached from {" ".join(ports)}')
    histogram = Counter(ends.values())
    print(f'{" ".join(ports):14s} {len(ends):4d} endpoints  {max(ends.values())} levels at most  '
          + '  '.join(f'{k}:{histogram[k]}' for k in sorted(histogram)))


main()
