#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_period.py
# Core period of a speed grade from its configurations
# ----------------------------------------------------------------------------

import sys
import tomllib


def main():
    if len(sys.argv) < 2:
        print('grade_period: give the sign-off configurations of one grade', file=sys.stderr)
        return 1
    periods = set()
    for path in sys.argv[1:]:
        try:
            with open(path, 'rb') as source:
                modes = tomllib.load(source).get('mode', [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f'grade_period: {path}: {error}', file=sys.stderr)
            return 1
        if not modes:
            print(f'grade_period: {path} has no mode', file=sys.stderr)
            return 1
        for mode in modes:
            period = mode.get('vars', {}).get('CORE_PERIOD')
            if period is None:
                print(f'grade_period: {path}: mode {mode.get("name")} passes no CORE_PERIOD', file=sys.stderr)
                return 1
            periods.add(period)
    if len(periods) != 1:
        print(f'grade_period: {", ".join(sys.argv[1:])} pass {", ".join(sorted(periods))}, not one period',
              file=sys.stderr)
        return 1
    period = periods.pop()
    try:
        if not float(period) > 0:
            raise ValueError
    except ValueError:
        print(f'grade_period: CORE_PERIOD {period} is no period', file=sys.stderr)
        return 1
    print(period)
    return 0


if __name__ == '__main__':
    sys.exit(main())
