#!/usr/bin/env python3
# ============================================================================
# power_tables.py : generated tables of the power datasheet
# ============================================================================

import argparse
import json
import os
import re
import sys
import textwrap

TITLES = {"load": "full load", "idle": "idle", "single": "one site", "bist": "BIST", "shift": "scan shift"}
LEVELS = (("fmb_top", "top"), ("sites", "four sites"), ("total", "total"))
CORNERS = {"slow": "slow", "typ": "typical", "fast": "fast"}
CLOCK_PARTS = (("root_gates", "root gates"), ("trunks", "trunks"), ("tree", "tree above the gates"),
               ("gates", "register-level gates"), ("leaf", "leaf buffers"), ("banks", "bank clock buffers"))
PART_CORNER = "slow"
PART_WINDOWS = ("load", "idle")


class TableError(Exception):
    pass


def title(name):
    return TITLES.get(name, name)


def table(header, rows, left=1):
    """A reStructuredText simple table, the first columns left-aligned."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = [str(cell).ljust(width) if index < left else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(parts).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(text, 79, break_on_hyphens=False)


def thousands(value):
    return "{:,.0f}".format(value)


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

def run_sentence(figures):
    run = figures["run"]
    changes = " with local changes" if run["local_changes"] else ""
    folder = "" if os.path.isabs(run["folder"]) else " (folder ``%s``)" % run["folder"]
    corners = figures["corners"]
    judged = [corner for corner in corners if corner["judged"]][0]
    others = [corner for corner in corners if not corner["judged"]]
    text = ("The measured figures of this datasheet come from ``%s`` on commit %s%s%s, on the %s layouts "
            "whose databases have the SHA-256 prefixes %s (``fmb_site``) and %s (``fmb_top``), with %s "
            "parasitics. The check judges at the %s corner, with wire capacitance scaled by %.2f" % (
                run["command"], run["commit"], changes, folder, run["view"], run["site_database_sha256"],
                run["top_database_sha256"], run["parasitics"], judged["name"], judged["capacitance_scale"]))
    for corner in others:
        text += ", and gives the %s corner beside it (scale %.2f)" % (
            CORNERS.get(corner["name"], corner["name"]), corner["capacitance_scale"])
    return text + "."


def workloads_block(figures):
    sites = figures["sites"]
    rows = []
    for workload in figures["workloads"]:
        clocks = workload["clocks_mhz"]
        site_toggle = sum(workload["toggle"][site] for site in sites) / len(sites)
        site_gates = sum(workload["gates"][site]["share"] for site in sites) / len(sites)
        rows.append([title(workload["name"]), "%s to %s" % (thousands(workload["start_ns"]), thousands(workload["end_ns"])),
                     thousands(workload["cycles"]), "%.1f / %.1f / %.1f" % (clocks["clk"], clocks["up_clk"], clocks["tck"]),
                     "%.3f / %.3f" % (workload["toggle"]["fmb_top"], site_toggle),
                     "%.1f / %.1f" % (100 * workload["gates"]["fmb_top"]["share"], 100 * site_gates),
                     "%.1f" % (100.0 * workload["enabled"] / (workload["banks"] * workload["cycles"]))])
    lines = paragraph(run_sentence(figures)) + [""]
    lines += paragraph("The following table gives each workload's window in the simulation, its length in cycles of the "
                 "core clock (of the shift clock in scan shift), the mean frequency of each clock port, the mean "
                 "transitions of a net in a cycle, the share of cycles in which the clock gates pass the clock, and "
                 "the share of cycles in which a bank is enabled. Toggle and gate figures are given for ``fmb_top`` "
                 "and for the mean of the four sites.")
    lines.append("")
    lines += table(["Workload", "Window, ns", "Cycles", "clk / up_clk / tck, MHz", "Toggles, top / site",
                    "Gates open, % top / site", "Banks enabled, %"], rows)
    return lines


def power_block(figures):
    corners = [corner["name"] for corner in figures["corners"]]
    lines = []
    for number, workload in enumerate(figures["workloads"], 1):
        name = workload["name"]
        rows = []
        for level, label in LEVELS:
            for corner in corners:
                values = figures["power"][corner][name][level]
                rows.append([label, corner] + ["%.3f" % values[key] for key in
                                               ("logic", "clock", "leakage", "cells", "banks", "total")])
        lines += paragraph("Table 4.%d gives the power in mW by group for %s, from the run that section 2 "
                           "names." % (number, title(name)))
        lines.append("")
        lines += table(["Level", "Corner", "Logic", "Clock network", "Leakage", "Standard cells",
                        "Banks (estimate)", "Total"], rows)
        lines.append("")
    return lines[:-1]


def ratios_block(figures):
    rows = []
    for ratio in figures["ratios"]:
        limit = "" if ratio["limit"] is None else "%.0f %%" % ratio["limit"]
        rows.append([title(ratio["window"]), ratio["corner"], "%.3f" % ratio["cells_mw"],
                     "%.3f" % ratio["full_load_mw"], "%.1f %%" % ratio["ratio"], limit, ratio["verdict"]])
    judged = [corner["name"] for corner in figures["corners"] if corner["judged"]][0]
    lines = paragraph("The following table gives each workload's standard-cell power against that of full load, "
                      "from the run that section 2 names. Only the %s corner is judged, and the check's verdict "
                      "is %s." % (judged, figures["verdict"])) + [""]
    lines += table(["Workload", "Corner", "Standard cells, mW", "Full load, mW", "Ratio", "Limit", "Verdict"], rows)
    if figures["failures"]:
        lines += ["", "The check reported the following failures.", ""]
        lines += ["- %s" % failure for failure in figures["failures"]]
    return lines


def part_rows(figures, level, window):
    """Cells and dynamic power in mW of each clock part of a level, then of
    the clock network and of the registers' clock pins."""
    parts = figures["clock_parts"][PART_CORNER][window][level]
    counts = {}
    for name, cells in figures["corners"][0]["clock_part_cells"].items():
        weight = len(figures["sites"]) if name == "fmb_site" else 1
        target = "sites" if name == "fmb_site" else "fmb_top"
        for part, count in cells.items():
            for key in (target, "total"):
                counts.setdefault(key, {}).setdefault(part, 0)
                counts[key][part] += weight * count
    rows = [(label, counts[level][part], parts[part]["dynamic"]) for part, label in CLOCK_PARTS]
    network = sum(parts[part]["dynamic"] for part, label in CLOCK_PARTS)
    group = figures["power"][PART_CORNER][window][level]["clock"]
    if abs(network - group) > 1e-4:
        raise TableError("clock parts of %s %s sum to %.4f mW, the clock network to %.4f mW" % (
            level, window, network, group))
    rows.append(("clock network", sum(counts[level][part] for part, label in CLOCK_PARTS), network))
    rows.append(("register clock pins", counts[level]["registers"], parts["registers"]["dynamic"]))
    return rows


