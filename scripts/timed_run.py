#!/usr/bin/env python3
# ============================================================================
# timed_run.py : inputs and verdict of the timed final-netlist runs
# ============================================================================

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tomllib

from verilog_netlist import Connectivity, NetlistError, read_modules

FLOP        = re.compile(r"sg13g2_s?df\w+")
LATCH       = re.compile(r"sg13g2_dl[hl]\w+")
GATE        = re.compile(r"sg13g2_[ls]lgcp\w+")
BANK        = re.compile(r"RM_IHPSG13_1P_\w+")
BUFFER      = re.compile(r"sg13g2_(buf|dlygate)\w+")
INVERTER    = re.compile(r"sg13g2_inv\w+")
FIRST_STAGE = re.compile(r"(?P<prefix>.*)stage\[0\]\$")
WINDOW      = re.compile(r"^\s*test mode window from ([0-9.]+) to ([0-9.]+) ns$")
ASSERTION   = re.compile(r"^\s*core reset asserted at ([0-9.]+) ns$")
VERDICT     = re.compile(r"^BENCH (PASS|FAIL)")
VIOLATION   = re.compile(r"^([0-9.]+) \$(\w+) (\S+) (-?[0-9.]+)$")

# Pins of the sequential cells that are neither clocks nor outputs
CLEARS   = ("RESET_B", "SET_B")
SCAN     = ("SCD", "SCE")
CLOCKS   = ("CLK", "GATE_N", "A_CLK", "A_BIST_CLK")
OUTPUTS  = ("Q", "Q_N", "GCLK", "A_DOUT", "A_BIST_DOUT")

# Port of the core clock at both levels
CORE_CLOCK = "clk"

# Spans in which an exemption holds: outside the test mode windows, or from
# a fall of rst_n that the log marks to the end of the reset's span
SPANS = ("functional clocking", "core reset assertion")

# Instance lists that prepare writes and the exemptions may name
LISTS = {
    "synchronizer_first_stages": "synchronizers.txt",
    "lockup_followers":          "lockup_followers.txt",
    "core_reset_cleared":        "core_reset_cleared.txt",
    "core_reset_banks":          "core_reset_banks.txt",
    "core_reset_rewritten":      "core_reset_rewritten.txt",
    "core_reset_scan_inputs":    "core_reset_scan_inputs.txt",
    "core_reset_crossing":       "core_reset_crossing.txt",
    "core_reset_other_clocks":   "core_reset_other_clocks.txt",
}

# Groups of the instances that a core reset reaches, in the order in which
# an instance is sorted into the first that takes it
REACH_GROUPS = ("core_reset_cleared", "core_reset_scan_inputs", "core_reset_other_clocks",
                "core_reset_crossing", "core_reset_banks", "core_reset_rewritten")


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs of one corner
# ----------------------------------------------------------------------------

