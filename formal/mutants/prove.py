#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove.py
# Miter proofs of the sign-off mutant survivors
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# ============================================================================
# Survivors
# ============================================================================

MAC_FILES = ['rtl/fdic_clock_gate.v', 'rtl/fdic_mac.v']
LANE_FILES = ['rtl/fdic_clock_gate.v', 'rtl/fdic_mac_lane.v']
FRAMER_FILES = ['rtl/fdic_clock_gate.v', 'rtl/fdic_sram_2p_256x32.v', 'rtl/fdic_framer.v']
BUFFER_FILES = ['rtl/fdic_clock_gate.v', 'rtl/fdic_sram_1p_512x64.v', 'rtl/fdic_spec_buffer.v']
BRIDGE_FILES = ['rtl/fdic_clock_gate.v', 'rtl/fdic_sync2.v', 'rtl/fdic_reset_sync.v',
                'rtl/fdic_reset_ctrl.v', 'rtl/fdic_apb_bridge.v', 'formal/mutants/bridge_unit.v']

# when: an output compared only while another output of the original holds 1
PROOFS = {
    's08': dict(
        number='8', survivor='8 (top run), rtl/fdic_mac.v:77, u_part3.u_mac.slot is never reset, lanes as boxes',
        unit='fdic_mac', files=MAC_FILES, patch='s08_slot_reset.patch', boxes=['fdic_mac_lane'],
        constants={'scan_en': 0}, when={'coef_rd_addr': 'coef_rd_en'}),
    's08_lane': dict(
        number='8', survivor='8 (top run), lane part, a lane reads slot only while issue is asserted',
        unit='fdic_mac_lane', files=LANE_FILES, patch=None, split={'slot': 'issue'},
        constants={'scan_en': 0}),
    's10': dict(
        number='10', survivor="10 (top run), rtl/fdic_framer.v:32, 'count != 8'd129' with bit 3 inverted",
        unit='fdic_framer', files=FRAMER_FILES, patch='s10_count_limit.patch',
        constants={'scan_en': 0}),
    's27': dict(
        number='27', survivor='27 (top run), rtl/fdic_sync2.v:15, u_apb_bridge.u_req_sync.stage1 is never reset',
        unit='mutant_bridge_unit', files=BRIDGE_FILES, patch='s27_req_sync_reset.patch',
        constants={'scan_en': 0, 'test_mode': 0}, resets=['rst_n', 'presetn'],
        clocks=['clk', 'pclk'],
        environment=['bridge_edges.svh', 'bridge_ratio.svh', 'bridge_resets.svh']),
    's110': dict(
        number='110', survivor='110 (top run, control), rtl/fdic_spec_buffer.v:377, u_spec_buffer.bank1_en is never reset',
        unit='fdic_spec_buffer', files=BUFFER_FILES, patch='s110_bank1_reset.patch',
        constants={'scan_en': 0}, when={'spec_data': 'spec_valid'}),
}

# Survivors settled by the equivalence check of tools/, each as KEY: number
EXTERNAL = {'s21': '21'}
EXTERNAL_SELFTESTS = {'x21': 'x21'}

SELFTESTS = {
    'x10': dict(PROOFS['s10'], number='x10', survivor="selftest, 'count != 8'd129' turned into 'count != 8'd128'",
                patch='x10_count_limit.patch'),
    'x08': dict(PROOFS['s08'], number='x08', survivor='selftest, u_mac.active is never reset',
                patch='x08_active_reset.patch'),
    'x27': dict(PROOFS['s27'], number='x27', survivor='selftest, survivor 27 without the clock ratio rule',
                environment=['bridge_edges.svh', 'bridge_resets.svh']),
    'x27_write': dict(PROOFS['s27'], number='x27_write', survivor='selftest, acc_write inverted under both rules of survivor 27',
                      patch='x27_write_invert.patch'),
    'x27_resets': dict(PROOFS['s27'], number='x27_resets', survivor='selftest, survivor 27 without the reset length rule',
                       environment=['bridge_edges.svh', 'bridge_ratio.svh']),
}

FLOPS = {'$dff', '$dffe', '$adff', '$adffe'}
UNRESET = {'$dff', '$dffe'}
CLOCK_GATE = '\\sg13g2_slgcp_1'

# ============================================================================
# Steps
# ============================================================================


def run(command, log, cwd, timeout):
    with open(log, 'w') as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                timeout=timeout)
    return result.returncode