def parts_block(figures, before=None, before_name=""):
    for name, data in (("this run", figures), (before_name, before)):
        if data is not None and "clock_parts" not in data:
            raise TableError("the figures of %s hold no clock parts" % name)
    header = ["Level", "Part"]
    if before is None:
        header += ["Cells"] + ["%s, mW" % title(window).capitalize() for window in PART_WINDOWS]
    else:
        header += ["Cells, %s" % before_name, "Cells, now"]
        for window in PART_WINDOWS:
            header += ["%s, %s" % (title(window).capitalize(), before_name), "%s, now" % title(window).capitalize()]
    rows = []
    for level, level_label in LEVELS:
        now = [part_rows(figures, level, window) for window in PART_WINDOWS]
        then = [part_rows(before, level, window) for window in PART_WINDOWS] if before else None
        for index, (label, cells, power) in enumerate(now[0]):
            if level == "total" and index < len(CLOCK_PARTS):
                continue
            if cells == 0 and (then is None or then[0][index][1] == 0):
                continue
            row = [level_label, label]
            if then is None:
                row += [thousands(cells)] + ["%.3f" % rows_of_window[index][2] for rows_of_window in now]
            else:
                row += [thousands(then[0][index][1]), thousands(cells)]
                for old_rows, new_rows in zip(then, now):
                    row += ["%.3f" % old_rows[index][2], "%.3f" % new_rows[index][2]]
            rows.append(row)

    text = ("The following table gives the dynamic power of each part of the clock network and of the registers' "
            "clock pins at the %s corner, from the run that section 2 names, for full load and idle. The parts add "
            "up to the clock network of section 4, and the register clock pins are part of its logic. The four "
            "sites' cells are those of one site taken four times." % CORNERS[PART_CORNER])
    if before is not None:
        text += (" Each figure of release %s stands beside the one of this run, from ``make check-power-ratios`` "
                 "with this power check on the release %s layouts, whose databases have the SHA-256 prefixes %s "
                 "(``fmb_site``) and %s (``fmb_top``)." % (before_name, before_name,
                                                          before["run"]["site_database_sha256"],
                                                          before["run"]["top_database_sha256"]))
    return paragraph(text) + [""] + table(header, rows, left=2)


BLOCKS = {"workloads": workloads_block, "power": power_block, "clock_parts": parts_block, "ratios": ratios_block}


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Rewrite the generated tables of the power datasheet.")
    parser.add_argument("--figures", required=True, help="figures.json of the power check")
    parser.add_argument("--document", required=True)
    parser.add_argument("--before", help="figures.json of an earlier release, for a column beside each figure")
    parser.add_argument("--before-name", default="before", help="name of that release in the table")
    options = parser.parse_args()

    try:
        if not os.path.isfile(options.figures):
            raise TableError("missing %s: the power check wrote no figures" % options.figures)
        with open(options.figures) as data:
            figures = json.load(data)
        before = None
        if options.before:
            if not os.path.isfile(options.before):
                raise TableError("missing %s" % options.before)
            with open(options.before) as data:
                before = json.load(data)
        with open(options.document) as document:
            text = document.read()
        for name, block in BLOCKS.items():
            pattern = re.compile(r"(^\.\. generated: %s\n)(.*?)(^\.\. end of generated: %s\n)" % (name, name),
                                 re.M | re.S)
            if len(pattern.findall(text)) != 1:
                raise TableError("%s holds no single generated block %s" % (options.document, name))
            lines = block(figures, before, options.before_name) if name == "clock_parts" else block(figures)
            body = "\n" + "\n".join(lines) + "\n\n"
            text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text)
    except (TableError, OSError, KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        print("power tables: FAIL %s" % error)
        return 1

    with open(options.document, "w") as document:
        document.write(text)
    print("power tables: %s rewritten from %s" % (options.document, options.figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
