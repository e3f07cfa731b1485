# ============================================================================
# splice.py : routed ECO nets into the edited DEF
# ============================================================================

import re
import sys

NET = re.compile(r"^ *- (\S+) .*?;\n", re.M | re.S)


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


# DEF escapes the brackets of bus bits, the database's names do not
def net_entries(text):
    start, end = nets_section(text)
    return {match.group(1).replace("\\", ""): match for match in NET.finditer(text, start, end)}


def main():
    edited_path, routed_path, touched_path, output_path = sys.argv[1:5]
    edited = open(edited_path).read()
    routed = net_entries(open(routed_path).read())
    touched = open(touched_path).read().split()

    entries = net_entries(edited)
    pieces = []
    last = 0
    for name in sorted(touched, key=lambda name: entries[name].start() if name in entries else -1):
        if name not in entries:
            sys.exit(f"splice: {name} is not among the edited nets")
        if name not in routed:
            sys.exit(f"splice: {name} is not among the routed nets")
        entry = entries[name]
        pieces += [edited[last:entry.start()], routed[name].group(0)]
        last = entry.end()
    pieces.append(edited[last:])

    open(output_path, "w").write("".join(pieces))
    print(f"splice: {len(touched)} nets take their new routing")


if __name__ == "__main__":
    main()
