# ============================================================================
# power_activity.py : pin activity, bank enables and clock gates
# ============================================================================

import re

from verilog_netlist import Connectivity, NetlistError

BANK         = re.compile(r"RM_IHPSG13_1P_\w+")
BANK_ENABLES = ("A_MEN", "A_BIST_MEN")
CLOCK_GATE   = re.compile(r"sg13g2_s?lgcp_\d+")
GATED_CLOCK  = "GCLK"


# ----------------------------------------------------------------------------
# SAIF input
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Duration, and the net records of each instance path."""
    with open(path) as saif:
        items = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", saif.read())
    duration = None
    scopes = {}
    path_stack = []
    kinds = []
    position = 0
    while position < len(items):
        item = items[position]
        if item == ")":
            if kinds and kinds.pop() == "instance":
                path_stack.pop()
            position += 1
            continue
        if item != "(":
            position += 1
            continue
        keyword = items[position + 1]
        if kinds and kinds[-1] == "net":
            record = {}
            position += 2
            while items[position] == "(":
                record[items[position + 1]] = int(items[position + 2])
                position += 4
            position += 1
            scopes.setdefault("/".join(path_stack), {})[unescape(keyword)] = record
            continue
        if keyword == "DURATION":
            duration = int(items[position + 2])
        if keyword == "INSTANCE":
            path_stack.append(unescape(items[position + 2]))
            kinds.append("instance")
            position += 3
            continue
        kinds.append("net" if keyword == "NET" else "other")
        position += 2
    if duration is None:
        raise NetlistError("%s has no duration" % path)
    return duration, scopes


# ----------------------------------------------------------------------------
# SAIF output on pins
# ----------------------------------------------------------------------------

def record_text(name, record):
    return "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % (
        escape(name), record.get("T0", 0), record.get("T1", 0), record.get("TX", 0), record.get("TC", 0))


def write_pins(path, scope, duration, module, modules, nets):
    """Each port and each cell pin takes the record of its net."""
    links = Connectivity(module, modules)
    written = 0
    missing = 0
    port_lines = []
    for port in module.ports:
        for bit in module.bits(port):
            record = nets.get(bit)
            if record is None:
                missing += 1
                continue
            port_lines.append(record_text(bit, record))
            written += 1

    by_instance = {}
    for (instance, pin), net in links.pins.items():
        by_instance.setdefault(instance, []).append((pin, net))
    instance_texts = []
    for instance in sorted(by_instance):
        pin_lines = []
        for pin, net in sorted(by_instance[instance]):
            if net.startswith("constant"):
                continue
            record = nets.get(net)
            if record is None:
                missing += 1
                continue
            pin_lines.append(record_text(pin, record))
            written += 1
        if pin_lines:
            instance_texts.append("(INSTANCE %s\n(NET\n%s\n)\n)" % (escape(instance), "\n".join(pin_lines)))

    parts = scope.split("/")
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        saif.write("(TIMESCALE 1 ps)\n(DURATION %d)\n" % duration)
        for part in parts:
            saif.write("(INSTANCE %s\n" % escape(part))
        saif.write("(NET\n%s\n)\n" % "\n".join(port_lines))
        saif.write("\n".join(instance_texts) + "\n")
        saif.write(")\n" * len(parts))
        saif.write(")\n")
    return written, missing


# ----------------------------------------------------------------------------
# Bank enables
# ----------------------------------------------------------------------------

def bank_enables(module, modules, nets, period_ps, duration):
    """Cycles in which each bank's enable of either port is high, and time
    that one of them is unknown. The BIST port has an enable of its own."""
    links = Connectivity(module, modules)
    result = []
    for instance, (master, pins) in sorted(module.instances.items()):
        if not BANK.fullmatch(master):
            continue
        high_ps = 0
        unknown_ps = 0
        for pin in BANK_ENABLES:
            net = links.net(instance, pin)
            if net is None:
                raise NetlistError("bank %s has no %s net" % (instance, pin))
            if net.startswith("constant"):
                record = {"T1": duration if net == "constant1" else 0, "TX": 0}
            else:
                record = nets.get(net)
                if record is None:
                    raise NetlistError("no activity for %s of bank %s (net %s)" % (pin, instance, net))
            high_ps += record.get("T1", 0)
            unknown_ps += record.get("TX", 0)
        # Both enables high in one cycle count once
        high_ps = min(high_ps, duration)
        result.append((instance, round(high_ps / period_ps), high_ps, unknown_ps))
    return result


# ----------------------------------------------------------------------------
# Clock and toggle activity
# ----------------------------------------------------------------------------

def toggle_rate(nets, period_ps, duration):
    """Mean transitions of a net in one clock period."""
    cycles = duration / period_ps
    if not nets or cycles <= 0:
        return 0.0
    return sum(record.get("TC", 0) for record in nets.values()) / (len(nets) * cycles)


def clock_gate_activity(module, modules, nets, period_ps, duration):
    """Clock gates of the module, and the mean share of cycles that they pass."""
    links = Connectivity(module, modules)
    cycles = duration / period_ps
    shares = []
    for instance, (master, pins) in sorted(module.instances.items()):
        if not CLOCK_GATE.fullmatch(master):
            continue
        net = links.net(instance, GATED_CLOCK)
        record = nets.get(net) if net is not None else None
        if record is None:
            raise NetlistError("no activity for %s of clock gate %s" % (GATED_CLOCK, instance))
        shares.append(min(record.get("TC", 0) / 2.0 / cycles, 1.0))
    return len(shares), (sum(shares) / len(shares) if shares else 0.0)
