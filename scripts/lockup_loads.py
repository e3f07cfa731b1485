#!/usr/bin/env python3
# ============================================================================
# lockup_loads.py : flops whose scan input a lockup latch drives
# ============================================================================

import sys

from verilog_netlist import Connectivity, NetlistError, read_modules


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lockup_loads.py NETLIST MODULE LOCKUP_CELL")
    path, top, lockup_cell = sys.argv[1:]
    try:
        modules = read_modules([path])
    except (OSError, NetlistError) as error:
        sys.exit("lockup_loads.py: %s" % error)
    if top not in modules:
        sys.exit("lockup_loads.py: no module %s in %s" % (top, path))
    module = modules[top]
    connectivity = Connectivity(module, modules)

    latches = [name for name, (master, pins) in module.instances.items() if master == lockup_cell]
    if not latches:
        sys.exit("lockup_loads.py: no %s in %s" % (lockup_cell, top))
    for latch in sorted(latches):
        net = connectivity.net(latch, "Q")
        if net is None:
            sys.exit("lockup_loads.py: %s has no output net" % latch)
        for instance, pin in connectivity.loads.get(net, []):
            if pin == "SCD":
                print(instance)


if __name__ == "__main__":
    main()
