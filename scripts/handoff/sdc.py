#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc.py
# Block constraints for integration and their budget check
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tkinter

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from lef_pins import list_table, read_lef  # noqa: E402

TOLERANCE = 0.0005

# ============================================================================
# Writing
# ============================================================================

# Lines of the sign-off constraints and what integration gets instead. Each
# must be found exactly once, or the source has changed under the script.
REPLACED = [
    (r'source \S*/sdc\.tcl\n', ''),
    (r'set core \[at_mean_arrival clk\]\n', '# Budgets count from the clock edge at the block pins\nset core {-clock clk}\n'),
    (r'set apb  \[at_mean_arrival pclk\]\n', 'set apb  {-clock pclk}\n'),
    (r'if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n    set_propagated_clock \[all_clocks\]\n\}\n',
     'set_propagated_clock [all_clocks]\n'),
    (r'set_driving_cell [^\n]*\n', ''),
    (r'set_load [^\n]*\n', ''),
    (r'# =+\n# Port drive and load\n# =+\n\n', ''),
]

FORBIDDEN = ['at_mean_arrival', 'reference_pin', 'source ', 'set_driving_cell', 'set_load']


def write(source_path, output, mode):
    text = open(source_path).read()
    body = text.split('\n\n', 1)[1]
    for pattern, replacement in REPLACED:
        body, count = re.subn(pattern, replacement, body)
        if count != 1:
            raise ValueError(f'{source_path}: {count} matches of {pattern!r}, not one')
    body = re.sub(r'\n{3,}', '\n\n', body)
    for word in FORBIDDEN:
        if word in body:
            raise ValueError(f'{source_path}: {word!r} is left in the constraints')
    name = output.rsplit('/', 1)[-1]
    title = {'func': 'functional mode', 'shift': 'scan shift mode'}[mode]
    rule = '# ' + '-' * 76
    banner = f'{rule}\n# {name}\n# Canceller block constraints for integration, {title}\n{rule}\n\n'
    with open(output, 'w') as target:
        target.write(banner + body)


# ============================================================================
# Reading
# ============================================================================

class Constraints:
    """Port delays, clocks and cases of an SDC, read by a Tcl interpreter with stub commands."""

    def __init__(self, path, ports, inputs, outputs, mean_arrival=False):
        self.ports = ports
        self.inputs = inputs
        self.outputs = outputs
        self.delays = {}
        self.clocks = {}
        self.cases = {}
        self.faults = []
        tcl = tkinter.Tcl()
        for name, command in [
            ('get_ports', self.get_ports), ('get_clocks', self.get_clocks), ('all_clocks', self.all_clocks),
            ('all_inputs', lambda *words: self.listed(self.inputs)),
            ('all_outputs', lambda *words: self.listed(self.outputs)),
            ('create_clock', self.create_clock), ('set_input_delay', self.delay('input')),
            ('set_output_delay', self.delay('output')), ('set_case_analysis', self.case_analysis),
        ]:
            tcl.createcommand(name, command)
        for name in ['set_clock_uncertainty', 'set_timing_derate', 'set_propagated_clock', 'set_max_delay',
                     'set_false_path', 'set_driving_cell', 'set_load']:
            tcl.createcommand(name, lambda *words: '')
        self.tcl = tcl
        # The sign-off constraints keep only the clock of at_mean_arrival
        if mean_arrival:
            tcl.eval('rename source tcl_source')
            tcl.eval('proc source {file} { if {[file tail $file] ne "sdc.tcl"} { uplevel 1 [list tcl_source $file] } }')
            tcl.eval('proc at_mean_arrival {clock} { list -clock $clock }')
            tcl.eval(f'tcl_source {{{path}}}')
            return
        tcl.eval(f'source {{{path}}}')

    def listed(self, items):
        return self.tcl.call('list', *items) if items else ''

    def get_ports(self, *words):
        names = []
        for pattern in self.tcl.splitlist(' '.join(self.tcl.splitlist(' '.join(words)))):
            if pattern.startswith('-'):
                continue
            if pattern in self.ports:
                found = [pattern]
            else:
                found = [port for port in self.ports if fnmatch.fnmatchcase(port, pattern.replace('[', '[[]'))]
            if not found:
                self.faults.append(f'get_ports {pattern} matches nothing')
            names += found
        return self.listed(names)

    def get_clocks(self, *words):
        return self.listed([word for word in words if not word.startswith('-')])

    def all_clocks(self, *words):
        return self.listed(list(self.clocks))

    def create_clock(self, *words):
        words = list(words)
        name = words[words.index('-name') + 1]
        self.clocks[name] = float(words[words.index('-period') + 1])
        return name

    def case_analysis(self, value, ports):
        for port in self.tcl.splitlist(ports):
            self.cases[port] = value
        return ''

    def delay(self, kind):
        def record(*words):
            words = list(words)
            clock = None
            side = None
            values = []
            index = 0
            while index < len(words):
                word = words[index]
                if word == '-clock':
                    clock = words[index + 1]
                    index += 1
                elif word in ('-max', '-min'):
                    side = word[1:]
                elif word.startswith('-') and not re.fullmatch(r'-[\d.]+', word):
                    self.faults.append(f'set_{kind}_delay {word} is not for integration')
                    index += 1
                else:
                    values.append(word)
                index += 1
            if len(values) != 2 or clock is None or side is None:
                self.faults.append(f'set_{kind}_delay {" ".join(words)} is unreadable')
                return ''
            value = float(values[0])
            for port in self.tcl.splitlist(values[1]):
                self.delays[(port, side)] = (kind, clock, value)
            return ''
        return record


# ============================================================================
# Budgets of the document
# ============================================================================

