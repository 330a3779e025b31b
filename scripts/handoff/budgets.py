#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budgets.py
# Partition budgets and their slack in the flat run
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_pins import read_lef  # noqa: E402
from sdc import Constraints  # noqa: E402

MODES = ('func', 'shift')
CHECKS = ('setup', 'hold')
SIDES = ('in_top', 'in_part', 'out_part', 'out_top')
PORT = 'port'


def read_result(path):
    """Figures {name: value}, failures and whether the session finished."""
    figures = {}
    failures = []
    finished = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'figure' and len(words) == 4:
                try:
                    figures[words[2]] = float(words[3])
                except ValueError:
                    raise ValueError(f'{path}:{number}: unreadable figure {line.strip()}')
            elif words[0] == 'fail':
                failures.append(line[5:].strip())
            elif words[0] == 'done' and len(words) == 1:
                finished = True
            else:
                raise ValueError(f'{path}:{number}: unreadable line {line.strip()}')
    return figures, failures, finished


def flat_split(result_path):
    """Setup budget and output hold at which the flat run split the boundary paths in func, from its log."""
    log_path = re.sub(r'\.result$', '.log', result_path)
    if log_path == result_path:
        raise ValueError(f'{result_path} is not a .result file')
    with open(log_path) as source:
        splits = re.findall(r'^Partition budgets in func, setup ([\d.]+) ns, hold 0 ns in and ([\d.]+) ns out',
                            source.read(), re.M)
    if len(splits) != 1:
        raise ValueError(f'{log_path}: {len(splits)} func budget lines, not one')
    return float(splits[0][0]), float(splits[0][1])


def port_budgets(sdc, ports, inputs, outputs):
    """{(kind, clock, late, early): [ports]} of one mode's partition constraints."""
    constraints = Constraints(sdc, ports, inputs, outputs, mean_arrival=True)
    if constraints.faults:
        raise ValueError(f'{sdc}: ' + '; '.join(constraints.faults))
    groups = {}
    for port in ports:
        late = constraints.delays.get((port, 'max'))
        early = constraints.delays.get((port, 'min'))
        if late is None and early is None:
            continue
        if late is None or early is None:
            raise ValueError(f'{sdc}: {port} has only one side of its delay')
        groups.setdefault((late[0], late[1], late[2], early[2]), []).append(port)
    return groups, constraints.clocks, constraints.cases


