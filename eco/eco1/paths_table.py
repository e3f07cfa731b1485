# ============================================================================
# paths_table.py : gated bank pins' slack before and after eco1
# ============================================================================

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
rows = {}
for release in ("1.1", "eco1"):
    files = sorted(folder.glob(f"{release}.*.txt"))
    if not files:
        sys.exit(f"paths_table: no table of {release} in {folder}")
    for path in files:
        for line in path.read_text().splitlines():
            mode, corner, pin, setup, hold = line.split("\t")
            rows.setdefault((pin, mode, corner), {})[release] = (setup, hold)

print(f"{'pin':28} {'mode':6} {'corner':7} {'setup 1.1':>10} {'setup eco1':>11} {'hold 1.1':>9} {'hold eco1':>10}")
for (pin, mode, corner), value in sorted(rows.items()):
    if set(value) != {"1.1", "eco1"}:
        sys.exit(f"paths_table: {pin} {mode} {corner} lacks a release")
    before, after = value["1.1"], value["eco1"]
    print(f"{pin:28} {mode:6} {corner:7} {before[0]:>10} {after[0]:>11} {before[1]:>9} {after[1]:>10}")
