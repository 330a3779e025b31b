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
    (r'source \S*/sdc\.tcl\nset core \[at_mean_arrival clk\]\nset apb  \[at_mean_arrival pclk\]\n', '@REFERENCE@'),
    (r'if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n    set_propagated_clock \[all_clocks\]\n\}\n',
     'set_propagated_clock [get_clocks {clk pclk}]\n'),
    (r'set_driving_cell [^\n]*\n', ''),
    (r'set_load [^\n]*\n', ''),
    (r'# =+\n# Port drive and load\n# =+\n\n', ''),
    (r'(# =+\n# Crossings between clk and pclk\n# =+\n\n)',
     '\\1# Each bound names the virtual clocks of the port budgets beside the clocks\n'
     '# that they stand for, so that a path between a port and a register of the\n'
     '# other clock keeps it.\n\n'),
]

# The block's own output hold requirement, with the comment above it, and its
# uses. Integration gets the budget of the interface document in its place.
OUTPUT_HOLD = r'(?m)^(?:# [^\n]*\n)*set output_hold [\d.]+\n\n'
OUTPUT_HOLD_USE = r'-min \[expr \{-\$output_hold\}\]( +)'

# The bound on the partitions' input pins shares the top's own layout between
# the top and the partitions. Its pins are inside the block, which a chip
# reads through its model, so integration does not get it.
PARTITION_BOUND = (r'(?m)^# Partition inputs\nset partition_inputs \[get_pins [^\n]*\n(?:# [^\n]*\n)*'
                   r'(?:set partition_bound [^\n]*\n)?set_max_delay [^\n]*\$partition_inputs\n\n?')

# Each source reads the grade's core period from the environment once, with a
# comment above it. Integration gets the figure and a comment of its own.
PERIOD_READ = r'(?m)((?:^# [^\n]*\n)*)^set (\w+)( +)\$::env\(CORE_PERIOD\)\n'
PERIOD_COMMENTS = {
    'core_period': '# Core period of the {grade} grade, which every bound below follows\n',
    'crossing_bound': '# The crossings keep the functional bound, one core period of the\n'
                      '# {grade} grade, so that shift mode asks no less of them.\n',
}

FORBIDDEN = ['at_mean_arrival', 'reference_pin', 'source ', 'set_driving_cell', 'set_load', 'output_hold',
             'get_pins', 'partition_inputs', 'partition_bound', '::env', 'CORE_PERIOD']

# Real clock of each port budget and its virtual clock
CLOCKS = {'clk': 'clk_io', 'pclk': 'pclk_io'}
RULE = '# ' + '=' * 76


def read_latency(path):
    """{clock: (early, late)} of the mean register arrival, one line a clock."""
    latency = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 3:
                    raise ValueError
                early, late = float(words[1]), float(words[2])
            except ValueError:
                raise ValueError(f'{path}:{number}: unreadable line {line.strip()}')
            latency[words[0]] = (early, late)
    missing = [clock for clock in CLOCKS if clock not in latency]
    if missing:
        raise ValueError(f'{path}: no latency of {", ".join(missing)}')
    return latency


def reference(body, latency, corner):
    """Section of the virtual clocks, their latency and the budget options."""
    clocks = {}
    for name in CLOCKS:
        match = re.findall(rf'^create_clock -name {name}\s+(-period .*?)\s*\[get_ports \w+\]$', body, re.M)
        if len(match) != 1:
            raise ValueError(f'{len(match)} create_clock lines of {name}, not one')
        clocks[name] = match[0]
    margins = {}
    for check in ('setup', 'hold'):
        match = re.findall(rf'^set_clock_uncertainty -{check}\s+(\S+) \[all_clocks\]$', body, re.M)
        if len(match) != 1:
            raise ValueError(f'{len(match)} {check} uncertainties on all clocks, not one')
        margins[check] = match[0]
    early, late = latency['clk']
    apb_early, apb_late = latency['pclk']
    names = list(CLOCKS.values())
    width = max(len(name) for name in names)
    lines = [
        '', RULE, '# Budget reference', RULE, '',
        "# The port budgets count from the mean clock arrival at the block's",
        f'# registers, which follows the clk pin by {early:.3f} ns early and {late:.3f} ns late at',
        f'# the {corner} corner, and the pclk pin by {apb_early:.3f} and {apb_late:.3f} ns.',
    ]
    lines += [f'create_clock -name {virtual:<{width}} {clocks[name]}' for name, virtual in CLOCKS.items()]
    lines += [f'set_clock_latency -{side} {latency[name][index]:.3f} [get_clocks {virtual}]'
              for name, virtual in CLOCKS.items() for index, side in enumerate(('min', 'max'))]
    lines += [f'set_clock_uncertainty -{check:<5} {margins[check]} [get_clocks {{{" ".join(names)}}}]'
              for check in ('setup', 'hold')]
    lines += ['', 'set core {-clock clk_io}', 'set apb  {-clock pclk_io}', '']
    return '\n'.join(lines) + '\n'


