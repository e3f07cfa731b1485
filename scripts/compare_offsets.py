#!/usr/bin/env python3
# ============================================================================
# compare_offsets.py : clock-pin step against the flat timing, by partition
# ============================================================================

import argparse
import sys


def read(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise ValueError(f'{path}:{number}: unreadable line: {line.strip()}')
            figures[(words[0], words[1])] = float(words[2])
    if not figures:
        raise ValueError(f'{path}: no figures')
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tolerance-ns', type=float, required=True)
    parser.add_argument('--move', help='file of step figures to move, a partition, corner and ns a line, '
                                       'as the failing case does')
    parser.add_argument('step')
    parser.add_argument('flat')
    options = parser.parse_args()

    try:
        step, flat = read(options.step), read(options.flat)
        for key, shift in (read(options.move) if options.move else {}).items():
            if key not in step:
                raise ValueError(f'{options.move}: {key[0]} at {key[1]} is not in {options.step}')
            step[key] += shift
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1
    failed = False
    print(f'{"partition":9s} {"corner":6s} {"step":>8s} {"flat":>8s} {"apart":>8s}')
    # The flat timing may give corners that the step does not measure
    for key in sorted(step):
        if key not in flat:
            print(f'FAIL {key[0]} at {key[1]}: not in the flat timing')
            failed = True
            continue
        apart = flat[key] - step[key]
        print(f'{key[0]:9s} {key[1]:6s} {step[key]:+8.3f} {flat[key]:+8.3f} {apart:+8.3f}')
        if abs(apart) > options.tolerance_ns:
            print(f'FAIL {key[0]} at {key[1]}: the step and the flat timing {abs(apart):.3f} ns apart, '
                  f'beyond {options.tolerance_ns} ns')
            failed = True
    print(f'clock offsets: {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