def yosys(script, log, cwd):
    path = os.path.join(cwd, os.path.basename(log).replace('.log', '.ys'))
    with open(path, 'w') as handle:
        handle.write(script)
    if run(['yosys', '-q', '-l', log, '-s', path], log + '.out', cwd, 600) != 0:
        raise RuntimeError('yosys failed, see ' + log)


def make_copy(work, side, files, patch):
    top = os.path.join(work, side)
    for name in files:
        os.makedirs(os.path.join(top, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(top, name))
    if patch:
        result = subprocess.run(['patch', '-s', '-p1', '--batch', '--forward', '-d', top, '-i',
                                 os.path.join(HERE, patch)], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError('patch %s does not apply: %s' % (patch, result.stdout + result.stderr))
    return [os.path.join(side, name) for name in files]


def box_files(proof):
    return [os.path.join(HERE, 'cells.v')] + [os.path.join(HERE, 'lane_box.v')
                                              for box in proof.get('boxes', []) if box == 'fdic_mac_lane']


def elaborate(work, proof, sources, name):
    unit = proof['unit']
    yosys('\n'.join([
        'read_verilog -lib %s' % ' '.join(box_files(proof)),
        'read_verilog -sv %s' % ' '.join(sources),
        'hierarchy -check -top %s' % unit,
        'proc',
        'flatten',
        'memory',
        'opt_clean',
        'rename %s %s' % (unit, name),
        'select -module %s' % name,
        'write_rtlil -selected %s.il' % name,
        '']), os.path.join(work, name + '.log'), work)


def read_ports(path):
    ports = []
    for line in open(path):
        match = re.match(r'\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)', line)
        if match:
            ports.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    return ports


def write_miter(work, proof, ports):
    names = {name for name, _, _ in ports}
    for name in list(proof.get('constants', {})) + list(proof.get('when', {})):
        if name not in names:
            raise RuntimeError('%s is no port of %s' % (name, proof['unit']))
    inputs = [(n, w) for n, d, w in ports if d == 'input']
    outputs = [(n, w) for n, d, w in ports if d == 'output']
    clocks = proof.get('clocks', ['clk'])
    resets = proof.get('resets', ['rst_n'])
    split = proof.get('split', {})
    extra = [('other_' + n, w) for n, w in inputs if n in split]
    lines = ['module miter (']
    lines.append(',\n'.join('    input wire [%d:0] %s' % (w - 1, n) for n, w in inputs + extra))
    lines.append(');')
    for n, w in outputs:
        lines.append('    wire [%d:0] gold_%s;' % (w - 1, n))
        lines.append('    wire [%d:0] gate_%s;' % (w - 1, n))
    # Constants are tied rather than assumed, so signal correspondence sees them.
    constants = proof.get('constants', {})

    def drive(side, name):
        if name in constants:
            return "1'b%d" % constants[name]
        if name in resets and len(clocks) == 1:
            return '%s & ~first' % name
        if side == 'gate' and name in split:
            return '%s ? %s : other_%s' % (split[name], name, name)
        return name
    # With one clock the reset of the first frame is tied as well.
    lines.append('    wire first = $initstate;')
    for side in ('gold', 'gate'):
        pins = ['.%s(%s)' % (n, drive(side, n)) for n, _ in inputs]
        pins += ['.%s(%s_%s)' % (n, side, n) for n, _ in outputs]
        lines.append('    %s %s_unit (%s);' % (side, side, ', '.join(pins)))
    for name in proof.get('environment', []):
        lines.append(open(os.path.join(HERE, name)).read())
    lines.append('    always @* begin')
    start = ['!%s' % r for r in resets]
    if len(clocks) > 1:
        start += ['!%s' % c for c in clocks]
    lines.append('        if ($initstate) assume (%s);' % ' && '.join(start))
    for n, _ in outputs:
        guard = proof.get('when', {}).get(n)
        check = 'assert (gold_%s == gate_%s);' % (n, n)
        lines.append('        %s%s' % ('if (gold_%s) ' % guard if guard else '', check))
    lines.append('    end')
    lines.append('endmodule')
    with open(os.path.join(work, 'miter.sv'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# ============================================================================
# RTLIL rewrite
# ============================================================================


def parse_cells(lines):
    """Cells of one module as (start, end, type, name, params, connects)."""
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r'  cell (\S+) (\S+)$', lines[index])
        if match:
            start = index
            params, connects = {}, {}
            while lines[index] != '  end':
                index += 1
                field = re.match(r'    (parameter|connect) \\(\S+) (.*)$', lines[index])
                if field and field.group(1) == 'parameter':
                    params[field.group(2)] = field.group(3)
                elif field:
                    connects[field.group(2)] = field.group(3)
            while start > 0 and lines[start - 1].startswith('  attribute '):
                start -= 1
            cells.append(dict(start=start, end=index, type=match.group(1), name=match.group(2),
                              params=params, connects=connects))
        index += 1
    return cells


def cell_text(kind, name, params, connects):
    text = ['  cell %s %s' % (kind, name)]
    text += ['    parameter \\%s %s' % item for item in params.items()]
    text += ['    connect \\%s %s' % item for item in connects.items()]
    return text + ['  end']


def rewrite(source, target, report, multiclock, boxes):
    text = open(source).read().split('\n')
    begin = text.index('module \\miter')
    finish = begin + text[begin:].index('end')
    body = text[begin + 1:finish]
    cells = parse_cells(body)
    drop = set()
    wires = []
    added = []
    serial = [0]

    def fresh(stem):
        serial[0] += 1
        return '$mutant$%s$%d' % (stem, serial[0])

    # Clock gates become enables
    aliases = {}
    for line in body:
        words = line.split()
        if len(words) == 3 and line.startswith('  connect '):
            group = aliases.get(words[1], {words[1]}) | aliases.get(words[2], {words[2]})
            for word in group:
                aliases[word] = group
    gates = {}
    for cell in cells:
        if cell['type'] == CLOCK_GATE:
            for signal in aliases.get(cell['connects']['GCLK'], {cell['connects']['GCLK']}):
                gates[signal] = cell
            drop.add(cell['start'])
    gated = 0
    for cell in cells:
        if cell['type'] == CLOCK_GATE:
            continue
        for port, signal in list(cell['connects'].items()):
            if signal not in gates:
                continue
            if cell['type'] not in FLOPS or port != 'CLK':
                raise RuntimeError('gated clock %s reaches %s pin %s' % (signal, cell['name'], port))
            gate = gates[signal]
            enable = fresh('enable')
            wires.append('  wire %s' % enable)
            added += cell_text('\\mutant_gate_enable', fresh('gate'), {},
                               {'gate': gate['connects']['GATE'], 'test_enable': gate['connects']['SCE'],
                                'enable': enable})
            cell['connects']['CLK'] = gate['connects']['CLK']
            if 'EN' in cell['connects']:
                if cell['params'].get('EN_POLARITY') != '1':
                    raise RuntimeError('low enable under a clock gate at ' + cell['name'])
                both = fresh('enable')
                wires.append('  wire %s' % both)
                added += cell_text('$and', fresh('and'),
                                   {'A_SIGNED': '0', 'B_SIGNED': '0', 'A_WIDTH': '1', 'B_WIDTH': '1',
                                    'Y_WIDTH': '1'},
                                   {'A': enable, 'B': cell['connects']['EN'], 'Y': both})
                enable = both
            else:
                cell['type'] = {'$dff': '$dffe', '$adff': '$adffe'}[cell['type']]
                cell['params']['EN_POLARITY'] = '1'
            cell['connects']['EN'] = enable
            cell['changed'] = True
            gated += 1

    # Macros of both copies become one pair model
    macros = {}
    for cell in cells:
        if cell['type'].startswith('\\RM_IHPSG13_') or cell['type'][1:] in boxes:
            side, _, rest = cell['name'].partition('.')
            macros.setdefault((cell['type'], rest), {})[side] = cell
    if macros and multiclock:
        raise RuntimeError('the SRAM pair model takes one clock')
    for (kind, rest), pair in macros.items():
        if set(pair) != {'\\gold_unit', '\\gate_unit'}:
            raise RuntimeError('macro %s is not in both copies' % rest)
        connects = {}
        for prefix, side in (('G_', '\\gold_unit'), ('M_', '\\gate_unit')):
            for port, signal in pair[side]['connects'].items():
                if kind[1:] in boxes or re.match(r'[AB]_(CLK|MEN|WEN|REN|ADDR|DIN|BM|DOUT)$', port):
                    connects[prefix + port] = signal
            drop.add(pair[side]['start'])
        added += cell_text('\\mutant_pair_' + kind[1:], fresh('pair'), {}, connects)

    # Registers without a reset power up alike in both copies
    unreset = {}
    for cell in cells:
        if cell['type'] in UNRESET and cell['start'] not in drop:
            unreset[cell['connects']['Q']] = cell
    paired = 0
    alone = []
    for signal, cell in list(unreset.items()):
        if not signal.startswith('\\gold_unit.'):
            if not signal.startswith('\\gate_unit.'):
                continue
            if signal.replace('\\gate_unit.', '\\gold_unit.') not in unreset:
                alone.append(signal)
            continue
        partner = signal.replace('\\gold_unit.', '\\gate_unit.')
        if partner not in unreset:
            alone.append(signal)
            continue
        if multiclock:
            added += cell_text('\\mutant_shared_init', fresh('init'), {'WIDTH': cell['params']['WIDTH']},
                               {'gold': signal, 'gate': partner})
            paired += 1
            continue
        # The copy holds the shared value too, so an enable becomes a mux.
        width = cell['params']['WIDTH']
        copy = unreset[partner]
        state = fresh('state')
        following = fresh('next')
        wires.append('  wire width %s %s' % (width, state))
        wires.append('  wire width %s %s' % (width, following))
        enable = copy['connects'].pop('EN', None)
        if enable is not None and copy['params'].pop('EN_POLARITY') != '1':
            raise RuntimeError('low enable at ' + copy['name'])
        added += cell_text('\\mutant_power_up', fresh('power_up'), {'WIDTH': width},
                           {'gold': signal, 'state': state, 'value': partner,
                            'enable': enable or "1'1", 'data': copy['connects']['D'], 'next': following})
        copy['type'] = '$dff'
        copy['connects']['D'] = following
        copy['connects']['Q'] = state
        copy['changed'] = True
        paired += 1

    output = []
    index = 0
    starts = {cell['start']: cell for cell in cells}
    while index < len(body):
        cell = starts.get(index)
        if cell is None:
            output.append(body[index])
            index += 1
            continue
        if cell['start'] not in drop:
            if cell.get('changed'):
                output += [line for line in body[cell['start']:cell['end'] + 1]
                           if line.startswith('  attribute ')]
                output += cell_text(cell['type'], cell['name'], cell['params'], cell['connects'])
            else:
                output += body[cell['start']:cell['end'] + 1]
        index = cell['end'] + 1
    text[begin + 1:finish] = wires + output + added
    with open(target, 'w') as handle:
        handle.write('\n'.join(text))
    with open(report, 'w') as handle:
        handle.write('gated registers %d\nmacro pairs %d\nshared power-up values %d\n'
                     % (gated, len(macros), paired))
        handle.write(''.join('power-up free in one copy: %s\n' % name for name in sorted(alone)))


# ============================================================================
# Proof
# ============================================================================


def picoseconds(period):
    try:
        value = float(period)
    except (TypeError, ValueError):
        value = 0.0
    if value <= 0.0:
        raise RuntimeError('no core period, give --core-period or CORE_PERIOD')
    return round(value * 1000)


def prove(key, proof, build, timeout, core_period):
    # The environment counts clock edges in the speed grade's period
    defines = ''
    if proof.get('environment'):
        defines = '-DCORE_PERIOD_PS=%d ' % picoseconds(core_period)
    work = os.path.join(build, key)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    started = time.time()
    elaborate(work, proof, make_copy(work, 'orig', proof['files'], None), 'gold')
    elaborate(work, proof, make_copy(work, 'mut', proof['files'], proof['patch']), 'gate')
    write_miter(work, proof, read_ports(os.path.join(work, 'gold.il')))
    yosys('\n'.join([
        'read_verilog -lib %s' % ' '.join(box_files(proof)),
        'read_rtlil gold.il',
        'read_rtlil gate.il',
        'read_verilog -formal %smiter.sv' % defines,
        'hierarchy -check -top miter',
        'proc',
        'flatten',
        'opt_clean',
        'write_rtlil combined.il',
        '']), os.path.join(work, 'combined.log'), work)
    multiclock = len(proof.get('clocks', ['clk'])) > 1
    rewrite(os.path.join(work, 'combined.il'), os.path.join(work, 'rewritten.il'),
            os.path.join(work, 'miter.txt'), multiclock, proof.get('boxes', []))
    yosys('\n'.join([
        'read_verilog -lib %s' % ' '.join(box_files(proof)),
        'read_rtlil rewritten.il',
        'read_verilog -formal %s' % os.path.join(HERE, 'miter_models.sv'),
        'hierarchy -check -top miter',
        'proc',
        'flatten',
        'setundef -anyseq',
        'opt_clean',
        'select -assert-none t:%s t:\\RM_IHPSG13_* %s' % (
            CLOCK_GATE[1:], ' '.join('t:' + box for box in proof.get('boxes', []))),
        'write_rtlil final.il',
        '']), os.path.join(work, 'final.log'), work)
    with open(os.path.join(work, 'proof.sby'), 'w') as handle:
        handle.write('[options]\nmode prove\n%s\n[engines]\nabc scorr; dc2; scorr; pdr\n\n'
                     '[script]\nread_rtlil final.il\nprep -top miter\ntechmap t:$shiftx\nsetundef -anyseq\n\n[files]\nfinal.il\n'
                     % ('multiclock on\n' if multiclock else ''))
    try:
        run(['sby', '-f', '-d', 'sby', 'proof.sby'], os.path.join(work, 'sby.log'), work, timeout)
    except subprocess.TimeoutExpired:
        return 'undecided', 'time-out after %d s' % timeout, time.time() - started
    status_file = os.path.join(work, 'sby', 'status')
    status = open(status_file).read().split()[0] if os.path.exists(status_file) else 'ERROR'
    seconds = time.time() - started
    if status == 'PASS':
        return 'equivalent', 'unbounded (PDR)', seconds
    if status == 'FAIL':
        traces = []
        for folder, _, files in os.walk(os.path.join(work, 'sby')):
            traces += [os.path.join(folder, f) for f in files if f.endswith('.vcd')]
        if not traces:
            return 'undecided', 'FAIL without a counterexample', seconds
        return 'refuted', 'counterexample %s' % os.path.relpath(traces[0], ROOT), seconds
    return 'undecided', 'sby status %s, see %s' % (status, os.path.relpath(work, ROOT)), seconds


def summarize(files, selftest):
    """Prints the check line from result files of both kinds of proof."""
    table = SELFTESTS if selftest else PROOFS
    external = EXTERNAL_SELFTESTS if selftest else EXTERNAL
    expected = {key: proof['number'] for key, proof in table.items()}
    expected.update(external)
    results = {}
    for name in files:
        if not os.path.exists(name):
            print('missing result file %s' % name)
            continue
        for line in open(name):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5 or fields[0] not in expected or fields[1] not in VERDICTS:
                print('unparsed result line in %s: %s' % (name, line.rstrip()))
                continue
            results[fields[0]] = fields
    numbers = []
    for number in expected.values():
        if number not in numbers:
            numbers.append(number)
    settled = []
    failed = False
    for number in numbers:
        keys = [key for key, value in expected.items() if value == number]
        verdicts = []
        for key in keys:
            if key in results:
                _, verdict, seconds, survivor, detail = results[key]
                print('%-10s %-10s %7s s  %s, %s' % (key, verdict, seconds, survivor, detail))
                verdicts.append((key, verdict))
            else:
                print('%-10s %-10s %7s    no result' % (key, 'undecided', '-'))
                verdicts.append((key, 'undecided'))
        main_keys = [key for key in keys if key in external or table[key].get('patch')]
        if all(verdict == 'equivalent' for _, verdict in verdicts):
            outcome = 'proved equivalent'
        elif any(verdict == 'refuted' for key, verdict in verdicts if key in main_keys):
            outcome = 'refuted'
        else:
            outcome = 'undecided'
        if outcome == 'undecided' or (selftest and outcome != 'refuted'):
            failed = True
        settled.append('%s %s' % (number, outcome))
    name = 'mutant_proofs_selftest' if selftest else 'mutant_proofs'
    print('CHECK %s %s: %s' % ('FAIL' if failed else 'PASS', name, ', '.join(settled)))
    return 1 if failed else 0


VERDICTS = ('equivalent', 'refuted', 'undecided')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build')
    parser.add_argument('--results')
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--summary', action='store_true')
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--core-period', default=os.environ.get('CORE_PERIOD'))
    parser.add_argument('names', nargs='*')
    args = parser.parse_args()
    if args.summary:
        return summarize(args.names, args.selftest)
    table = SELFTESTS if args.selftest else PROOFS
    keys = args.names or list(table)
    build = os.path.abspath(args.build)
    lines = []
    for key in keys:
        try:
            verdict, detail, seconds = prove(key, table[key], build, args.timeout, args.core_period)
            if table[key].get('environment'):
                detail += ', clk at %s ns' % args.core_period
        except Exception as error:
            verdict, detail, seconds = 'undecided', 'the proof did not run: %s' % error, 0.0
        line = '\t'.join([key, verdict, '%.1f' % seconds, table[key]['survivor'], detail])
        lines.append(line)
        print(line.replace('\t', '  '), flush=True)
    if args.results:
        with open(args.results, 'w') as handle:
            handle.write(''.join(line + '\n' for line in lines))
    return 0 if all(line.split('\t')[1] in VERDICTS[:2] for line in lines) else 1


if __name__ == '__main__':
    sys.exit(main())