def crossings(body):
    """Clock exceptions also name the virtual clocks of the clocks that they name."""
    def widen(match):
        line = match.group(0)
        for name, virtual in CLOCKS.items():
            line = line.replace(f'[get_clocks {name}]', f'[get_clocks {{{name} {virtual}}}]')
        return line
    body, count = re.subn(r'^set_(max_delay|false_path) [^\n]*\[get_clocks [^\n]*$', widen, body, flags=re.M)
    if not count:
        raise ValueError('no exception between the clocks')
    return body


def budget_hold(body, source_path):
    """Smallest output delays of 0 ns where the block requires its own output hold."""
    def zero(match):
        gap = match.group(1)
        if len(gap) > 1:
            gap = ' ' * (len(match.group(0)) - len('-min 0.0'))
        return '-min 0.0' + gap
    body, settings = re.subn(OUTPUT_HOLD, '', body)
    body, uses = re.subn(OUTPUT_HOLD_USE, zero, body)
    if settings > 1 or bool(settings) != bool(uses):
        raise ValueError(f'{source_path}: {settings} settings and {uses} uses of output_hold')
    return body


def grade_period(body, source_path, period, grade):
    """The grade's period in place of the environment's, with its own comment."""
    reads = re.findall(PERIOD_READ, body)
    if len(reads) != 1:
        raise ValueError(f'{source_path}: {len(reads)} reads of CORE_PERIOD, not one')
    name = reads[0][1]
    if name not in PERIOD_COMMENTS:
        raise ValueError(f'{source_path}: CORE_PERIOD read into {name}, which the writer does not know')
    comment = PERIOD_COMMENTS[name].format(grade=grade)
    return re.sub(PERIOD_READ, lambda match: f'{comment}set {name}{match.group(3)}{period}\n', body)