def port_list(names):
    """Buses written once, as name[high:low]."""
    buses = {}
    for name in names:
        base, _, bit = name.partition('[')
        buses.setdefault(base, []).append(int(bit.rstrip(']')) if bit else None)
    words = []
    for base, bits in buses.items():
        if bits == [None]:
            words.append(base)
        else:
            words.append(f'{base}[{max(bits)}:{min(bits)}]')
    return ', '.join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True, help='partition abstract, for its ports')
    parser.add_argument('--func', required=True)
    parser.add_argument('--shift', required=True)
    parser.add_argument('--instances', required=True)
    parser.add_argument('--period', required=True, type=float, help="the grade's core period in ns")
    parser.add_argument('--grade', required=True, help='name of the grade, such as 115.2 MHz')
    parser.add_argument('--sides', choices=['auto', 'required'], default='auto')
    parser.add_argument('--out', required=True)
    parser.add_argument('results', nargs='+', help='CORNER=RESULT of the flat run')
    args = parser.parse_args()

    instances = args.instances.split()
    faults = []
    notes = []

    # Budgets at the grade's period, which the constraints read from the environment
    os.environ['CORE_PERIOD'] = f'{args.period:g}'
    try:
        size, pins = read_lef(args.lef, 'fdic_part')
        ports = [name for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')]
        if not ports:
            raise ValueError(f'no partition pins in {args.lef}')
        inputs = [name for name in ports if pins[name]['direction'] == 'INPUT']
        outputs = [name for name in ports if pins[name]['direction'] == 'OUTPUT']
        closed = {mode: port_budgets(path, ports, inputs, outputs) for mode, path in (('func', args.func), ('shift', args.shift))}
    except (OSError, ValueError) as error:
        print(f'CHECK FAIL handoff_budgets: unreadable constraints: {error}')
        return 1
    func_groups, func_clocks, _ = closed['func']
    if abs(func_clocks.get('clk', -1) - args.period) > 0.0005:
        faults.append(f'func: partition clock period {func_clocks.get("clk")}, the grade {args.period:g}')
    # The boundary is split at half the period. A port that the partition's
    # constraints let arrive later (rst_n, whose reset tree is kept short)
    # asks more of the partition than the split, and its sides in the flat
    # run are judged at the split all the same. An earlier one would take
    # time from the top that the split gives it, and fails.
    setup_budget = 0.5 * args.period
    setup_budgets = {late for kind, clock, late, early in func_groups if clock == 'clk'}
    if not any(abs(late - setup_budget) <= 0.0005 for late in setup_budgets):
        print(f'CHECK FAIL handoff_budgets: no setup budget on clk in func at half the period, {setup_budget:.3f} ns')
        return 1
    for (kind, clock, late, early), group in sorted(func_groups.items()):
        if clock != 'clk' or abs(late - setup_budget) <= 0.0005:
            continue
        if late < setup_budget:
            faults.append(f'func: {port_list(group)} {kind} budget {late:.3f} ns, inside the split at {setup_budget:.3f} ns')
        elif kind == 'input':
            notes.append(f'func: {port_list(group)} may arrive {late:.3f} ns after the mean clock arrival in the '
                         f'partition\'s constraints, later than the split at {setup_budget:.3f} ns, and its sides are '
                         f'judged at the split')
        else:
            faults.append(f'func: {port_list(group)} output budget {late:.3f} ns, not the split at {setup_budget:.3f} ns')
    output_holds = {-early for kind, clock, late, early in func_groups if kind == 'output'}
    hold_shift = {}
    for mode, (groups, clocks, cases) in closed.items():
        budgeted = {port for group in groups.values() for port in group}
        open_ports = [port for port in ports if port not in budgeted and port not in clocks and port not in cases]
        if open_ports:
            faults.append(f'{mode}: {len(open_ports)} partition ports without a budget, first {open_ports[0]}')

    # Flat run figures
    slack = {}
    for item in args.results:
        corner, _, path = item.partition('=')
        try:
            figures, failures, finished = read_result(path)
        except (OSError, ValueError) as error:
            faults.append(f'unreadable flat result: {error}')
            continue
        if not finished:
            faults.append(f'{corner}: flat result unfinished')
        try:
            share, held = flat_split(path)
            if abs(share - setup_budget) > 0.0005:
                faults.append(f'{corner}: flat timing split the boundary at {share:.3f} ns, '
                              f'the budget at {args.period:g} ns is {setup_budget:.3f} ns')
            # An output hold other than the partition's moves the two hold
            # sides of its outputs by the difference. The files keep the flat
            # figures with a note, and the sides are judged at the partition's.
            for hold in output_holds:
                if abs(held - hold) > 0.0005:
                    hold_shift[corner] = held - hold
                    notes.append(f'{corner}: flat timing held the partition outputs {held:.3f} ns, their constraints '
                                 f'{hold:.3f} ns, so its out_part hold sides read {held - hold:.3f} ns low and its '
                                 f'out_top hold sides as much high')
        except (OSError, ValueError) as error:
            faults.append(f'{corner}: no budget of the flat run: {error}')
        faults += [f'{corner}: flat run failed: {failure}' for failure in failures]
        sides_present = any(f'{instance}_{mode}_{check}_{side}' in figures
                            for instance in instances for mode in MODES for check in CHECKS for side in SIDES)
        if not sides_present:
            if args.sides == 'required':
                faults.append(f'{corner}: the flat result has no side figures')
            else:
                notes.append(f'{corner}: the flat result gives the budget figure alone, no side figures')
        for instance in instances:
            name = f'{instance}_budget'
            if name not in figures:
                faults.append(f'{corner}: no figure {name}')
            else:
                slack[(instance, corner, 'budget')] = figures[name]
            for mode in MODES:
                for check in CHECKS:
                    names = [f'{instance}_{mode}_{check}_{side}' for side in SIDES]
                    found = [name for name in names if name in figures]
                    # A set that any instance has, every instance must have whole
                    wanted = any(f'{other}_{mode}_{check}_{side}' in figures for other in instances for side in SIDES)
                    if wanted and len(found) != len(names):
                        missing = [name for name in names if name not in figures]
                        faults.append(f'{corner}: {instance} lacks {", ".join(missing)}')
                    for side in SIDES + (PORT,):
                        name = f'{instance}_{mode}_{check}_{side}'
                        if name in figures:
                            slack[(instance, corner, mode, check, side)] = figures[name]
    corners = [item.partition('=')[0] for item in args.results]

    for key, value in slack.items():
        if value < 0:
            faults.append(f'{" ".join(key)} slack {value:.3f} ns')
        if len(key) == 5 and key[1] in hold_shift and key[3] == 'hold' and key[4] in ('out_part', 'out_top'):
            moved = value + hold_shift[key[1]] * (1 if key[4] == 'out_part' else -1)
            if moved < 0 <= value:
                faults.append(f'{" ".join(key)} slack {moved:.3f} ns at the partition\'s output hold')

    if faults:
        more = f'; {len(faults) - 6} more' if len(faults) > 6 else ''
        print('CHECK FAIL handoff_budgets: ' + '; '.join(faults[:6]) + more)
        return 1

    # One file per instance
    os.makedirs(args.out, exist_ok=True)
    for instance in instances:
        lines = [f'Budgets of {instance} (fdic_part) at {args.grade}, clk {args.period:g} ns', '']
        lines.append('Every port delay counts from the mean clock arrival at the partition registers.')
        lines.append('')
        lines.append(f'{"mode":<7}{"kind":<8}{"clock":<7}{"max ns":>8}{"min ns":>8}  ports')
        for mode, (groups, clocks, cases) in closed.items():
            for (kind, clock, late, early), group in sorted(groups.items()):
                lines.append(f'{mode:<7}{kind:<8}{clock:<7}{late:>8.3f}{early:>8.3f}  {len(group)}: {port_list(group)}')
            held = ', '.join(f'{port} = {value}' for port, value in sorted(cases.items()))
            lines.append(f'{mode:<7}{"case":<8}{"":<7}{"":>8}{"":>8}  {held}')
        lines.append('')
        lines.append('Worst slack against the budgets in the flat run (ns)')
        lines.append('')
        lines.append('Sides: in_top and out_top are the top logic to and from the pins, in_part and')
        lines.append('out_part the partition logic behind them, port the paths that run to or from a')
        lines.append('top-level port, against their full slack.')
        lines.append('')
        lines.append(f'{"corner":<18}{"mode":<7}{"check":<7}' + ''.join(f'{side:>10}' for side in SIDES + (PORT,)))
        for corner in corners:
            for mode in MODES:
                for check in CHECKS:
                    values = [slack.get((instance, corner, mode, check, side)) for side in SIDES + (PORT,)]
                    if all(value is None for value in values):
                        continue
                    lines.append(f'{corner:<18}{mode:<7}{check:<7}' + ''.join(
                        f'{"-":>10}' if value is None else f'{value:>10.3f}' for value in values))
        lines.append('')
        for corner in corners:
            lines.append(f'{corner:<18}worst over the sides, func setup: {slack[(instance, corner, "budget")]:.3f}')
        for note in notes:
            lines.append(f'Note: {note}.')
        with open(os.path.join(args.out, f'{instance}.txt'), 'w') as target:
            target.write('\n'.join(lines) + '\n')

    worst = min(slack[(instance, corner, 'budget')] for instance in instances for corner in corners)
    for note in notes:
        print(f'note: {note}')
    print(f'CHECK PASS handoff_budgets: {args.grade}, {len(instances)} instances, {len(corners)} corners, '
          f'boundary split at {setup_budget:.3f} ns, worst budget slack {worst:.3f} ns')
    return 0


if __name__ == '__main__':
    sys.exit(main())