# Pins that a net reaches through buffers
def loads_through_buffers(links, module, net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in links.loads.get(net, []):
            if BUFFER.fullmatch(module.instances[instance][0]) and pin == "A":
                pending.append(links.net(instance, "X"))
            else:
                found.append((instance, pin))
    return found


# First stages of the synchronizers: a flop named PREFIX.stage[0] whose
# output reaches the D pin of the flop PREFIX.stage[1] of the same module
def first_stages(modules, module_name, path=""):
    module = modules[module_name]
    links = Connectivity(module, modules)
    found = []
    for name, (master, pins) in module.instances.items():
        if master in modules:
            found.extend(first_stages(modules, master, path + name + "."))
            continue
        match = FIRST_STAGE.match(name)
        if not match or not FLOP.fullmatch(master):
            continue
        second = match.group("prefix") + "stage[1]$"
        loads = loads_through_buffers(links, module, links.net(name, "Q"))
        if any(load.startswith(second) and pin == "D" for load, pin in loads):
            found.append(path + name)
    return found


def sequential(master):
    return bool(FLOP.fullmatch(master) or LATCH.fullmatch(master) or GATE.fullmatch(master)
                or BANK.fullmatch(master))


def pin_name(pin):
    return pin.split("[")[0]


# Output nets of every instance, the instance and pin that drive each net,
# and the input nets of every cell. A partition's outputs drive as a cell's.
def drivers(modules, module, links):
    driven = {}
    driver = {}
    inputs = {}
    for (instance, pin), net in links.pins.items():
        master = module.instances[instance][0]
        if master in modules:
            output = modules[master].directions.get(pin_name(pin)) == "output"
        else:
            output = pin_name(pin) in ("X", "Y") or pin_name(pin) in OUTPUTS
        if output:
            driven.setdefault(instance, []).append(net)
            driver[net] = (instance, pin)
        else:
            inputs.setdefault(instance, []).append(net)
    return driven, driver, inputs


# Nets of one module that a core reset changes, from the nets given, through
# combinational cells and the registers that those nets clear or set. Returns
# the nets and the sequential instances whose inputs they reach, each with
# the pins reached.
def reset_reach(modules, module_name, sources, blocks):
    module = modules[module_name]
    links = Connectivity(module, modules)
    driven = drivers(modules, module, links)[0]
    marked = set()
    reached = {}
    pending = [module.find(net) for net in sources]
    while pending:
        net = pending.pop()
        if net in marked:
            continue
        marked.add(net)
        for instance, pin in links.loads.get(net, []):
            master = module.instances[instance][0]
            if master in modules:
                blocks.setdefault((master, instance), set()).add(pin)
                continue
            name = pin_name(pin)
            if sequential(master):
                if name in CLOCKS or name in OUTPUTS:
                    continue
                reached.setdefault(instance, set()).add(name)
                if name in CLEARS:
                    pending.extend(driven.get(instance, []))
            else:
                pending.extend(driven.get(instance, []))
    return marked, reached


# Port at which the clock on a net enters its module, through buffers,
# inverters and clock gates, or None
def clock_source(module, links, driver, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in links.port_nets:
            return pin_name(links.port_nets[net][0])
        instance, pin = driver.get(net, (None, None))
        if instance is None:
            return None
        master = module.instances[instance][0]
        if GATE.fullmatch(master):
            net = links.net(instance, "CLK")
        elif BUFFER.fullmatch(master) or INVERTER.fullmatch(master):
            net = links.net(instance, "A")
        else:
            return None
    return None


def clocks_of(module, links, driver):
    clocks = {}
    for name, (master, pins) in module.instances.items():
        if sequential(master):
            pin = next((pin for pin in CLOCKS if links.net(name, pin) is not None), None)
            clocks[name] = clock_source(module, links, driver, links.net(name, pin)) if pin else None
    return clocks


# Nets that a register, clock gate or bank of another clock than the core
# clock takes through combinational cells, from the nets given and from the
# data inputs of those instances
def foreign_reads(modules, module, links, driver, inputs, clocks, starts):
    pending = list(starts)
    for (instance, pin), net in links.pins.items():
        if clocks.get(instance, CORE_CLOCK) != CORE_CLOCK and pin_name(pin) not in CLOCKS + OUTPUTS + SCAN:
            pending.append(net)
    marked = set()
    while pending:
        net = pending.pop()
        if net in marked:
            continue
        marked.add(net)
        instance, pin = driver.get(net, (None, None))
        if instance is None:
            continue
        master = module.instances[instance][0]
        if master not in modules and not sequential(master):
            pending.extend(inputs.get(instance, []))
    return marked


# Instances and partition clock pins that a clock gate clocks, through
# buffers, inverters and further gates
def gated_by(modules, module, links, driven, gate):
    found = set()
    pending = list(driven.get(gate, []))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in links.loads.get(net, []):
            master = module.instances[instance][0]
            if master in modules:
                found.add((instance, pin))
            elif GATE.fullmatch(master) and pin == "CLK":
                found.add(instance)
                pending.extend(driven.get(instance, []))
            elif BUFFER.fullmatch(master) or INVERTER.fullmatch(master):
                pending.extend(driven.get(instance, []))
            elif sequential(master) and pin_name(pin) in CLOCKS:
                found.add(instance)
    return found


# Registers, clock gates and banks whose inputs a core reset changes: those
# that it clears or sets, and those that their outputs reach through
# combinational cells. A partition's ports carry the reach across the
# hierarchy, its inputs taken over every instance of it. Each instance goes
# into the first of REACH_GROUPS that takes it: cleared or set by the reset,
# reached at its scan inputs alone, on another clock, on the core clock and
# read by a register of another clock (a gate, where it clocks such a
# register that the reset does not clear), a bank, or the rest. The first
# stages of synchronizers, which have their own list, are left out.
def core_reset_reach(modules, stages):
    top = modules["fmb_top"]
    site_module = modules["fmb_site"]
    site_inputs = {"rst_n"}
    while True:
        site_blocks = {}
        site_nets, site_reached = reset_reach(modules, "fmb_site", site_inputs, site_blocks)
        outputs = {bit for port in site_module.ports if site_module.directions.get(port) == "output"
                   for bit in site_module.bits(port) if site_module.find(bit) in site_nets}

        top_links = Connectivity(top, modules)
        sources = ["rst_n"] + [net for (instance, pin), net in top_links.pins.items()
                               if top.instances[instance][0] == "fmb_site" and pin in outputs]
        top_blocks = {}
        top_nets, top_reached = reset_reach(modules, "fmb_top", sources, top_blocks)
        inputs = set(site_inputs)
        for (master, instance), pins in top_blocks.items():
            inputs |= {pin for pin in pins if site_module.directions.get(pin_name(pin)) == "input"}
        if inputs == site_inputs:
            break
        site_inputs = inputs

    sites = [name for name, (master, pins) in top.instances.items() if master == "fmb_site"]
    site_links = Connectivity(site_module, modules)
    levels = {"fmb_top": (top, top_links, top_reached), "fmb_site": (site_module, site_links, site_reached)}
    connections = {name: drivers(modules, module, links) for name, (module, links, reached) in levels.items()}
    clocks = {name: clocks_of(module, links, connections[name][1]) for name, (module, links, reached) in levels.items()}

    # The partitions' registers count as the core clock's where the top
    # clocks each partition from it
    for site in sites:
        source = clock_source(top, top_links, connections["fmb_top"][1], top_links.net(site, CORE_CLOCK))
        if source != CORE_CLOCK:
            raise RunError("%s is clocked from %s, not from %s" % (site, source, CORE_CLOCK))

    # Reads by another clock, carried across the partition ports both ways
    top_starts = []
    while True:
        top_read = foreign_reads(modules, top, top_links, *connections["fmb_top"][1:], clocks["fmb_top"], top_starts)
        site_starts = [site_module.find(pin) for net in top_read
                       for instance, pin in [connections["fmb_top"][1].get(net, (None, None))] if instance in sites]
        site_read = foreign_reads(modules, site_module, site_links, *connections["fmb_site"][1:], clocks["fmb_site"],
                                  site_starts)
        starts = {top_links.net(site, bit) for site in sites for port in site_module.ports
                  if site_module.directions.get(port) == "input"
                  for bit in site_module.bits(port) if site_module.find(bit) in site_read}
        starts.discard(None)
        if starts <= set(top_starts):
            break
        top_starts = sorted(starts | set(top_starts))
    read = {"fmb_top": top_read, "fmb_site": site_read}

    def read_across(level, instance):
        cleared = set(levels[level][2].get(instance, ())) & set(CLEARS)
        return not cleared and any(net in read[level] for net in connections[level][0].get(instance, []))

    site_across = any(read_across("fmb_site", instance) for instance in clocks["fmb_site"])
    groups = {name: [] for name in REACH_GROUPS}
    for level, (module, links, reached) in levels.items():
        for instance, pins in reached.items():
            master = module.instances[instance][0]
            if pins & set(CLEARS):
                group = "core_reset_cleared"
            elif pins <= set(SCAN):
                group = "core_reset_scan_inputs"
            elif clocks[level][instance] != CORE_CLOCK:
                group = "core_reset_other_clocks"
            elif GATE.fullmatch(master):
                behind = gated_by(modules, module, links, connections[level][0], instance)
                across = any(site_across if isinstance(item, tuple) else read_across(level, item) for item in behind)
                group = "core_reset_crossing" if across else "core_reset_rewritten"
            elif read_across(level, instance):
                group = "core_reset_crossing"
            elif BANK.fullmatch(master):
                group = "core_reset_banks"
            else:
                group = "core_reset_rewritten"
            names = [instance] if level == "fmb_top" else [site + "." + instance for site in sites]
            groups[group].extend(name for name in names if name not in stages)
    return {name: sorted(instances) for name, instances in groups.items()}


def prepare(options):
    sources = {
        "fmb_site.v":   os.path.join(options.site_layout, "final.v"),
        "fmb_top.v":    os.path.join(options.top_layout, "final.v"),
        "fmb_site.sdf": os.path.join(options.site_layout, "fmb_site_%s.sdf" % options.corner),
        "fmb_top.sdf":  os.path.join(options.top_layout, "fmb_top_%s_flat.sdf" % options.corner),
    }
    for path in sources.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise RunError("missing %s" % path)

    folder = options.folder
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "files"))
    for name, path in sources.items():
        shutil.copyfile(path, os.path.join(folder, "files", name))
    netlists = [os.path.join(folder, "files", name) for name in ("fmb_top.v", "fmb_site.v")]

    with open(os.path.join(folder, "files.f"), "w") as files:
        for path in options.models + [netlists[1], netlists[0]] + options.bench:
            files.write(path + "\n")

    # The port budgets count from the clock's mean arrival at the top's
    # registers, so the bench reads each output that much later than its
    # edge at the pin: the mean insertion delay of the top's flops in its
    # view of the corner, at the smallest slew that it gives
    insertion = os.path.join(options.top_layout, "fmb_top_%s_flops.insertion" % options.corner)
    latency = {}
    try:
        with open(insertion) as table:
            for line in table:
                words = line.split()
                if len(words) != 3:
                    raise RunError("%s: unreadable line %r" % (insertion, line.strip()))
                clock, slew, delay = words[0], float(words[1]), float(words[2])
                if clock not in latency or slew < latency[clock][0]:
                    latency[clock] = (slew, delay)
    except (OSError, ValueError) as error:
        raise RunError("%s: %s" % (insertion, error))
    for clock in ("clk", "up_clk"):
        if clock not in latency:
            raise RunError("%s gives no insertion delay of %s" % (insertion, clock))
    with open(os.path.join(folder, "latency.args"), "w") as arguments:
        arguments.write("+clk_latency_ns=%.4f +up_clk_latency_ns=%.4f\n" % (latency["clk"][1], latency["up_clk"][1]))

    # Partition instances, each annotated from the partition's own file
    try:
        modules = read_modules(netlists)
    except (NetlistError, OSError) as error:
        raise RunError("netlists: %s" % error)
    sites = [name for name, (master, pins) in modules["fmb_top"].instances.items() if master == "fmb_site"]
    if not sites:
        raise RunError("no partition in %s" % sources["fmb_top.v"])
    with open(os.path.join(folder, "sites.txt"), "w") as listing:
        listing.write("\n".join(sites) + "\n")

    stages = first_stages(modules, "fmb_top")
    if not stages:
        raise RunError("no synchronizer in the netlists")
    with open(os.path.join(folder, LISTS["synchronizer_first_stages"]), "w") as listing:
        listing.write("\n".join(sorted(stages)) + "\n")

    reach = core_reset_reach(modules, set(stages))
    for name, instances in reach.items():
        with open(os.path.join(folder, LISTS[name]), "w") as listing:
            listing.write("\n".join(instances) + ("\n" if instances else ""))

    # Flops behind a lockup latch, from the chain tracer
    tracer = [sys.executable, "-B", os.path.join(os.path.dirname(__file__), "scan_chains.py"),
              "--top", "fmb_top", "--report", os.path.join(folder, "chains.txt"),
              "--plusargs", os.path.join(folder, "lengths.f"),
              "--behind-latches", os.path.join(folder, "behind_latches.txt")] + netlists
    with open(os.path.join(folder, "chains.log"), "w") as log:
        result = subprocess.run(tracer, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(os.path.join(folder, "chains.log")) as log:
            raise RunError("chain tracer failed:\n" + log.read())
    with open(os.path.join(folder, "behind_latches.txt")) as behind:
        followers = [line.strip().replace("/", ".") for line in behind if line.strip()]
    with open(os.path.join(folder, LISTS["lockup_followers"]), "w") as listing:
        listing.write("\n".join(followers) + ("\n" if followers else ""))

    print("timed %s: %d partitions, %d synchronizer first stages, %d flops behind lockup latches, "
          "%d registers, gates and banks that a core reset reaches (%s)"
          % (options.corner, len(sites), len(stages), len(followers), sum(len(group) for group in reach.values()),
             ", ".join("%s %d" % (name[len("core_reset_"):].replace("_", " "), len(reach[name]))
                       for name in REACH_GROUPS)))


# ----------------------------------------------------------------------------
# Verdict of one run
# ----------------------------------------------------------------------------

def read_exemptions(path, folder):
    with open(path, "rb") as source:
        table = tomllib.load(source)
    exemptions = []
    for entry in table.get("exemption", []):
        for key in ("name", "kinds", "instances", "during", "reason"):
            if key not in entry:
                raise RunError("%s: an exemption without %s" % (path, key))
        if entry["during"] not in SPANS:
            raise RunError("%s: %s holds during the unknown span %s" % (path, entry["name"], entry["during"]))
        names = [entry["instances"]] if isinstance(entry["instances"], str) else entry["instances"]
        instances = set()
        for name in names:
            if name not in LISTS:
                raise RunError("%s: %s names the unknown list %s" % (path, entry["name"], name))
            listing = os.path.join(folder, LISTS[name])
            if not os.path.isfile(listing):
                raise RunError("missing %s" % listing)
            with open(listing) as lines:
                instances |= {line.strip() for line in lines if line.strip()}
        exemptions.append({"name": entry["name"], "kinds": set(entry["kinds"]), "instances": instances,
                           "during": entry["during"]})
    return exemptions


def statuses(path):
    found = {}
    if os.path.isfile(path):
        with open(path) as lines:
            for line in lines:
                step, code = line.split()
                found[step] = int(code)
    return found


def tally(counts):
    if not counts:
        return "none"
    return ", ".join("%s %d" % (kind, counts[kind]) for kind in sorted(counts))


def judge(options):
    folder = options.folder
    test = options.test
    label = "timed %s %s" % (os.path.basename(os.path.normpath(folder)), test)
    failed = []

    with open(os.path.join(folder, test + ".log"), errors="replace") as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if VERDICT.match(line)]
    windows = [(float(match.group(1)), float(match.group(2)))
               for match in (WINDOW.match(line) for line in lines) if match]
    falls = sorted({float(match.group(1)) for match in (ASSERTION.match(line) for line in lines) if match})
    assertions = [(fall, fall + options.reset_bound) for fall in falls]
    steps = statuses(os.path.join(folder, test + ".status"))
    seconds = steps.pop("seconds", -1)
    for step in ("simulation", "annotation", "checks"):
        if steps.get(step) != 0:
            failed.append("%s step exit %s" % (step, steps.get(step, "missing")))
    if not verdicts or not verdicts[0].startswith("BENCH PASS"):
        failed.append("no BENCH PASS")

    exemptions = read_exemptions(options.exemptions, folder)
    listed = {}
    for name, file_name in LISTS.items():
        if os.path.isfile(os.path.join(folder, file_name)):
            with open(os.path.join(folder, file_name)) as listing:
                for line in listing:
                    if line.strip():
                        listed.setdefault(line.strip(), []).append(name)
    scope = options.scope + "."
    expected = collections.Counter()
    by_exemption = collections.OrderedDict((entry["name"], collections.Counter()) for entry in exemptions)
    counted = collections.Counter()
    counted_rows = []
    with open(os.path.join(folder, test + ".checks")) as checks:
        for line in checks:
            line = line.rstrip("\n")
            match = VIOLATION.match(line)
            if not match:
                failed.append("timing checks: %s" % line)
                continue
            time, kind, instance = float(match.group(1)), match.group(2), match.group(3)
            in_window = any(low <= time <= high for low, high in windows)
            spans = set()
            if not in_window:
                spans.add("functional clocking")
                if any(low <= time <= high for low, high in assertions):
                    spans.add("core reset assertion")
            name = instance[len(scope):] if instance.startswith(scope) else instance
            exemption = next((entry for entry in exemptions if entry["during"] in spans
                              and kind in entry["kinds"] and name in entry["instances"]), None)
            if exemption is not None:
                expected[kind] += 1
                by_exemption[exemption["name"]][kind] += 1
            else:
                counted[kind] += 1
                counted_rows.append("%s%s%s" % (line, " (test mode window)" if in_window else "",
                                                " in " + ", ".join(listed[name]) if name in listed else ""))

    total_counted = sum(counted.values())
    total_expected = sum(expected.values())
    if total_counted:
        failed.append("%d counted timing violations" % total_counted)

    print("%s: %s, %d counted timing violations (%d expected), %d s"
          % (label, verdicts[0] if verdicts else "no verdict", total_counted, total_expected, seconds))
    with open(os.path.join(folder, test + ".annotation")) as annotation:
        sys.stdout.write(annotation.read())
    print("  test mode windows: %s" % (", ".join("%.1f to %.1f ns" % window for window in windows) or "none"))
    if assertions:
        print("  core reset assertions marked: %s" % ", ".join("%.3f ns" % low for low, high in assertions))
    print("  expected: %s" % tally(expected))
    for name, counts in by_exemption.items():
        print("    %s: %s" % (name, tally(counts)))
    print("  counted: %s" % tally(counted))
    in_windows = sum(1 for row in counted_rows if " (test mode window)" in row)
    if total_counted:
        print("    %d in test mode windows, %d outside" % (in_windows, total_counted - in_windows))
    for row in counted_rows[:options.rows]:
        print("    " + row)
    if failed:
        for line in [line for line in lines if line.startswith("ERROR")][:5]:
            print("  " + line)
        print("%s: FAIL %s" % (label, "; ".join(failed[:5])))
        return 1
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Inputs and verdict of the timed final-netlist runs.")
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("prepare", help="copy the netlists and delays of one corner, list instances")
    inputs.add_argument("--folder", required=True)
    inputs.add_argument("--corner", required=True)
    inputs.add_argument("--site-layout", required=True)
    inputs.add_argument("--top-layout", required=True)
    inputs.add_argument("--models", nargs="+", required=True)
    inputs.add_argument("--bench", nargs="+", required=True)

    verdict = commands.add_parser("judge", help="count the timing violations of one run")
    verdict.add_argument("--folder", required=True)
    verdict.add_argument("--test", required=True)
    verdict.add_argument("--scope", required=True)
    verdict.add_argument("--exemptions", required=True)
    verdict.add_argument("--reset-bound", type=float, required=True, help="ns after each core reset assertion that its exemption holds")
    verdict.add_argument("--rows", type=int, default=10)

    options = parser.parse_args()
    try:
        if options.command == "prepare":
            prepare(options)
            return 0
        return judge(options)
    except (RunError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("timed run: FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