def write(source_path, output, mode, latency_path, corner, period, grade):
    text = open(source_path).read()
    body = text.split('\n\n', 1)[1]
    latency = read_latency(latency_path)
    body = grade_period(body, source_path, period, grade)
    for pattern, replacement in REPLACED:
        body, count = re.subn(pattern, replacement, body)
        if count != 1:
            raise ValueError(f'{source_path}: {count} matches of {pattern!r}, not one')
    body, bounds = re.subn(PARTITION_BOUND, '', body)
    if bounds > 1:
        raise ValueError(f'{source_path}: {bounds} bounds on the partition inputs, not one at most')
    body = budget_hold(body, source_path)
    body = crossings(body)
    body = body.replace('@REFERENCE@', reference(body, latency, corner))
    body = re.sub(r'\n{3,}', '\n\n', body)
    for word in FORBIDDEN:
        if word in body:
            raise ValueError(f'{source_path}: {word!r} is left in the constraints')
    name = output.rsplit('/', 1)[-1]
    title = {'func': 'functional mode', 'shift': 'scan shift mode'}[mode]
    rule = '# ' + '-' * 76
    banner = f'{rule}\n# {name}\n# Integration constraints at {grade}, {title}, {corner} corner\n{rule}\n\n'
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
        self.waveforms = {}
        self.virtual = set()
        self.latencies = {}
        self.uncertainties = {}
        self.exceptions = []
        self.bounds = []
        self.cases = {}
        self.faults = []
        tcl = tkinter.Tcl()
        for name, command in [
            ('get_ports', self.get_ports), ('get_clocks', self.get_clocks), ('all_clocks', self.all_clocks),
            ('all_inputs', lambda *words: self.listed(self.inputs)),
            ('all_outputs', lambda *words: self.listed(self.outputs)),
            ('create_clock', self.create_clock), ('set_input_delay', self.delay('input')),
            ('set_output_delay', self.delay('output')), ('set_case_analysis', self.case_analysis),
            ('set_clock_latency', self.clock_latency), ('set_clock_uncertainty', self.clock_uncertainty),
            ('set_max_delay', self.exception('set_max_delay')), ('set_false_path', self.exception('set_false_path')),
        ]:
            tcl.createcommand(name, command)
        for name in ['set_timing_derate', 'set_propagated_clock', 'set_driving_cell', 'set_load']:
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
        names = [name for word in words if not word.startswith('-') for name in self.tcl.splitlist(word)]
        return self.listed(names)

    def all_clocks(self, *words):
        return self.listed(list(self.clocks))

    def create_clock(self, *words):
        words = list(words)
        name = words[words.index('-name') + 1]
        period = float(words[words.index('-period') + 1])
        self.clocks[name] = period
        waveform = self.tcl.splitlist(words[words.index('-waveform') + 1]) if '-waveform' in words else (0, period / 2)
        self.waveforms[name] = tuple(float(edge) for edge in waveform)
        taken = {'-name', '-period', '-waveform'}
        sources = [word for index, word in enumerate(words) if not word.startswith('-') and words[index - 1] not in taken]
        if not sources:
            self.virtual.add(name)
        return name

    def options(self, words, flags, valued):
        """Flags found, values of valued options, and the remaining words."""
        found = set()
        values = {}
        rest = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in valued:
                values[word] = words[index + 1]
                index += 1
            elif word in flags:
                found.add(word)
            else:
                rest.append(word)
            index += 1
        return found, values, rest

    def clock_latency(self, *words):
        found, _, rest = self.options(list(words), {'-min', '-max'}, set())
        if len(rest) != 2 or len(found) != 1:
            self.faults.append(f'set_clock_latency {" ".join(words)} is not for integration')
            return ''
        side = next(iter(found))[1:]
        for clock in self.tcl.splitlist(rest[1]):
            self.latencies.setdefault(clock, {})[side] = float(rest[0])
        return ''

    def clock_uncertainty(self, *words):
        found, _, rest = self.options(list(words), {'-setup', '-hold'}, set())
        if len(rest) != 2 or len(found) != 1:
            self.faults.append(f'set_clock_uncertainty {" ".join(words)} is not for integration')
            return ''
        check = next(iter(found))[1:]
        for clock in self.tcl.splitlist(rest[1]):
            self.uncertainties.setdefault(clock, {})[check] = float(rest[0])
        return ''

    def exception(self, command):
        def record(*words):
            _, values, rest = self.options(list(words), {'-setup', '-hold', '-ignore_clock_latency'}, {'-from', '-to'})
            self.exceptions.append((command, ' '.join(words), {
                side: set(self.tcl.splitlist(values[f'-{side}'])) if f'-{side}' in values else set()
                for side in ('from', 'to')}))
            if command == 'set_max_delay':
                try:
                    self.bounds.append((float(rest[0]), ' '.join(words)))
                except (IndexError, ValueError):
                    self.faults.append(f'set_max_delay {" ".join(words)} is unreadable')
            return ''
        return record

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
        period = re.match(r'([\d.]+) ns\b', budget) if clock == 'clock' else None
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


def reference_faults(label, constraints, latency):
    """The budgets' virtual clocks against their real clocks and the corner's latency."""
    faults = []
    for name, virtual in CLOCKS.items():
        if virtual not in constraints.clocks:
            faults.append(f'{label}: no virtual clock {virtual}')
            continue
        if virtual not in constraints.virtual:
            faults.append(f'{label}: {virtual} has a source')
        if name not in constraints.clocks or name in constraints.virtual:
            faults.append(f'{label}: no clock {name} on its port')
            continue
        if abs(constraints.clocks[virtual] - constraints.clocks[name]) > TOLERANCE or \
                constraints.waveforms[virtual] != constraints.waveforms[name]:
            faults.append(f'{label}: {virtual} is not timed as {name}')
        for index, side in enumerate(('min', 'max')):
            value = constraints.latencies.get(virtual, {}).get(side)
            if value is None or abs(value - latency[name][index]) > TOLERANCE:
                faults.append(f'{label}: {virtual} {side} latency {value}, the mean register arrival {latency[name][index]:.3f}')
        for check in ('setup', 'hold'):
            mine = constraints.uncertainties.get(virtual, {}).get(check)
            real = constraints.uncertainties.get(name, {}).get(check)
            if real is None or mine != real:
                faults.append(f'{label}: {virtual} {check} uncertainty {mine}, {name} {real}')
        if name in constraints.latencies:
            faults.append(f'{label}: {name} has an ideal latency')
    clock_bounds = 0
    for command, words, sides in constraints.exceptions:
        for clocks in sides.values():
            for name in clocks & set(CLOCKS):
                if CLOCKS[name] not in clocks:
                    faults.append(f'{label}: {command} {words} leaves out {CLOCKS[name]}')
            clock_bounds += bool(clocks & set(CLOCKS))
    if not clock_bounds:
        faults.append(f'{label}: no exception between the clocks')
    return faults


