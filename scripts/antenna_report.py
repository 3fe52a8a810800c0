#!/usr/bin/env python3
"""Summary of the strict antenna deck's reports, one per level."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# A marker carries the deck's ratios as properties, such as "[#sum_m1_m3] float: 231.5"
PROPERTY = re.compile(r"^\[#(\w+)\]\s*\w+:\s*(-?[0-9.]+(?:[eE][-+]?\d+)?)$")
# The cumulative metal ratio that each rule of the metal stack judges; the deck's 200 is
# allowed some excess by --limit, every other rule none
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def read_report(path):
    """Markers of a report as (rule, place, largest cumulative ratio or None)."""
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database" or root.find("categories") is None:
        raise ValueError("not a report database")
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        place = ""
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = PROPERTY.match(text)
            if match:
                properties[match.group(1)] = float(match.group(2))
            elif not place:
                place = re.sub(r"^\w+:\s*", "", text)[:60]
        key = CUMULATIVE.get(rule.removeprefix("Ant.b_"), "") if rule.startswith("Ant.b_") else ""
        markers.append((rule, place, properties.get(key)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="largest ratio that may stand")
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
    options = parser.parse_args()

    failed = False
    for entry in options.reports:
        level, _, path = entry.partition("=")
        try:
            markers = read_report(path)
        except (OSError, ValueError, ElementTree.ParseError) as error:
            print(f"antenna: {level} report {path} can't be read: {error}")
            failed = True
            continue
        counts = {}
        for rule, place, ratio in markers:
            counts[rule] = counts.get(rule, 0) + 1
            over = ratio is None or ratio > options.limit
            failed |= over
            shown = "unknown ratio" if ratio is None else f"ratio {ratio:.1f}"
            print(f"antenna: {level} {rule} at {place}, {shown}{', over the limit' if over else ''}")
        ratios = [ratio for _, _, ratio in markers if ratio is not None]
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "no markers"
        largest = f", largest ratio {max(ratios):.1f}" if ratios else ""
        print(f"antenna: {level} {len(markers)} markers ({summary}){largest}, limit {options.limit:g}")
    print(f"antenna: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
