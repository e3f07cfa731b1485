#!/usr/bin/env python3
# ============================================================================
# supply_sources.py : supply sources of a sign-off configuration
# ============================================================================

import argparse
import os
import sys
import tomllib

RAILS = ('VDD', 'VSS')


def load(path):
    with open(path, 'rb') as file:
        return tomllib.load(file)


# The configuration itself, or the first of its includes that lists sources
def holder(path):
    includes = load(path).get('include', [])
    if isinstance(includes, str):
        includes = [includes]
    for candidate in [path] + includes:
        if 'sources' in load(candidate).get('power', {}):
            return candidate
    raise ValueError(f'{path}: no [power] sources in it or its includes')


def entries(path):
    sources = load(path)['power']['sources']
    for rail, points in sources.items():
        if rail not in RAILS:
            raise ValueError(f'{path}: sources.{rail} names no rail of {", ".join(RAILS)}')
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:])):
                raise ValueError(f'{path}: sources.{rail} entry {point!r} is not [layer, x, y]')
            yield rail, point[0], float(point[1]), float(point[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['holder', 'list'])
    parser.add_argument('config')
    parser.add_argument('output', nargs='?')
    arguments = parser.parse_args()

    # A failed read leaves no list behind, so that the check cannot take an old one
    if arguments.action == 'list':
        if not arguments.output:
            parser.error('list needs an output file')
        if os.path.exists(arguments.output):
            os.remove(arguments.output)

    try:
        path = holder(arguments.config)
        if arguments.action == 'holder':
            print(path)
            return 0
        lines = [f'{rail} {layer} {x} {y}\n' for rail, layer, x, y in entries(path)]
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f'supply sources: {arguments.config}: {error}', file=sys.stderr)
        return 1

    with open(arguments.output + '.new', 'w') as file:
        file.writelines(lines)
    os.replace(arguments.output + '.new', arguments.output)
    print(f'supply sources: {path}, {len(lines)} points in {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