def port_bits(cell, widths, ports):
    """Bits of the ports a row names: lists and 'a to b' ranges of names that differ in one digit."""
    names = re.findall(r'``([^`]+)``', cell)
    if ' to ' in cell and len(names) == 2:
        first, last = names
        prefix = re.match(r'(\D*)(\d)(.*)', first)
        end = re.match(r'(\D*)(\d)(.*)', last)
        names = [f'{prefix.group(1)}{digit}{prefix.group(3)}' for digit in range(int(prefix.group(2)), int(end.group(2)) + 1)]
    bits = []
    for name in names:
        if int(widths) == 1:
            bits.append(name)
        else:
            bits += [f'{name}[{bit}]' for bit in range(int(widths))]
    missing = [bit for bit in bits if bit not in ports]
    return bits, missing


def expected(doc, ports):
    """{mode: {port: (kind, clock, max)}}, clock periods and constant ports from the port table."""
    rows = list_table(open(doc).read(), '1.1 Ports')
    budgets = {'func': {}, 'shift': {}}
    periods = {}
    constants = []
    faults = []
    shift_half = None
    text = open(doc).read()
    match = re.search(r'shift-mode budgets are half of the ([\d.]+) ns shift period', text)
    if match:
        shift_half = float(match.group(1)) / 2
    else:
        faults.append('no shift period in the document')
    for row in rows[1:]:
        port, direction, width, clock, budget = (row + [''] * 5)[:5]
        bits, missing = port_bits(port, width, ports)
        faults += [f'document port {bit} is not a pin' for bit in missing]
        clock = clock.strip('`')
        plain = re.fullmatch(r'(input|output) ([\d.]+) ns', budget)
        period = re.fullmatch(r'([\d.]+) ns period.*', budget)
        scan = re.fullmatch(r'shift (input|output) ([\d.]+) ns, bits 7:0 on ``(\w+)``, bit 8 on ``(\w+)``', budget)
        if plain:
            for bit in bits:
                budgets['func'][bit] = (plain.group(1), clock, float(plain.group(2)))
                if shift_half is not None:
                    budgets['shift'][bit] = (plain.group(1), clock, shift_half)
        elif period:
            periods[bits[0]] = float(period.group(1))
        elif scan:
            for bit in bits:
                index = int(bit.split('[')[1].rstrip(']'))
                budgets['shift'][bit] = (scan.group(1), scan.group(3) if index < 8 else scan.group(4), float(scan.group(2)))
        elif budget.startswith('constant'):
            constants += bits
        elif not budget.startswith('asserted'):
            faults.append(f'budget of {port} is unreadable: {budget}')
    return budgets, periods, constants, faults


def check(args):
    faults = []
    size, pins = read_lef(args.lef, 'fdic')
    if not pins:
        print(f'CHECK FAIL handoff_sdc: no pins in {args.lef}')
        return 1
    ports = [name for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')]
    inputs = [name for name in ports if pins[name]['direction'] == 'INPUT']
    outputs = [name for name in ports if pins[name]['direction'] == 'OUTPUT']
    budgets, periods, constants, document_faults = expected(args.doc, ports)
    faults += document_faults
    counted = 0
    for mode, path in (('func', args.func), ('shift', args.shift)):
        try:
            constraints = Constraints(path, ports, inputs, outputs)
        except (tkinter.TclError, OSError, ValueError) as error:
            faults.append(f'{mode}: {path} is unreadable: {error}')
            continue
        faults += [f'{mode}: {fault}' for fault in constraints.faults]
        text = open(path).read()
        faults += [f'{mode}: {word!r} in the constraints' for word in FORBIDDEN if word in text]
        if mode == 'func':
            for clock, period in periods.items():
                if abs(constraints.clocks.get(clock, -1) - period) > TOLERANCE:
                    faults.append(f'func: clock {clock} period {constraints.clocks.get(clock)}, the document {period}')
        for port in constants:
            if port not in constraints.cases:
                faults.append(f'{mode}: {port} is not held constant')
        for port, (kind, clock, limit) in budgets[mode].items():
            counted += 1
            late = constraints.delays.get((port, 'max'))
            early = constraints.delays.get((port, 'min'))
            if late is None or early is None:
                faults.append(f'{mode}: {port} has no {kind} delay')
                continue
            if late[0] != kind or late[1] != clock or abs(late[2] - limit) > TOLERANCE:
                faults.append(f'{mode}: {port} has {late[0]} delay {late[2]:g} ns on {late[1]}, the document {kind} {limit:g} ns on {clock}')
            if early[1] != clock or abs(early[2]) > TOLERANCE:
                faults.append(f'{mode}: {port} has smallest delay {early[2]:g} ns on {early[1]}, not 0 on {clock}')
    if faults:
        more = f'; {len(faults) - 6} more' if len(faults) > 6 else ''
        print('CHECK FAIL handoff_sdc: ' + '; '.join(faults[:6]) + more)
        return 1
    print(f'CHECK PASS handoff_sdc: {counted} port budgets of both modes as in the interface document, '
          'on the clocks at the block pins')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    writer = commands.add_parser('write')
    writer.add_argument('--mode', choices=['func', 'shift'], required=True)
    writer.add_argument('-o', '--output', required=True)
    writer.add_argument('source')
    checker = commands.add_parser('check')
    checker.add_argument('--lef', required=True)
    checker.add_argument('--doc', required=True)
    checker.add_argument('--func', required=True)
    checker.add_argument('--shift', required=True)
    args = parser.parse_args()
    if args.command == 'write':
        try:
            write(args.source, args.output, args.mode)
        except (OSError, ValueError) as error:
            print(f'FAIL sdc: {error}')
            return 1
        return 0
    return check(args)


if __name__ == '__main__':
    sys.exit(main())
