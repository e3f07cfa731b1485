#!/usr/bin/env python3
# ============================================================================
# deck_markers.py : markers of a KLayout deck's report, by rule
# ============================================================================

import argparse
import fnmatch
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

# Cumulative ratio that each antenna rule of the kit's deck judges
RATIO_TAGS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1":      "sum_v1",
    "Via2":      "sum_v1_v2",
    "Via3":      "sum_v1_v3",
    "Via4":      "sum_v1_v4",
    "TopVia1":   "sum_v1_tv1",
    "TopVia2":   "sum_v1_tv2",
}

ANTENNA_RULE = re.compile(r"Ant\.[bdef]_(\w+)$")
TAGGED_VALUE = re.compile(r"\[#(\w+)\]\s+float:\s*(\S+)$")
POLYGON      = re.compile(r"(?:polygon|box|edge|path): *\((.*)\)")
RATIO_TEXT   = re.compile(r"ratio_percent\s*:\s*([-+0-9.eE]+)")

FAILING_LINES = 10


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def category_names(element, prefix=""):
    names = {}
    for category in element.findall("./categories/category"):
        name = prefix + category.findtext("name", "").strip()
        if not name:
            raise ReportError("category without a name")
        names[name] = category.findtext("description", "").strip()
        names.update(category_names(category, name + "."))
    return names


def item_category(item):
    text = item.findtext("category")
    if text is None:
        raise ReportError("item without a category")
    return ".".join(part.strip("'") for part in text.strip().split("'.'"))


def location(values):
    for value in values:
        match = POLYGON.match(value)
        if match:
            points = [tuple(float(number) for number in point.split(",")) for point in match.group(1).split(";")]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            return f"({x:.2f}, {y:.2f})"
    raise ReportError("item without a shape")


def antenna_ratio(rule, values):
    layer = ANTENNA_RULE.match(rule).group(1)
    tag = RATIO_TAGS.get(layer)
    if tag is None:
        raise ReportError(f"no ratio known for {rule}")
    for value in values:
        match = TAGGED_VALUE.match(value)
        if match and match.group(1) == tag:
            try:
                return float(match.group(2))
            except ValueError:
                raise ReportError(f"{rule}: unreadable {tag} '{match.group(2)}'")
    raise ReportError(f"{rule}: marker without {tag}")


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(str(error))
    if root.tag != "report-database":
        raise ReportError(f"root element {root.tag}, not report-database")
    top_cell = (root.findtext("top-cell") or "").strip()
    if top and top_cell != top:
        raise ReportError(f"top cell '{top_cell}', expected '{top}'")
    items = root.find("items")
    if items is None:
        raise ReportError("no items section")

    categories = category_names(root)
    markers = []
    for item in items.findall("item"):
        rule = item_category(item)
        if rule not in categories:
            raise ReportError(f"item in unknown category {rule}")
        values = [value.text.strip() for value in item.findall("./values/value") if value.text]
        multiplicity = int(item.findtext("multiplicity", "1"))
        cell = (item.findtext("cell") or "").strip()
        ratio = None
        if ANTENNA_RULE.match(rule):
            ratio = antenna_ratio(rule, values)
        else:
            for value in values:
                match = RATIO_TEXT.search(value)
                if match:
                    ratio = float(match.group(1))
        markers.append((rule, cell, multiplicity, location(values), ratio))
    return categories, markers


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def stand_limit(rule, stands):
    for pattern, limit in stands:
        if fnmatch.fnmatchcase(rule, pattern):
            return limit
    return None


def judge(categories, markers, stands, required):
    status = 0
    for name in required:
        if name not in categories:
            print(f"FAIL report has no category {name}, so the deck did not end")
            status = 1

    by_rule = defaultdict(list)
    for marker in markers:
        by_rule[marker[0]].append(marker)

    failing = 0
    standing = 0
    for rule in sorted(by_rule):
        limit = stand_limit(rule, stands)
        rule_markers = by_rule[rule]
        ratios = [marker[4] for marker in rule_markers if marker[4] is not None]
        antenna = ANTENNA_RULE.match(rule) is not None
        worst = f", worst {max(ratios):.1f}" if antenna and ratios else ""
        stand = []
        fail = []
        for marker in rule_markers:
            if limit is not None and marker[4] is not None and marker[4] <= limit:
                stand.append(marker)
            else:
                fail.append(marker)
        print(f"{rule:<18} {len(rule_markers):>6} markers{worst}  ({categories[rule]})")
        for marker in stand:
            print(f"  stands  {rule} {marker[1]} x{marker[2]} at {marker[3]}: ratio {marker[4]:.1f}, up to {limit:g} stands")
        for marker in fail[:FAILING_LINES]:
            if marker[4] is None:
                ratio = ""
            elif antenna:
                ratio = f": ratio {marker[4]:.1f}"
            else:
                ratio = f": density {marker[4]:.2f} %"
            print(f"  FAIL    {rule} {marker[1]} x{marker[2]} at {marker[3]}{ratio}")
        if len(fail) > FAILING_LINES:
            print(f"  FAIL    {rule}: {len(fail) - FAILING_LINES} more")
        failing += len(fail)
        standing += len(stand)

    if failing:
        status = 1
    verdict = "FAIL" if status else "PASS"
    print(f"deck markers: {verdict}, {failing} failing and {standing} standing markers in {len(by_rule)} rules "
          f"({len(categories)} rules in the report)")
    return status


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def stand_option(text):
    pattern, _, limit = text.rpartition(":")
    if not pattern:
        raise argparse.ArgumentTypeError(f"'{text}' is not RULE:RATIO")
    return pattern, float(limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="")
    parser.add_argument("--require", action="append", default=[], metavar="RULE")
    parser.add_argument("--stand", action="append", default=[], type=stand_option, metavar="RULE:RATIO",
                        help="markers of rules matching RULE stand up to RATIO")
    arguments = parser.parse_args()

    try:
        categories, markers = read_report(arguments.report, arguments.top)
    except (ReportError, ValueError) as error:
        print(f"FAIL cannot read {arguments.report}: {error}")
        print("deck markers: FAIL, report unread")
        return 1
    return judge(categories, markers, arguments.stand, arguments.require)


if __name__ == "__main__":
    sys.exit(main())
