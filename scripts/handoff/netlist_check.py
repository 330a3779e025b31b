#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_check.py
# Flat and hierarchical netlists agree, supplies on every cell
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\S+) (\\\S+ |\S+) ?\(')
PIN = re.compile(r'\.(\\\S+ |\w+)\s*\(')
SUPPLIES = {'VDD', 'VSS', 'VDD!', 'VSS!', 'VDDARRAY!'}


def read_netlist(path):
    """Modules of a netlist as {module: {'ports': [...], 'cells': [(cell, name, pins)]}}."""
    modules = {}
    current = None
    cell = None
    with open(path) as source:
        for line in source:
            if line.startswith('module '):
                name = line.split()[1].split('(')[0]
                current = modules.setdefault(name, {'ports': [], 'cells': []})
                continue
            if current is None:
                continue
            if line.startswith('endmodule'):
                current = None
                continue
            words = line.split()
            if words and words[0] in ('input', 'output', 'inout'):
                current['ports'].append(words[-1].rstrip(';'))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('wire', 'assign', 'input', 'output', 'inout'):
                cell = [match.group(1), match.group(2).strip().lstrip('\\'), set()]
                current['cells'].append(cell)
            if cell is not None:
                for pin in PIN.findall(line):
                    cell[2].add(pin.strip().lstrip('\\'))
                if line.rstrip().endswith(');'):
                    cell = None
    return modules


def supply_faults(cells, label):
    faults = []
    for cell, name, pins in cells:
        joined = pins & SUPPLIES
        power = joined & {'VDD', 'VDD!'}
        ground = joined & {'VSS', 'VSS!'}
        if not power or not ground:
            faults.append(f'{label} {name} ({cell}) lacks a supply pin')
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flat', required=True)
    parser.add_argument('--hier', required=True)
    parser.add_argument('--top', default='fdic')
    parser.add_argument('--part', default='fdic_part')
    parser.add_argument('--instances', default='u_part0 u_part1 u_part2 u_part3')
    args = parser.parse_args()

    faults = []
    try:
        flat = read_netlist(args.flat)
        hier = read_netlist(args.hier)
    except OSError as error:
        print(f'CHECK FAIL handoff_netlist: unreadable netlist: {error}')
        return 1

    instances = args.instances.split()
    if list(flat) != [args.top]:
        faults.append(f'flat netlist holds modules {sorted(flat)}, not {args.top} alone')
    for module in (args.top, args.part):
        if module not in hier:
            faults.append(f'hierarchical netlist has no module {module}')
    if faults:
        print('CHECK FAIL handoff_netlist: ' + '; '.join(faults))
        return 1

    flat_cells = flat[args.top]['cells']
    top_cells = hier[args.top]['cells']
    part_cells = hier[args.part]['cells']

    # Supply ports and pins
    for module, netlist, label in ((args.top, flat, 'flat'), (args.top, hier, 'top'), (args.part, hier, 'part')):
        for port in ('VDD', 'VSS'):
            if port not in netlist[module]['ports']:
                faults.append(f'{label} module {module} has no port {port}')
    faults += supply_faults(flat_cells, 'flat')
    faults += supply_faults(top_cells, 'top')
    faults += supply_faults(part_cells, 'part')

    # Instances of the partition in the top
    placed = sorted(name for cell, name, pins in top_cells if cell == args.part)
    if placed != sorted(instances):
        faults.append(f'top places {args.part} as {placed}, not {instances}')

    # Every partition cell under each instance path, and every top cell as is
    flat_names = {name: cell for cell, name, pins in flat_cells}
    wanted = {name: cell for cell, name, pins in top_cells if cell != args.part}
    for instance in instances:
        for cell, name, pins in part_cells:
            wanted[f'{instance}/{name}'] = cell
    missing = [name for name in wanted if flat_names.get(name) != wanted[name]]
    extra = [name for name in flat_names if name not in wanted]
    if missing:
        faults.append(f'{len(missing)} cells of the hierarchy not in the flat netlist, first {missing[0]}')
    if extra:
        faults.append(f'{len(extra)} flat cells not in the hierarchy, first {extra[0]}')
    if len(flat_names) != len(flat_cells):
        faults.append(f'{len(flat_cells) - len(flat_names)} flat cell names repeat')

    if faults:
        print('CHECK FAIL handoff_netlist: ' + '; '.join(faults[:5]) + (f'; {len(faults) - 5} more' if len(faults) > 5 else ''))
        return 1
    print(f'CHECK PASS handoff_netlist: {len(flat_cells)} flat cells = {len(top_cells) - len(instances)} top + '
          f'{len(instances)} x {len(part_cells)} partition, VDD and VSS on every cell')
    return 0


if __name__ == '__main__':
    sys.exit(main())
