#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate netlist
# ============================================================================

import argparse
import re
import sys

from verilog_netlist import Connectivity, NetlistError, read_modules

# ----------------------------------------------------------------------------
# Cells by role
# ----------------------------------------------------------------------------

SCAN_FLOP   = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP  = re.compile(r"sg13g2_df\w+")
LATCH       = re.compile(r"sg13g2_dl[hl]\w+")
BUFFER      = re.compile(r"sg13g2_(buf|dlygate)\w+")
INVERTER    = re.compile(r"sg13g2_inv\w+")
BANK        = re.compile(r"RM_IHPSG13_1P_\w+")

# Spare flops of the layout, which stay off the chains
SPARE       = re.compile(r"spare_\w+")


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}

    def connections(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    # Scan inputs reached from a net through buffers and inverters
    def sinks(self, module_name, start, inverted, end_ports):
        links = self.connections(module_name)
        module = self.modules[module_name]
        found = []
        seen = set()
        pending = [(start, inverted)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in links.port_nets.get(net, []):
                port = bit.split("[")[0]
                if module.directions.get(port) == "output" and port in end_ports:
                    found.append(("port", bit, None, parity))
            for instance, pin in links.loads.get(net, []):
                master = module.instances[instance][0]
                if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                    found.append(("flop", instance, master, parity))
                elif LATCH.fullmatch(master) and pin == "D":
                    found.append(("latch", instance, master, parity))
                elif master in self.modules and pin.startswith("scan_in"):
                    found.append(("block", instance, pin, parity))
                elif BUFFER.fullmatch(master) and pin == "A":
                    following = links.net(instance, "X")
                    if following is not None:
                        pending.append((following, parity))
                elif INVERTER.fullmatch(master) and pin == "A":
                    following = links.net(instance, "Y")
                    if following is not None:
                        pending.append((following, not parity))
        return found

    # Elements from one scan input port to the output port that it reaches
    def trace(self, module_name, start_bit, path, visited):
        links = self.connections(module_name)
        module = self.modules[module_name]
        net = module.find(start_bit)
        parity = False
        flops = 0
        latches = 0
        order = []
        behind = []
        after_latch = False
        last = start_bit
        while True:
            found = self.sinks(module_name, net, parity, ("scan_out",))
            if not found:
                raise NetlistError("%s%s: chain from %s breaks after %s: no scan input beyond it"
                                   % (path, module_name, start_bit, last))
            if len(found) > 1:
                raise NetlistError("%s%s: chain from %s forks after %s into %s"
                                   % (path, module_name, start_bit, last,
                                      ", ".join(item[1] for item in found)))
            kind, name, detail, parity = found[0]
            if kind == "port":
                return {"end": name, "flops": flops, "latches": latches, "inverted": parity,
                        "order": order, "behind": behind}
            if kind != "block":
                if (path, name) in visited:
                    raise NetlistError("%s%s: chain from %s loops at %s" % (path, module_name, start_bit, name))
                visited.add((path, name))
            if kind == "flop" and after_latch:
                behind.append(path + name)
            after_latch = kind == "latch"
            if kind == "flop":
                flops += 1
                order.append(path + name)
                net = links.net(name, "Q")
                if net is None:
                    net = links.net(name, "Q_N")
                    parity = not parity
            elif kind == "latch":
                latches += 1
                order.append(path + name)
                net = links.net(name, "Q")
            else:
                master = module.instances[name][0]
                inner = self.trace(master, detail, path + name + "/", visited)
                flops += inner["flops"]
                latches += inner["latches"]
                order.extend(inner["order"])
                behind.extend(inner["behind"])
                if inner["inverted"]:
                    parity = not parity
                net = links.net(name, inner["end"])
            if net is None:
                raise NetlistError("%s%s: %s drives no net" % (path, module_name, name))
            last = name

    # SRAM banks, which the shift testbench watches in test mode
    def banks(self, module_name, path=""):
        found = []
        for name, (master, pins) in self.modules[module_name].instances.items():
            if master in self.modules:
                found.extend(self.banks(master, path + name + "/"))
            elif BANK.fullmatch(master):
                found.append(path + name)
        return found

    def scan_flops(self, module_name, path=""):
        module = self.modules[module_name]
        chained = []
        plain = []
        spare = []
        for name, (master, pins) in module.instances.items():
            if master in self.modules:
                inner_chained, inner_plain, inner_spare = self.scan_flops(master, path + name + "/")
                chained.extend(inner_chained)
                plain.extend(inner_plain)
                spare.extend(inner_spare)
            elif SCAN_FLOP.fullmatch(master) and SPARE.fullmatch(name):
                spare.append(path + name)
            elif SCAN_FLOP.fullmatch(master):
                chained.append(path + name)
            elif PLAIN_FLOP.fullmatch(master):
                plain.append(path + name)
        return chained, plain, spare


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="chain order, one element a line")
    parser.add_argument("--plusargs", required=True, help="chain lengths for the shift testbench")
    parser.add_argument("--behind-latches", help="flops that follow a lockup latch, one a line")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = read_modules(options.netlists)
        if options.top not in modules:
            raise NetlistError("no module %s in %s" % (options.top, " ".join(options.netlists)))

        tracer = Tracer(modules)
        top = modules[options.top]
        inputs = top.bits("scan_in")
        outputs = top.bits("scan_out")
        visited = set()
        chains = []
        for start in sorted(inputs, key=lambda bit: int(bit.split("[")[1].rstrip("]"))):
            chain = tracer.trace(options.top, start, "", visited)
            chains.append((start, chain))
    except (NetlistError, OSError) as error:
        print("scan chains: FAIL %s" % error)
        return 1

    failures = 0
    ends = [chain["end"] for start, chain in chains]
    for start, chain in chains:
        expected = start.replace("scan_in", "scan_out")
        if chain["end"] != expected:
            print("scan chains: FAIL chain from %s ends at %s, not %s" % (start, chain["end"], expected))
            failures += 1
        print("scan chains: %s -> %s, %d flops, %d lockup latches%s"
              % (start, chain["end"], chain["flops"], chain["latches"],
                 ", inverted" if chain["inverted"] else ""))
    for output in outputs:
        if output not in ends:
            print("scan chains: FAIL %s is reached by no chain" % output)
            failures += 1

    # Every scan flop on exactly one chain
    scan_flops, plain_flops, spare_flops = tracer.scan_flops(options.top)
    on_chains = sum(chain["flops"] for start, chain in chains)
    missing = sorted(set(scan_flops) - {element for start, chain in chains for element in chain["order"]})
    for name in missing[:10]:
        print("scan chains: FAIL scan flop %s is on no chain" % name)
    if missing:
        print("scan chains: FAIL %d of %d scan flops are on no chain" % (len(missing), len(scan_flops)))
        failures += 1
    print("scan chains: %d chains, %d flops on them, %d flops without scan, %d spare flops off them"
          % (len(chains), on_chains, len(plain_flops), len(spare_flops)))
    banks = tracer.banks(options.top)
    print("scan chains: %d banks" % len(banks))

    with open(options.report, "w") as report:
        for start, chain in chains:
            report.write("# %s -> %s, %d flops\n" % (start, chain["end"], chain["flops"]))
            for element in chain["order"]:
                report.write(element + "\n")
    if options.behind_latches:
        with open(options.behind_latches, "w") as behind:
            for start, chain in chains:
                for element in chain["behind"]:
                    behind.write(element + "\n")
    with open(options.plusargs, "w") as plusargs:
        plusargs.write("+chains=%d\n" % len(chains))
        plusargs.write("+banks=%d\n" % len(banks))
        for index, (start, chain) in enumerate(chains):
            plusargs.write("+length%d=%d\n" % (index, chain["flops"]))
            plusargs.write("+inverted%d=%d\n" % (index, 1 if chain["inverted"] else 0))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
