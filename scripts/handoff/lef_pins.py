#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py
# Abstract's outline and pins against the interface document
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TOLERANCE = 0.005


def read_lef(path, macro):
    """Size and pins of one macro: {pin: {'use', 'direction', 'shapes': [(layer, x0, y0, x1, y1)]}}."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = pins.setdefault(words[1], {'use': None, 'direction': None, 'shapes': []})
            elif words[0] == 'OBS':
                pin = None
            elif pin is not None and words[0] == 'USE':
                pin['use'] = words[1]
            elif pin is not None and words[0] == 'DIRECTION':
                pin['direction'] = words[1]
            elif pin is not None and words[0] == 'LAYER':
                layer = words[1]
            elif pin is not None and words[0] == 'RECT':
                pin['shapes'].append((layer, *map(float, words[1:5])))
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                inside = False
    return size, pins


def list_table(text, title):
    """Rows of the first list-table after a section title."""
    start = text.find(f'\n{title}\n')
    if start < 0:
        raise ValueError(f'no section {title}')
    table = text.find('.. list-table::', start)
    if table < 0:
        raise ValueError(f'no table in section {title}')
    rows = []
    for line in text[table:].splitlines()[1:]:
        if line.startswith('   * -'):
            rows.append([line[6:].strip()])
        elif line.startswith('     -'):
            rows[-1].append(line[6:].strip())
        elif line.startswith('       ') and rows:
            rows[-1][-1] += ' ' + line.strip()
        elif line.strip() and not line.startswith('   '):
            break
    return rows


def expand(names):
    """Port bits of a table cell, each bus from bit 0 up."""
    bits = []
    for name in re.findall(r'``([^`]+)``', names):
        bus = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', name)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            bits += [f'{bus.group(1)}[{bit}]' for bit in range(low, high + 1)]
        else:
            bits.append(name)
    return bits


def number(text):
    return float(text.replace(',', ''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--doc', required=True)
    parser.add_argument('--macro', default='fdic')
    parser.add_argument('--outline', required=True, help='WIDTHxHEIGHT in um')
    parser.add_argument('--pin-layer', default='TopMetal1')
    parser.add_argument('--supply-layer', default='TopMetal2')
    args = parser.parse_args()

    try:
        size, pins = read_lef(args.lef, args.macro)
        text = open(args.doc).read()
        rows = list_table(text, '1.2 Pin order')
        formula = re.search(r'Pin k \(0 to (\d+)\) is centered at x = ([\d.]+) \+ ([\d.]+) k um', text)
        if not formula:
            raise ValueError('no pin formula in section 1.2')
    except (OSError, ValueError, IndexError) as error:
        print(f'CHECK FAIL handoff_pins: unreadable input: {error}')
        return 1

    last_pin, first_x, pitch = int(formula.group(1)), float(formula.group(2)), float(formula.group(3))
    faults = []

    # Order from the document
    order = []
    for row in rows[1:]:
        if len(row) != 4:
            faults.append(f'pin order row {row} has {len(row)} cells')
            continue
        bits = expand(row[0])
        span = re.fullmatch(r'(\d+) to (\d+)', row[1])
        if not span or not bits:
            faults.append(f'pin order row {row[0]} is unreadable')
            continue
        low, high = int(span.group(1)), int(span.group(2))
        if low != len(order) or high - low + 1 != len(bits):
            faults.append(f'{row[0]} takes pins {low} to {high}, but {len(bits)} bits follow pin {len(order) - 1}')
        for pin, x in ((low, row[2]), (high, row[3])):
            if abs(first_x + pitch * pin - number(x)) > TOLERANCE:
                faults.append(f'document gives pin {pin} at x {x}, the formula {first_x + pitch * pin:.2f}')
        order += bits
    if len(order) != last_pin + 1:
        faults.append(f'document orders {len(order)} pins, not {last_pin + 1}')

    # Outline
    width, height = map(float, args.outline.split('x'))
    if size is None:
        faults.append(f'no macro {args.macro} in the abstract')
    elif abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        faults.append(f'outline {size[0]:g} x {size[1]:g} um, not {width:g} x {height:g} um')

    # Signal pins in the document's order on the south edge
    signals = {name: pin for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    for name in sorted(set(signals) - set(order)):
        faults.append(f'pin {name} is not in the document')
    for name in order:
        if name not in signals:
            faults.append(f'pin {name} is missing')
    placed = []
    for name, pin in signals.items():
        shapes = pin['shapes']
        if len(shapes) != 1 or shapes[0][0] != args.pin_layer:
            faults.append(f'pin {name} has shapes {shapes}, not one on {args.pin_layer}')
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if abs(y0) > TOLERANCE:
            faults.append(f'pin {name} at y {y0:g} is off the south edge')
        placed.append(((x0 + x1) / 2, name))
    placed.sort()
    for index, (x, name) in enumerate(placed):
        if index < len(order) and order[index] != name:
            faults.append(f'pin {index} from the west is {name}, the document has {order[index]}')
        if abs(x - (first_x + pitch * index)) > TOLERANCE:
            faults.append(f'pin {name} at x {x:.3f}, pin {index} belongs at {first_x + pitch * index:.2f}')

    # Supply straps reaching both side edges
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = pins.get(name)
        if pin is None or pin['use'] != use:
            faults.append(f'no {use} pin {name}')
            continue
        straps = [shape for shape in pin['shapes'] if shape[0] == args.supply_layer]
        west = [shape for shape in straps if abs(shape[1]) < TOLERANCE]
        east = [shape for shape in straps if abs(shape[3] - width) < TOLERANCE]
        if not west or not east:
            faults.append(f'{name} has no {args.supply_layer} strap at the west and east edges')

    if faults:
        more = f'; {len(faults) - 6} more' if len(faults) > 6 else ''
        print('CHECK FAIL handoff_pins: ' + '; '.join(faults[:6]) + more)
        return 1
    print(f'CHECK PASS handoff_pins: {args.macro} {width:g} x {height:g} um, {len(placed)} signal pins on the south edge '
          f'in the order of the interface document, VDD and VSS straps on {args.supply_layer}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