def grade_faults(label, mode, constraints, periods, grade_period):
    """Clock periods and delay bounds against the grade's period and the document."""
    faults = []
    if mode == 'func':
        for clock, period in periods.items():
            if abs(constraints.clocks.get(clock, -1) - period) > TOLERANCE:
                faults.append(f'{label}: clock {clock} period {constraints.clocks.get(clock)}, the document {period}')
        if abs(constraints.clocks.get('clk', -1) - grade_period) > TOLERANCE:
            faults.append(f'{label}: clock clk period {constraints.clocks.get("clk")}, the grade {grade_period:g}')
    for bound, words in constraints.bounds:
        if abs(bound - grade_period) > TOLERANCE:
            faults.append(f'{label}: set_max_delay {words}, not the grade period {grade_period:g}')
    if not constraints.bounds:
        faults.append(f'{label}: no set_max_delay')
    return faults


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
    # The document gives one core period, and each grade has its own
    periods.pop('clk', None)
    counted = 0
    for corner, func, shift, latency_path in args.corner:
        try:
            latency = read_latency(latency_path)
        except (OSError, ValueError) as error:
            faults.append(f'{corner}: {error}')
            continue
        for mode, path in (('func', func), ('shift', shift)):
            label = f'{corner} {mode}'
            try:
                constraints = Constraints(path, ports, inputs, outputs)
            except (tkinter.TclError, OSError, ValueError) as error:
                faults.append(f'{label}: {path} is unreadable: {error}')
                continue
            faults += [f'{label}: {fault}' for fault in constraints.faults]
            text = open(path).read()
            faults += [f'{label}: {word!r} in the constraints' for word in FORBIDDEN if word in text]
            faults += reference_faults(label, constraints, latency)
            faults += grade_faults(label, mode, constraints, periods, args.period)
            for port in constants:
                if port not in constraints.cases:
                    faults.append(f'{label}: {port} is not held constant')
            for port, (kind, clock, limit) in budgets[mode].items():
                counted += 1
                virtual = CLOCKS.get(clock, clock)
                late = constraints.delays.get((port, 'max'))
                early = constraints.delays.get((port, 'min'))
                if late is None or early is None:
                    faults.append(f'{label}: {port} has no {kind} delay')
                    continue
                if late[0] != kind or late[1] != virtual or abs(late[2] - limit) > TOLERANCE:
                    faults.append(f'{label}: {port} has {late[0]} delay {late[2]:g} ns on {late[1]}, '
                                  f'the document {kind} {limit:g} ns on {virtual}')
                if early[1] != virtual or abs(early[2]) > TOLERANCE:
                    faults.append(f'{label}: {port} has smallest delay {early[2]:g} ns on {early[1]}, not 0 on {virtual}')
    if not args.corner:
        faults.append('no corner was given')
    if faults:
        more = f'; {len(faults) - 6} more' if len(faults) > 6 else ''
        print('CHECK FAIL handoff_sdc: ' + '; '.join(faults[:6]) + more)
        return 1
    corners = ', '.join(corner[0] for corner in args.corner)
    print(f'CHECK PASS handoff_sdc: {counted} port budgets of both modes at {corners} as in the interface document, '
          f'on virtual clocks at the mean register arrival, clk and every delay bound at {args.period:g} ns')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    writer = commands.add_parser('write')
    writer.add_argument('--mode', choices=['func', 'shift'], required=True)
    writer.add_argument('--corner', required=True)
    writer.add_argument('--latency', required=True, help='mean register arrival of each clock at the corner')
    writer.add_argument('--period', required=True, help="the grade's core period in ns, as its configuration gives it")
    writer.add_argument('--grade', required=True, help='name of the grade for the comments, such as 115.2 MHz')
    writer.add_argument('-o', '--output', required=True)
    writer.add_argument('source')
    checker = commands.add_parser('check')
    checker.add_argument('--lef', required=True)
    checker.add_argument('--doc', required=True)
    checker.add_argument('--period', required=True, type=float, help="the grade's core period in ns")
    checker.add_argument('--corner', nargs=4, action='append', default=[],
                         metavar=('NAME', 'FUNC', 'SHIFT', 'LATENCY'))
    args = parser.parse_args()
    if args.command == 'write':
        try:
            if not float(args.period) > 0:
                raise ValueError(f'period {args.period} is not positive')
            write(args.source, args.output, args.mode, args.latency, args.corner, args.period, args.grade)
        except (OSError, ValueError) as error:
            print(f'FAIL sdc: {error}')
            return 1
        return 0
    return check(args)


if __name__ == '__main__':
    sys.exit(main())
