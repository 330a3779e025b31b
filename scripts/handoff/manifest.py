#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py
# Hand-off view freshness check and manifest
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys


def check(pairs):
    """Each view exists, is not empty and is no older than any of its databases."""
    faults = []
    for pair in pairs:
        view, _, databases = pair.partition('=')
        databases = [name for name in databases.split(',') if name]
        if not databases:
            faults.append(f'{view} names no database')
        if not os.path.isfile(view):
            faults.append(f'{view} is missing')
            continue
        if os.path.getsize(view) == 0:
            faults.append(f'{view} is empty')
        made = os.path.getmtime(view)
        for database in databases:
            if not os.path.isfile(database):
                faults.append(f'database {database} of {view} is missing')
            elif os.path.getmtime(database) > made:
                faults.append(f'{view} is older than {database}')
    if faults:
        more = f'; {len(faults) - 6} more' if len(faults) > 6 else ''
        print('CHECK FAIL handoff_views: ' + '; '.join(faults[:6]) + more)
        return 1
    print(f'CHECK PASS handoff_views: {len(pairs)} views present, not empty and newer than their databases')
    return 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def provenance(args):
    """Lines that name the release, its top and the sign-off runs behind the views."""
    lines = [f'{"release":<10} {args.release}', f'{"top":<10} {args.top}, {args.change}']
    for pair in args.signoff:
        config, _, report = pair.partition('=')
        if not os.path.isfile(config):
            raise ValueError(f'no sign-off configuration {config}')
        if not os.path.isfile(report) or os.path.getsize(report) == 0:
            raise ValueError(f'no sign-off report {report} of {config}')
        lines.append(f'{"signoff":<10} {config}, report {report} sha256 {sha256(report)}')
    for name, label, period, flat in args.grade:
        if not os.path.isdir(os.path.join(args.root, 'sdc', name)):
            raise ValueError(f'no constraints of grade {name} in {args.root}/sdc')
        lines.append(f'{"grade":<10} {name}, {label}, clk {period} ns, flat timing {flat}')
    return lines


def write(root, output, run, commit, release, header):
    if not run:
        print('FAIL manifest: no run label, give HANDOFF_RUN')
        return 1
    if not commit or commit == '+':
        print('FAIL manifest: no commit')
        return 1
    files = []
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) == os.path.abspath(output) or name.endswith('.new'):
                continue
            files.append(os.path.relpath(path, root))
    if not files:
        print(f'FAIL manifest: {root} holds no files')
        return 1
    empty = [name for name in files if os.path.getsize(os.path.join(root, name)) == 0]
    if empty:
        print(f'FAIL manifest: empty files {", ".join(sorted(empty))}')
        return 1
    width = max(len(name) for name in files)
    lines = header + ['', f'{"file":<{width}}  {"bytes":>12}  {"sha256":<64}  {"run":<6}  commit']
    for name in sorted(files):
        path = os.path.join(root, name)
        lines.append(f'{name:<{width}}  {os.path.getsize(path):>12}  {sha256(path)}  {run:<6}  {commit}')
    with open(output + '.new', 'w') as target:
        target.write('\n'.join(lines) + '\n')
    os.replace(output + '.new', output)
    print(f'manifest: {len(files)} files, release {release}, run {run}, commit {commit}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    checker = commands.add_parser('check')
    checker.add_argument('pairs', nargs='*', help='VIEW=DATABASE,DATABASE')
    writer = commands.add_parser('write')
    writer.add_argument('--root', required=True)
    writer.add_argument('--run', default='')
    writer.add_argument('--commit', default='')
    writer.add_argument('--release', required=True)
    writer.add_argument('--top', required=True, help='routed database of the top')
    writer.add_argument('--change', required=True, help='what the top is')
    writer.add_argument('--signoff', action='append', required=True, help='CONFIGURATION=REPORT')
    writer.add_argument('--grade', nargs=4, action='append', required=True,
                        metavar=('NAME', 'LABEL', 'PERIOD', 'FLAT'), help='speed grade and its flat timing folder')
    writer.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    if args.command == 'check':
        if not args.pairs:
            print('CHECK FAIL handoff_views: no views listed')
            return 1
        return check(args.pairs)
    try:
        header = provenance(args)
    except ValueError as error:
        print(f'FAIL manifest: {error}')
        return 1
    return write(args.root, args.output, args.run, args.commit, args.release, header)


if __name__ == '__main__':
    sys.exit(main())
