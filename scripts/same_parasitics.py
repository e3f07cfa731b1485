#!/usr/bin/env python3
# ============================================================================
# same_parasitics.py : handed-off parasitics against sign-off's own
# ============================================================================

import argparse
import sys


def lines(path):
    with open(path) as file:
        # The date of writing is the only line that may differ
        return [line for line in file if not line.startswith('*DATE ')]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('pairs', nargs='+', help='handed-off file, then sign-off\'s, for each corner')
    options = parser.parse_args()
    if len(options.pairs) % 2:
        print('FAIL an odd number of files')
        return 1

    failed = False
    for handed, signed in zip(options.pairs[0::2], options.pairs[1::2]):
        try:
            mine, theirs = lines(handed), lines(signed)
        except OSError as error:
            print(f'FAIL {error}')
            failed = True
            continue
        if not mine or not theirs:
            print(f'FAIL {handed if not mine else signed}: empty')
            failed = True
            continue
        differ = next((number for number, (one, other) in enumerate(zip(mine, theirs), 1) if one != other), None)
        if differ is None and len(mine) != len(theirs):
            differ = min(len(mine), len(theirs)) + 1
        if differ is None:
            print(f'PASS {handed}: equal to {signed}, {len(mine)} lines')
        else:
            print(f'FAIL {handed}: differs from {signed} at line {differ} (the date line left out)')
            failed = True
    print(f'hand-off parasitics: {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
