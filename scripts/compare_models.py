#!/usr/bin/env python3
# ============================================================================
# compare_models.py : timing models of one level compared across modes
# ============================================================================

import argparse
import re
import sys


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(words, position):
    """Statements up to the closing brace, as (name, arguments, body) and (name, value)."""
    items = []
    while position < len(words) and words[position] != '}':
        name = words[position]
        position += 1
        if words[position] == ':':
            value = []
            position += 1
            while words[position] != ';':
                value.append(words[position])
                position += 1
            items.append((name, ' '.join(value).strip('"')))
            position += 1
        elif words[position] == '(':
            arguments = []
            position += 1
            while words[position] != ')':
                if words[position] != ',':
                    arguments.append(words[position].strip('"'))
                position += 1
            position += 1
            if position < len(words) and words[position] == '{':
                body, position = parse_group(words, position + 1)
                items.append((name, arguments, body))
                position += 1
            else:
                items.append((name, arguments, None))
                if position < len(words) and words[position] == ';':
                    position += 1
        else:
            raise ValueError(f'unexpected {words[position]!r} after {name}')
    return items, position


def arcs(path):
    with open(path) as file:
        words = tokens(file.read())
    library, _ = parse_group(words, 0)
    found = {}
    cells = [item for item in library[0][2] if len(item) == 3 and item[0] == 'cell']
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, not one')
    for pin in cells[0][2]:
        if len(pin) != 3 or pin[0] not in ('pin', 'bus') or pin[2] is None:
            continue
        groups = [pin] if pin[0] == 'pin' else [item for item in pin[2] if len(item) == 3 and item[0] == 'pin']
        for group in groups:
            for timing in [item for item in group[2] or [] if len(item) == 3 and item[0] == 'timing']:
                attributes = {item[0]: item[1] for item in timing[2] if len(item) == 2}
                key = (group[1][0], attributes.get('related_pin', ''), attributes.get('timing_type', 'combinational'),
                       attributes.get('timing_sense', ''))
                for table in timing[2]:
                    if len(table) == 3 and table[2] is not None:
                        values = [float(number) for item in table[2] if len(item) == 3 and item[0] == 'values'
                                  for row in item[1] for number in row.split(',') if number.strip()]
                        found[key + (table[0],)] = values
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit-ns', type=float, required=True)
    parser.add_argument('--move', help='file of tables to move in the other models, a pin, related pin, '
                                       'timing type and ns a line, as the failing case does')
    parser.add_argument('reference')
    parser.add_argument('others', nargs='+')
    options = parser.parse_args()

    reference = arcs(options.reference)
    if not reference:
        print(f'FAIL {options.reference}: no timing arcs read')
        return 1
    moves = []
    if options.move:
        with open(options.move) as file:
            moves = [line.split() for line in file if line.strip() and not line.startswith('#')]
    failed = False
    for other_path in options.others:
        other = arcs(other_path)
        for pin, related, kind, shift in moves:
            moved = [key for key in other if key[:3] == (pin, related, kind)]
            if not moved:
                print(f'FAIL {options.move}: no {kind} arc of {pin} from {related} in {other_path}')
                return 1
            for key in moved:
                other[key] = [value + float(shift) for value in other[key]]
        missing = sorted(set(reference) - set(other))
        extra = sorted(set(other) - set(reference))
        worst, worst_key = 0.0, None
        for key in set(reference) & set(other):
            if len(reference[key]) != len(other[key]):
                print(f'FAIL {other_path}: table size of {key} differs')
                failed = True
                continue
            for mine, theirs in zip(reference[key], other[key]):
                # A lower minimum period than the reference's is met by it
                difference = theirs - mine if key[2] == 'minimum_period' else abs(mine - theirs)
                if difference > worst:
                    worst, worst_key = difference, key
        status = 'PASS' if not missing and not extra and worst <= options.limit_ns else 'FAIL'
        failed |= status == 'FAIL'
        print(f'{status} {other_path}: {len(reference)} tables, {len(missing)} missing, {len(extra)} extra, '
              f'largest difference {worst:.4f} ns{" at " + " ".join(worst_key) if worst_key else ""}')
        for key in (missing + extra)[:10]:
            print(f'  {"missing" if key in missing else "extra"}: {" ".join(key)}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
