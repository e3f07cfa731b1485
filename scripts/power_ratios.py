#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and single-site power against full load
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

from power_activity import bank_enables, clock_gate_activity, read_saif, toggle_rate, write_pins
from verilog_netlist import NetlistError, read_modules

MINIMUM_ANNOTATED = 0.95
CLOCK_PORTS       = ("clk", "up_clk", "tck")
CLOCK_PARTS       = ("root_gates", "trunks", "tree", "gates", "leaf", "banks")
BENCH_TOP         = "fmb_tb"
SCAN_TOP          = "scan_shift_tb"

# Whole shift cycles skipped at the start of the scan shift window
SCAN_LEAD_CYCLES  = 2


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def run(command, log_path, timeout, environment=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run("exec " + command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError("%s: still running after %d s" % (log_path, timeout))
    return result.returncode


def figure(log_path, name):
    with open(log_path) as log:
        found = re.findall(r"^FIGURE %s (\S+)$" % re.escape(name), log.read(), re.M)
    if not found:
        raise CheckError("%s prints no FIGURE %s" % (log_path, name))
    return float(found[-1])


def checkout():
    """Commit of the checkout, and whether tracked files differ from it."""
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                                env=environment, timeout=30)
        changed = subprocess.run(["git", "diff-index", "--quiet", "HEAD", "--"], capture_output=True,
                                 env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return "unknown", None
    if commit.returncode != 0:
        return "unknown", None
    return commit.stdout.strip(), changed.returncode != 0


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def copy_inputs(options, folder):
    """The layout may be rewritten during the check, so it reads copies."""
    os.makedirs(folder, exist_ok=True)
    copies = {}
    sources = [("site_netlist", options.site_netlist), ("top_netlist", options.top_netlist),
               ("site_database", options.site_database), ("top_database", options.top_database)]
    sources += [("site_view_" + corner["name"], corner["site_view"]) for corner in options.corners]
    if options.parasitics == "extracted":
        # The hand-off parasitics of each level and corner, which carry the
        # corner's wire capacitance scale, written beside the database
        for level, database in (("fmb_site", options.site_database), ("fmb_top", options.top_database)):
            sources += [("%s_spef_%s" % (level, corner["name"]),
                         os.path.join(os.path.dirname(database), "%s_%s.spef" % (level, corner["name"])))
                        for corner in options.corners]
    for key, source in sources:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise CheckError("missing %s" % source)
        copies[key] = os.path.join(folder, key + os.path.splitext(source)[1])
        shutil.copyfile(source, copies[key])
    return copies


def write_list(path, lines):
    with open(path, "w") as listing:
        listing.write("\n".join(lines) + "\n")
    return path


def bench_run(options, files, run_name, log_path):
    command = options.simulate.format(files=files, top=BENCH_TOP, arguments="+test=%s" % run_name)
    status = run(command, log_path, options.run_timeout)
    with open(log_path) as log:
        lines = [line.strip() for line in log if line.strip()]
    passed = any(line == "BENCH PASS" for line in lines[-3:]) and not any("BENCH FAIL" in line for line in lines)
    if status != 0 or not passed:
        raise CheckError("bench run %s on the netlist did not pass (exit %d), see %s" % (run_name, status, log_path))


def activity_run(options, workload, folder):
    saif = os.path.join(folder, "%s.saif" % workload["name"])
    if os.path.exists(saif):
        os.remove(saif)
    record = options.activity.format(saif=saif, scope=workload["top"] + ".dut",
                                     from_ps=round(workload["start_ns"] * 1000), to_ps=round(workload["end_ns"] * 1000))
    command = options.simulate.format(files=workload["files"], top=workload["top"],
                                      arguments=("%s %s" % (workload["plusargs"], record)).strip())
    log_path = os.path.join(folder, "%s_activity.log" % workload["name"])
    run(command, log_path, options.run_timeout)
    if not os.path.isfile(saif):
        raise CheckError("the %s run wrote no activity, see %s" % (workload["name"], log_path))
    return saif


def scan_workload(options, inputs, folder):
    """Scan shift of every chain at the shift clock, from the chains' own lengths."""
    lengths = os.path.join(folder, "scan_lengths.f")
    log_path = os.path.join(folder, "scan_chains.log")
    command = "%s --top fmb_top --report %s --plusargs %s %s %s" % (
        options.scan_chains, os.path.join(folder, "scan_chains.txt"), lengths,
        inputs["site_netlist"], inputs["top_netlist"])
    status = run(command, log_path, options.run_timeout)
    if status != 0 or not os.path.isfile(lengths):
        raise CheckError("the scan chains could not be traced (exit %d), see %s" % (status, log_path))
    with open(lengths) as plusargs:
        chain_lengths = [int(value) for value in re.findall(r"^\+length\d+=(\d+)$", plusargs.read(), re.M)]
    if not chain_lengths:
        raise CheckError("%s gives no chain length" % lengths)
    with open(lengths) as plusargs:
        length_lines = [line.strip() for line in plusargs if line.strip()]
    files = write_list(os.path.join(folder, "scan.f"),
                       options.scan_define.split() + options.models.split()
                       + [inputs["site_netlist"], inputs["top_netlist"], options.scan_bench] + length_lines)
    period_ns = options.scan_period_ps / 1000.0
    start_ns = SCAN_LEAD_CYCLES * period_ns
    return {"name": options.scan, "top": SCAN_TOP, "run": "scan shift", "plusargs": "", "files": files,
            "markers": "longest chain, %d cycles" % max(chain_lengths),
            "start_ns": start_ns, "end_ns": start_ns + max(chain_lengths) * period_ns,
            "period_ps": options.scan_period_ps}


def layout_session(options, level, corner, folder, database, libraries, sdc, activity):
    name = "%s_%s" % (level, corner["name"])
    environment = dict(os.environ)
    environment.update({
        "POWER_THREADS":     str(options.layout_threads),
        "POWER_LIBRARIES":   " ".join(libraries),
        "POWER_DATABASE":    database,
        "POWER_SDC":         sdc,
        "POWER_CORNER":      corner["name"],
        "POWER_PARASITICS":  options.parasitics,
        "POWER_RC_SETTINGS": options.rc_settings,
        "POWER_SPEF":        options.spefs.get(name, ""),
        "POWER_ACTIVITY":    " ".join(activity),
        "POWER_FIGURES":     os.path.join(folder, "%s_figures.txt" % name),
    })
    log_path = os.path.join(folder, "%s_power.log" % name)
    if os.path.exists(environment["POWER_FIGURES"]):
        os.remove(environment["POWER_FIGURES"])
    status = run("%s %s" % (options.layout, options.script), log_path, options.run_timeout, environment)
    if status != 0 or not os.path.isfile(environment["POWER_FIGURES"]):
        raise CheckError("power analysis of %s failed (exit %d), see %s" % (name, status, log_path))
    figures = {}
    parts = {}
    faults = []
    path = environment["POWER_FIGURES"]
    with open(path) as lines:
        header = lines.readline().split()
        if len(header) != 5 or header[0] != "corner" or header[1] != corner["name"]:
            raise CheckError("%s names no corner %s" % (path, corner["name"]))
        corner["parasitics"] = header[2]
        corner["capacitance_scale"] = float(header[3])
        corner.setdefault("clock_cells", {})[level] = int(header[4])
        counts = lines.readline().split()
        if not counts or counts[0] != "cells" or len(counts) % 2 != 1:
            raise CheckError("%s gives no cells by part" % path)
        counts = {name: int(count) for name, count in zip(counts[1::2], counts[2::2])}
        if set(counts) != set(CLOCK_PARTS) | {"unassigned", "registers"}:
            raise CheckError("%s gives the parts %s" % (path, " ".join(sorted(counts))))
        corner.setdefault("clock_part_cells", {})[level] = counts
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "fault":
                faults.append((fields[1], fields[2], " ".join(fields[3:])))
                continue
            if fields and fields[0] == "part":
                if len(fields) != 8 or fields[3] not in CLOCK_PARTS + ("registers",):
                    raise CheckError("%s: unparsed line %s" % (path, line.strip()))
                values = [float(value) for value in fields[4:]]
                parts.setdefault((fields[1], fields[2]), {})[fields[3]] = {
                    "internal": values[0], "switching": values[1]}
                continue
            values = [float(value) for value in fields[2:]]
            if len(values) != 30:
                raise CheckError("%s: unparsed line %s" % (path, line.strip()))
            figures[(fields[0], fields[1])] = {
                "annotated":     values[0],
                "unannotated":   values[1],
                "leakage":       values[4],
                "total":         values[5],
                "macro_leakage": values[20],
                "macro":         values[21],
                "pad_leakage":   values[24],
                "pad":           values[25],
                "clock_dynamic": values[26] + values[27],
            }
    expected = len(activity) // 4
    if len(figures) != expected:
        raise CheckError("power analysis of %s gave %d of %d figures, see %s" % (name, len(figures), expected, log_path))
    for key, values in figures.items():
        if set(parts.get(key, {})) != set(CLOCK_PARTS) | {"registers"}:
            raise CheckError("%s gives not every part of %s %s" % (path, key[0], key[1]))
        values["parts"] = parts[key]
        values["faults"] = [fault for window, instance, fault in faults if (window, instance) == key]
    corner.setdefault("clock_part_faults", {})[level] = [fault for window, instance, fault in faults
                                                         if (window, instance) == ("-", "-")]
    return figures


def groups(values, with_banks):
    """Power of one instance by group in mW. Standard-cell power is the sum
    of logic, clock network and leakage, the banks stand apart."""
    leakage = values["leakage"] - values["macro_leakage"] - values["pad_leakage"]
    cells = values["total"] - values["macro"] - values["pad"]
    clock = values["clock_dynamic"]
    banks = values["macro"] if with_banks else 0.0
    return {"logic": 1e3 * (cells - leakage - clock), "clock": 1e3 * clock, "leakage": 1e3 * leakage,
            "cells": 1e3 * cells, "banks": 1e3 * banks, "total": 1e3 * (cells + banks)}


def add_groups(first, second):
    return {key: first.get(key, 0.0) + second[key] for key in second}


def part_groups(values):
    """Dynamic power of each clock part and of the registers' clock pins in
    mW, with the internal and switching shares."""
    result = {}
    for part, power in values["parts"].items():
        result[part] = {"internal": 1e3 * power["internal"], "switching": 1e3 * power["switching"],
                        "dynamic": 1e3 * (power["internal"] + power["switching"])}
    return result


def add_part_groups(first, second):
    return {part: add_groups(first.get(part, {}), second[part]) for part in second}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def parse_corner(text):
    fields = text.split()
    if len(fields) < 3:
        raise argparse.ArgumentTypeError("a corner is NAME SITE_VIEW LIBRARY...")
    return {"name": fields[0], "site_view": fields[1], "libraries": fields[2:]}


TARGET_GROUPS = ("cells", "logic", "clock", "leakage")


def parse_targets(text, parser):
    """WINDOW:GROUP:MW items as (window, group, limit_mw)"""
    targets = []
    for item in text.split():
        fields = item.split(":")
        if len(fields) != 3 or fields[1] not in TARGET_GROUPS:
            parser.error("target %s is not WINDOW:GROUP:MW with GROUP one of %s" % (item, ", ".join(TARGET_GROUPS)))
        try:
            limit = float(fields[2])
        except ValueError:
            parser.error("target %s gives no number of mW" % item)
        targets.append((fields[0], fields[1], limit))
    return targets


def judge_targets(power, targets, judged):
    """The whole block's figure of each target at the judged corner, with the failures"""
    rows = []
    failures = []
    for window, group, limit in targets:
        figure = power.get(judged, {}).get(window, {}).get("total", {}).get(group)
        if figure is None:
            failures.append("%s: no %s power of the whole block at %s for its target" % (window, group, judged))
            rows.append({"window": window, "group": group, "limit_mw": limit, "mw": None, "verdict": "missing"})
            continue
        met = figure <= limit
        if not met:
            failures.append("%s: %s power %.3f mW at %s, target %.2f mW" % (window, group, figure, judged, limit))
        rows.append({"window": window, "group": group, "limit_mw": limit, "mw": figure,
                     "verdict": "met" if met else "missed"})
    return rows, failures


def target_lines(rows):
    lines = ["%-8s %-8s %9s %9s %s" % ("window", "group", "mw", "target", "verdict")]
    for row in rows:
        lines.append("%-8s %-8s %9s %9.2f %s" % (
            row["window"], row["group"], "-" if row["mw"] is None else "%.3f" % row["mw"], row["limit_mw"],
            row["verdict"]))
    return lines


def judge_figures(path, targets):
    """The targets on the figures file of an earlier run, at its judged corner"""
    try:
        with open(path) as source:
            record = json.load(source)
        judged = [corner["name"] for corner in record["corners"] if corner["judged"]]
        power = record["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL %s is no figures file of this check: %s" % (path, error))
        print("power targets: FAIL")
        return 1
    if len(judged) != 1 or not targets:
        print("FAIL %s names %d judged corners, and %d targets are given" % (path, len(judged), len(targets)))
        print("power targets: FAIL")
        return 1
    rows, failures = judge_targets(power, targets, judged[0])
    print("# Power targets on %s, judged at %s" % (path, judged[0]))
    print("\n".join(target_lines(rows)))
    for failure in failures:
        print("FAIL %s" % failure)
    print("power targets: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    # The targets alone on the figures file of an earlier run, which runs nothing
    if "--judge-figures" in sys.argv[1:]:
        parser = argparse.ArgumentParser(description="Judges the power targets on a figures file")
        parser.add_argument("--judge-figures", required=True, help="figures.json of an earlier run")
        parser.add_argument("--targets", required=True, help="WINDOW:GROUP:MW")
        options = parser.parse_args()
        return judge_figures(options.judge_figures, parse_targets(options.targets, parser))

    parser = argparse.ArgumentParser(description="Standard-cell power of idle and one busy site against full load.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", required=True, choices=("final", "placed"))
    parser.add_argument("--site-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--site-database", required=True)
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--corner", dest="corners", action="append", type=parse_corner, required=True,
                        help="NAME SITE_VIEW LIBRARY..., the first judged, the others printed beside it")
    parser.add_argument("--site-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--rc-settings", required=True)
    parser.add_argument("--models", required=True, help="cell and bank simulation models")
    parser.add_argument("--bench", required=True, help="testbench files")
    parser.add_argument("--windows", required=True, help="NAME:RUN:START_FIGURE:END_FIGURE, the first full load")
    parser.add_argument("--limits", required=True, help="NAME:PERCENT of full load")
    parser.add_argument("--targets", default="",
                        help="WINDOW:GROUP:MW, the most that GROUP (cells, logic) of the whole block may take there")
    parser.add_argument("--idle", required=True, help="window in which no bank may be enabled")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--scan", default="", help="name of the scan shift window, none if empty")
    parser.add_argument("--scan-bench", default="")
    parser.add_argument("--scan-define", default="")
    parser.add_argument("--scan-chains", default="", help="chain tracer command")
    parser.add_argument("--scan-period-ps", type=int, default=0)
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {arguments}")
    parser.add_argument("--activity", required=True, help="arguments with {saif}, {scope}, {from_ps} and {to_ps}")
    parser.add_argument("--activity-note", required=True, help="how the activity was simulated")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--layout-threads", type=int, default=1)
    parser.add_argument("--run-timeout", type=int, default=300)
    options = parser.parse_args()
    targets = parse_targets(options.targets, parser)
    options.parasitics = "extracted" if options.view == "final" else "estimated"
    if options.scan and not (options.scan_bench and options.scan_chains and options.scan_period_ps > 0):
        parser.error("--scan needs --scan-bench, --scan-chains and --scan-period-ps")

    started = time.time()
    runs_folder = os.path.join(options.out, "runs")
    activity_folder = os.path.join(options.out, "activity")
    for folder in (runs_folder, activity_folder):
        os.makedirs(folder, exist_ok=True)
    for stale in ("ratios.txt", "figures.json"):
        if os.path.exists(os.path.join(options.out, stale)):
            os.remove(os.path.join(options.out, stale))
    limits = {name: float(value) for name, value in (item.split(":") for item in options.limits.split())}
    judged = options.corners[0]["name"]

    try:
        inputs = copy_inputs(options, os.path.join(options.out, "inputs"))
        options.spefs = {key.replace("_spef_", "_"): path for key, path in inputs.items() if "_spef_" in key}
        bench_files = write_list(os.path.join(options.out, "inputs", "bench.f"),
                                 options.models.split() + [inputs["site_netlist"], inputs["top_netlist"]]
                                 + options.bench.split())

        # Bench runs on the netlist, which give the windows
        specs = [item.split(":") for item in options.windows.split()]
        run_names = sorted({spec[1] for spec in specs})
        with concurrent.futures.ThreadPoolExecutor(options.parallel) as pool:
            jobs = [pool.submit(bench_run, options, bench_files, name, os.path.join(runs_folder, "%s.log" % name))
                    for name in run_names]
            for job in jobs:
                job.result()
        workloads = []
        for name, run_name, start_name, end_name in specs:
            log_path = os.path.join(runs_folder, "%s.log" % run_name)
            start_ns = figure(log_path, start_name)
            end_ns = figure(log_path, end_name)
            if end_ns <= start_ns:
                raise CheckError("window %s is empty: %s to %s ns" % (name, start_ns, end_ns))
            workloads.append({"name": name, "top": BENCH_TOP, "run": run_name, "plusargs": "+test=" + run_name,
                              "files": bench_files, "markers": "%s, %s" % (start_name, end_name),
                              "start_ns": start_ns, "end_ns": end_ns, "period_ps": options.period_ps})
        if options.scan:
            workloads.append(scan_workload(options, inputs, os.path.join(options.out, "inputs")))

        # Activity of each window
        with concurrent.futures.ThreadPoolExecutor(options.parallel) as pool:
            jobs = [pool.submit(activity_run, options, workload, activity_folder) for workload in workloads]
            saifs = [job.result() for job in jobs]

        modules = read_modules([inputs["site_netlist"], inputs["top_netlist"]])
        top = modules["fmb_top"]
        sites = sorted(name for name, (master, pins) in top.instances.items() if master == "fmb_site")
        if len(sites) != 4:
            raise CheckError("the top netlist holds %d sites, not 4" % len(sites))
        site_activity = []
        top_activity = []
        for workload, saif in zip(workloads, saifs):
            name = workload["name"]
            duration, scopes = read_saif(saif)
            if abs(duration - (workload["end_ns"] - workload["start_ns"]) * 1000) > workload["period_ps"]:
                raise CheckError("activity of %s covers %.0f ns of %.0f ns" % (
                    name, duration / 1000, workload["end_ns"] - workload["start_ns"]))
            root = workload["top"] + "/dut"
            levels = [("fmb_top", root, top)] + [(site, root + "/" + site, modules["fmb_site"]) for site in sites]
            workload.update({"enables": [], "clocks_mhz": {}, "toggle": {}, "gates": {}})
            cycles = duration / workload["period_ps"]
            for instance, scope, module in levels:
                if scope not in scopes:
                    raise CheckError("%s has no instance %s" % (saif, scope))
                nets = scopes[scope]
                path = os.path.join(activity_folder, "%s_%s.saif" % (name, instance))
                written, missing = write_pins(path, scope, duration, module, modules, nets)
                if written == 0:
                    raise CheckError("no pin of %s has activity in %s" % (instance, saif))
                workload["toggle"][instance] = toggle_rate(nets, workload["period_ps"], duration)
                workload["gates"][instance] = clock_gate_activity(module, modules, nets, workload["period_ps"],
                                                                  duration)
                if instance == "fmb_top":
                    top_activity += [name, instance, path, scope]
                    for port in CLOCK_PORTS:
                        if port not in nets:
                            raise CheckError("%s has no activity of the clock %s" % (saif, port))
                        workload["clocks_mhz"][port] = nets[port].get("TC", 0) / 2.0 / (duration * 1e-6)
                    core_cycles = nets["clk"].get("TC", 0) / 2.0
                    if abs(core_cycles - cycles) > 2:
                        raise CheckError("%s: clk runs %.0f cycles where a %.0f ps period gives %.0f" % (
                            name, core_cycles, workload["period_ps"], cycles))
                else:
                    site_activity += [name, instance, path, scope]
                    for bank, bank_cycles, high_ps, unknown_ps in bank_enables(module, modules, nets,
                                                                              workload["period_ps"], duration):
                        workload["enables"].append((instance + "/" + bank, bank_cycles, unknown_ps))
            workload["cycles"] = cycles

        # Power of both levels in every window, at every corner
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(2 * len(options.corners)) as pool:
            for corner in options.corners:
                sessions[(corner["name"], "fmb_site")] = pool.submit(
                    layout_session, options, "fmb_site", corner, activity_folder, inputs["site_database"],
                    corner["libraries"], options.site_sdc, site_activity)
                sessions[(corner["name"], "fmb_top")] = pool.submit(
                    layout_session, options, "fmb_top", corner, activity_folder, inputs["top_database"],
                    corner["libraries"] + [inputs["site_view_" + corner["name"]]], options.top_sdc, top_activity)
            figures = {}
            for (corner_name, level), job in sessions.items():
                for (window, instance), values in job.result().items():
                    figures[(corner_name, window, instance)] = values
    except (CheckError, NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print("power ratios: FAIL %s" % error)
        return 1

    # ------------------------------------------------------------------------
    # Figures by corner, window and level
    # ------------------------------------------------------------------------

    failures = []
    power = {}
    clock_parts = {}
    for (corner_name, window, instance), values in sorted(figures.items()):
        share = values["annotated"] / max(values["annotated"] + values["unannotated"], 1)
        if share < MINIMUM_ANNOTATED:
            failures.append("%s %s %s: activity on %.1f %% of the pins" % (corner_name, window, instance, 100 * share))
        by_level = power.setdefault(corner_name, {}).setdefault(window, {})
        figure_groups = groups(values, instance != "fmb_top")
        by_level[instance] = figure_groups
        if instance != "fmb_top":
            by_level["sites"] = add_groups(by_level.get("sites", {}), figure_groups)
        by_level["total"] = add_groups(by_level.get("total", {}), figure_groups)

        # Clock parts, and each failure of the split
        parts_by_level = clock_parts.setdefault(corner_name, {}).setdefault(window, {})
        figure_parts = part_groups(values)
        level = "sites" if instance != "fmb_top" else "fmb_top"
        parts_by_level[level] = add_part_groups(parts_by_level.get(level, {}), figure_parts)
        parts_by_level["total"] = add_part_groups(parts_by_level.get("total", {}), figure_parts)
        for fault in values["faults"]:
            failures.append("%s %s %s: %s" % (corner_name, window, instance, fault))
    for corner in options.corners:
        for level, faults in sorted(corner["clock_part_faults"].items()):
            failures += ["%s %s: %s" % (corner["name"], level, fault) for fault in faults]

    for workload in workloads:
        unknown = [bank for bank, cycles, unknown_ps in workload["enables"] if unknown_ps > 0]
        if unknown:
            failures.append("%s: enable of %s unknown in the window" % (workload["name"], ", ".join(unknown)))
        workload["enabled"] = sum(cycles for bank, cycles, unknown_ps in workload["enables"])
        if workload["name"] == options.idle and workload["enabled"] > 0:
            failures.append("%s: banks enabled in %d cycles" % (workload["name"], workload["enabled"]))

    full_load = workloads[0]["name"]
    ratios = []
    for corner in options.corners:
        full_cells = power[corner["name"]][full_load]["total"]["cells"]
        if full_cells <= 0:
            failures.append("%s: full load gives no standard-cell power" % corner["name"])
            full_cells = float("nan")
        for workload in workloads[1:]:
            name = workload["name"]
            cells = power[corner["name"]][name]["total"]["cells"]
            ratio = 100.0 * cells / full_cells
            limit = limits.get(name) if corner["name"] == judged else None
            if limit is not None and not ratio <= limit:
                failures.append("%s: standard-cell power %.1f %% of full load at %s, limit %.1f %%" % (
                    name, ratio, judged, limit))
            ratios.append({"corner": corner["name"], "window": name, "cells_mw": cells, "full_load_mw": full_cells,
                           "ratio": ratio, "limit": limits.get(name),
                           "verdict": ("not judged" if corner["name"] != judged else "no limit" if limit is None
                                       else "met" if ratio <= limit else "missed")})
    target_rows, target_failures = judge_targets(power, targets, judged)
    failures += target_failures
    verdict = "FAIL" if failures else "PASS"

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    commit, changed = checkout()
    corner_text = ", ".join("%s (wire capacitance x%.2f)" % (corner["name"], corner["capacitance_scale"])
                            for corner in options.corners)
    lines = []
    lines.append("# Power of both levels in each workload")
    lines.append("view        %s netlists, %s parasitics" % (options.view, options.parasitics))
    lines.append("corners     %s, judged at %s, the others for information" % (corner_text, judged))
    lines.append("activity    %s" % options.activity_note)
    lines.append("cells       logic without the clock network, clock network, leakage of the standard cells")
    lines.append("banks       the SRAMs' own Liberty power, an estimate, outside the ratios")
    lines.append("")
    lines.append("%-8s %-12s %10s %10s %9s %9s %9s %9s %9s %9s %9s" % (
        "window", "run", "from_ns", "to_ns", "clk_mhz", "up_mhz", "tck_mhz", "top_tgl", "site_tgl", "gates_%",
        "enables"))
    for workload in workloads:
        site_toggle = sum(workload["toggle"][site] for site in sites) / len(sites)
        site_gates = sum(workload["gates"][site][1] for site in sites) / len(sites)
        lines.append("%-8s %-12s %10.0f %10.0f %9.1f %9.1f %9.1f %9.3f %9.3f %4.1f/%-4.1f %9d" % (
            workload["name"], workload["run"].replace(" ", "_"), workload["start_ns"], workload["end_ns"],
            workload["clocks_mhz"]["clk"], workload["clocks_mhz"]["up_clk"], workload["clocks_mhz"]["tck"],
            workload["toggle"]["fmb_top"], site_toggle, 100 * workload["gates"]["fmb_top"][1], 100 * site_gates,
            workload["enabled"]))
    lines.append("")
    lines.append("%-6s %-8s %-8s %9s %9s %9s %9s %9s %9s" % (
        "corner", "window", "level", "logic_mw", "clock_mw", "leak_mw", "cells_mw", "banks_mw", "total_mw"))
    for corner in options.corners:
        for workload in workloads:
            for level in ("fmb_top", "sites", "total"):
                values = power[corner["name"]][workload["name"]][level]
                lines.append("%-6s %-8s %-8s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" % (
                    corner["name"], workload["name"], level, values["logic"], values["clock"], values["leakage"],
                    values["cells"], values["banks"], values["total"]))
    lines.append("")
    lines.append("clock network by part and the registers' clock pins, dynamic power in mW")
    lines.append("%-6s %-8s %-8s" % ("corner", "window", "level") + "".join(
        " %10s" % part for part in CLOCK_PARTS + ("network", "registers")))
    for corner in options.corners:
        for workload in workloads:
            for level in ("fmb_top", "sites", "total"):
                values = clock_parts[corner["name"]][workload["name"]][level]
                network = sum(values[part]["dynamic"] for part in CLOCK_PARTS)
                lines.append("%-6s %-8s %-8s" % (corner["name"], workload["name"], level) + "".join(
                    " %10.3f" % value for value in [values[part]["dynamic"] for part in CLOCK_PARTS]
                    + [network, values["registers"]["dynamic"]]))
    lines.append("")
    lines.append("%-6s %-8s %9s %9s %8s %7s %s" % ("corner", "window", "cells_mw", "load_mw", "ratio", "limit", "verdict"))
    for ratio in ratios:
        lines.append("%-6s %-8s %9.3f %9.3f %6.1f %% %7s %s" % (
            ratio["corner"], ratio["window"], ratio["cells_mw"], ratio["full_load_mw"], ratio["ratio"],
            "" if ratio["limit"] is None else "%5.1f %%" % ratio["limit"],
            ratio["verdict"]))
    lines.append("")
    lines += target_lines(target_rows)
    lines.append("")
    for failure in failures:
        lines.append("FAIL %s" % failure)
    lines.append("power ratios: %s in %.0f s" % (verdict, time.time() - started))

    # Each site's figures and each bank's enabled cycles go to the file alone
    details = [""]
    for corner in options.corners:
        for workload in workloads:
            details.append("%-6s %-8s sites_cells_mw %s" % (corner["name"], workload["name"], " ".join(
                "%s %.3f" % (site, power[corner["name"]][workload["name"]][site]["cells"]) for site in sites)))
    for workload in workloads:
        details.append("%-8s enables %s" % (workload["name"], " ".join(
            "%s %d" % (bank, cycles) for bank, cycles, unknown_ps in workload["enables"])))

    with open(os.path.join(options.out, "ratios.txt"), "w") as output:
        output.write("\n".join(lines + details) + "\n")

    record = {
        "run": {"command": "make check-power-ratios", "commit": commit, "local_changes": changed,
                "folder": options.out, "view": options.view, "parasitics": options.parasitics,
                "site_database_sha256": file_digest(inputs["site_database"]),
                "top_database_sha256": file_digest(inputs["top_database"]),
                "activity": options.activity_note, "seconds": round(time.time() - started)},
        "corners": [{"name": corner["name"], "judged": corner["name"] == judged,
                     "capacitance_scale": corner["capacitance_scale"],
                     "libraries": [os.path.basename(path) for path in corner["libraries"]],
                     "clock_cells": corner["clock_cells"],
                     "clock_part_cells": corner["clock_part_cells"]} for corner in options.corners],
        "sites": sites,
        "workloads": [{key: workload[key] for key in ("name", "top", "run", "plusargs", "markers", "start_ns", "end_ns",
                                                      "period_ps", "cycles", "clocks_mhz", "toggle", "enabled")}
                      | {"gates": {level: {"count": count, "share": share}
                                   for level, (count, share) in workload["gates"].items()},
                         "banks": len(workload["enables"])}
                      for workload in workloads],
        "power": power,
        "clock_parts": clock_parts,
        "ratios": ratios,
        "targets": target_rows,
        "failures": failures,
        "verdict": verdict,
    }
    with open(os.path.join(options.out, "figures.json"), "w") as output:
        json.dump(record, output, indent=1, sort_keys=True)
        output.write("\n")

    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
