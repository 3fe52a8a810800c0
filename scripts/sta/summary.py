#!/usr/bin/env python3
"""Figures, limits and verdicts of the power and IR checks, from the analysis files."""

import argparse
import json
import math
import re
import sys
import tomllib


def fail(message):
    print(f"owncheck: {message}", file=sys.stderr)
    sys.exit(2)


def read_json(path):
    # Instance names keep the netlist's escaped brackets. One timer writes the backslash
    # bare, which JSON does not allow, the other doubles it, so both forms are read and
    # the backslashes dropped.
    try:
        with open(path) as stream:
            text = stream.read()
        try:
            data = json.loads(text)
        except ValueError:
            data = json.loads(re.sub(r"\\(.)", r"\1", text))
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    if isinstance(data, list):
        for entry in data:
            if isinstance(entry, dict) and isinstance(entry.get("name"), str):
                entry["name"] = entry["name"].replace("\\", "")
    return data


def finite(value, what):
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{what} is {value}")
    return value


def annotated_pct(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        fail(f"{path}: no count of unannotated pins")
    annotated = sum(count for key, count in counts.items() if key != "unannotated")
    return 100.0 * annotated / max(1, annotated + counts["unannotated"])


def read_period(path):
    """The core clock period in ns that the power session checked the run's window against."""
    try:
        with open(path) as stream:
            words = stream.read().split()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if len(words) != 1:
        fail(f"{path}: can't read a period")
    try:
        value = float(words[0])
    except ValueError:
        fail(f"{path}: can't read a period from '{words[0]}'")
    if not math.isfinite(value) or value <= 0.0:
        fail(f"{path}: period {value}")
    return value


def run_periods(paths):
    """The one period in ns of every run's levels file. Runs at different periods can't be
    compared with each other."""
    periods = {}
    for run, path in paths.items():
        levels = read_json(path)
        if not isinstance(levels, dict) or "period_ns" not in levels:
            fail(f"{path} has no period")
        periods[run] = finite(levels["period_ns"], f"{run} period")
    if len(set(periods.values())) != 1:
        fail("the runs were analysed at different periods: "
             + ", ".join(f"{run} {value:g} ns" for run, value in periods.items()))
    return next(iter(periods.values()))


def ir_share(path):
    """A level's share of the IR-drop limit at 1x, in %, from its sign-off limits."""
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0.0:
        fail(f"{path}: no ir_drop_pct under [limits]")
    return float(value)


def clock_text(period):
    return f"clk_core {period:g} ns ({1000.0 / period:.2f} MHz)"


def verdict(passed):
    return "PASS" if passed else "FAIL"


class Report:
    """Lines printed and kept in a plain text report."""

    def __init__(self, path):
        self.path = path
        self.lines = []

    def __call__(self, text):
        print(text)
        self.lines.append(text)

    def write(self):
        if self.path:
            with open(self.path, "w") as stream:
                stream.write("\n".join(self.lines) + "\n")


def split(arguments):
    """Per-instance power for the grid analysis: the top with each partition as one block,
    and the busiest partition on its own. The run's power by level and class goes beside
    them, so that the power check reads small files only."""
    prefix = f"{arguments.dir}/{arguments.run}"
    levels = run_power(prefix, arguments.run, arguments.partitions.split())
    levels["period_ns"] = read_period(f"{prefix}.period")
    with open(f"{prefix}.levels.json", "w") as stream:
        json.dump(levels, stream, indent=1)
    total = finite(read_json(f"{prefix}.groups.json")["Total"]["total"], f"{arguments.run} total power")
    instances = read_json(f"{prefix}.instances.json")
    by_instance = {entry["name"]: finite(entry["total"], f"power of {entry['name']}") for entry in instances}
    if abs(sum(by_instance.values()) - total) > 0.01 * total:
        fail(f"{arguments.run}: the instances add up to {sum(by_instance.values()):.6e} W against {total:.6e} W")

    partitions = arguments.partitions.split()
    block_power = {instance: 0.0 for instance in partitions}
    with open(f"{prefix}.fmt_top.power", "w") as top:
        for name, value in by_instance.items():
            block = name.split("/", 1)[0]
            if block in block_power and "/" in name:
                block_power[block] += value
            else:
                top.write(f"{name}\t{value:.6e}\n")
        for block, value in block_power.items():
            top.write(f"{block}\t{value:.6e}\n")
    busiest = max(partitions, key=lambda block: block_power[block])
    with open(f"{prefix}.fmt_part.power", "w") as part:
        part.write(f"# {busiest}\n")
        for name, value in by_instance.items():
            if name.startswith(busiest + "/"):
                part.write(f"{name[len(busiest) + 1:]}\t{value:.6e}\n")
    return 0


def run_power(prefix, run, partitions):
    """A run's power in W by level (chip, top alone, each partition) and class (cells,
    clock, sram), checked against the report's own groups."""
    groups = read_json(f"{prefix}.groups.json")
    try:
        reported = {"total": finite(groups["Total"]["total"], f"{run} total power"),
                    "sram": finite(groups["Macro"]["total"], f"{run} SRAM power"),
                    "clock": finite(groups["Clock"]["total"], f"{run} clock power")}
    except KeyError as error:
        fail(f"{prefix}.groups.json has no group {error}")
    if reported["total"] <= 0.0:
        fail(f"{run} has no power")

    classes = {}
    with open(f"{prefix}.classes") as stream:
        for line in stream:
            name, kind = line.rstrip("\n").split("\t")
            classes[name.replace("\\", "")] = kind
    levels = {level: {"cells": 0.0, "clock": 0.0, "sram": 0.0} for level in ["chip", "top"] + partitions}
    for entry in read_json(f"{prefix}.instances.json"):
        name = entry["name"]
        value = finite(entry["total"], f"power of {name}")
        head = name.split("/", 1)[0]
        kind = classes.get(name, "cells")
        levels["chip"][kind] += value
        levels[head if head in partitions and "/" in name else "top"][kind] += value
    for figures in levels.values():
        figures["total"] = figures["cells"] + figures["clock"] + figures["sram"]

    chip = levels["chip"]
    for kind, value in reported.items():
        if abs(chip[kind] - value) > 0.01 * value + 1e-9:
            fail(f"{run}: the instances give {kind} {chip[kind]:.6e} W, the report {value:.6e} W")
    levels["partitions"] = {kind: sum(levels[block][kind] for block in partitions) for kind in chip}
    return levels


def power(arguments):
    partitions = arguments.partitions.split()
    report = Report(arguments.report)
    runs = {}
    annotated = {}
    for run in (arguments.full, arguments.idle, arguments.two):
        prefix = f"{arguments.dir}/{run}"
        levels = read_json(f"{prefix}.levels.json")
        for level in ["chip", "top", "partitions"] + partitions:
            for kind in ("cells", "clock", "sram", "total"):
                if not isinstance(levels.get(level), dict) or kind not in levels[level]:
                    fail(f"{prefix}.levels.json has no {kind} power for {level}")
                finite(levels[level][kind], f"{run} {level} {kind} power")
        runs[run] = levels
        annotated[run] = annotated_pct(f"{prefix}.annotation")
    period = run_periods({run: f"{arguments.dir}/{run}.levels.json" for run in runs})

    # Standard cells are all but the SRAMs, clock network included
    report(f"power: corner {arguments.corner}, {clock_text(period)}, flat, activity from each run's window, in mW")
    report(f"power: {'run':15} {'level':10} {'cells':>9} {'clock':>9} {'SRAMs':>9} {'total':>9} "
           f"{'std cells':>9} {'annotated':>9}")
    for run, levels in runs.items():
        for level in ["chip", "top"] + partitions:
            figures = levels[level]
            report(f"power: {run:15} {level:10} {figures['cells'] * 1e3:9.3f} {figures['clock'] * 1e3:9.3f} "
                   f"{figures['sram'] * 1e3:9.3f} {figures['total'] * 1e3:9.3f} "
                   f"{(figures['cells'] + figures['clock']) * 1e3:9.3f} "
                   f"{f'{annotated[run]:.1f}%' if level == 'chip' else '':>9}")

    full = runs[arguments.full]
    report(f"power: share of full load {'level':10} {'std cells':>9} {'total':>9}")
    for run in (arguments.idle, arguments.two):
        for level in ("chip", "top", "partitions"):
            here, there = runs[run][level], full[level]
            standard = 100.0 * (here["cells"] + here["clock"]) / (there["cells"] + there["clock"])
            report(f"power: {run:18} {level:10} {standard:8.1f}% {100.0 * here['total'] / there['total']:8.1f}%")

    failed = False
    for run in runs:
        if annotated[run] < arguments.min_annotated:
            report(f"power: {run} annotates {annotated[run]:.1f}% of the pins, "
                   f"limit {arguments.min_annotated:.0f}%, FAIL")
            failed = True

    counts = []
    for run in runs:
        with open(f"{arguments.dir}/{run}.enables") as stream:
            states = [line.rstrip("\n").split("\t")[1] for line in stream if line.strip()]
        counts.append(f"{run} {sum(state != 'low' for state in states)} of {len(states)}")
    report(f"power: SRAM enables high in the window: {', '.join(counts)}")

    enables_high = []
    with open(arguments.idle_enables) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not lines:
        fail(f"{arguments.idle_enables} lists no SRAM enable")
    for label, state in lines:
        if state != "low":
            enables_high.append(f"{label} {state}")
    report(f"power: SRAM enables in the idle window: {len(lines)} watched, {len(enables_high)} high, "
           f"{verdict(not enables_high)}")
    for entry in enables_high:
        report(f"power:   {entry}")
    failed |= bool(enables_high)

    idle, two = runs[arguments.idle]["chip"], runs[arguments.two]["chip"]
    idle_share = 100.0 * (idle["cells"] + idle["clock"]) / (full["chip"]["cells"] + full["chip"]["clock"])
    two_share = 100.0 * two["total"] / full["chip"]["total"]
    passed = idle_share <= arguments.idle_limit
    report(f"power: idle standard-cell power {idle_share:.1f}% of full load, limit {arguments.idle_limit:.0f}%, "
           f"{verdict(passed)}")
    failed |= not passed
    passed = two_share <= arguments.two_limit
    report(f"power: two partitions {two_share:.1f}% of full load, limit {arguments.two_limit:.0f}%, "
           f"{verdict(passed)}")
    failed |= not passed
    report(f"power: full load {full['chip']['total'] * 1e3:.1f} mW at {clock_text(period)}")
    report(f"power: {verdict(not failed)}")
    report.write()
    return 1 if failed else 0


def ir(arguments):
    results = {}
    for path in arguments.results:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 14:
                    fail(f"{path}: can't read '{line.strip()}'")
                (level, run, net, drop_volts, supply, total, x, y, pin, instance,
                 block_volts, block_x, block_y, block_pin) = words
                results[(level, run, net)] = {
                    "drop": finite(float(drop_volts), f"{level} {run} {net} drop"), "supply": float(supply),
                    "total": float(total), "point": f"{pin} ({float(x):.1f}, {float(y):.1f})",
                    "level": level if instance == "-" else f"{level}:{instance}",
                    "block_drop": finite(float(block_volts), f"{level} {run} {net} partition pin drop"),
                    "block_point": f"{block_pin} ({float(block_x):.1f}, {float(block_y):.1f})",
                    "blocks": block_pin != "-"}

    # Each level's worst supply pin against its share at 1x. At the top, the partitions'
    # supply pins count as well: the drop there is the feed that a partition's own drop
    # adds to, so the sum over both levels starts from it. A static drop scales with the
    # current.
    limits = {"fmt_part": ir_share(arguments.part_limits), "fmt_top": ir_share(arguments.top_limits)}
    budget = (limits["fmt_part"] + limits["fmt_top"]) * arguments.scale
    runs = sorted({run for _, run, _ in results})
    period = run_periods({run: f"{arguments.power_dir}/{run}.levels.json" for run in runs})
    report = Report(arguments.report)
    failed = False
    over = {level: 0 for level in limits}
    rows = {level: 0 for level in limits}
    report(f"ir: static drop at the typical corner and {clock_text(period)}, worst supply pin (cells, SRAMs "
           f"and, at the top, the partitions' pins), x and y in um")
    report(f"ir: shares at 1x: fmt_top {limits['fmt_top']:.2f}% ({arguments.top_limits}), "
           f"fmt_part {limits['fmt_part']:.2f}% ({arguments.part_limits})")
    report(f"ir: {'level':16} {'run':15} {'rail':4} {'power mW':>9} {'drop mV':>8} {'1x':>7} {'budget':>6} "
           f"{f'{arguments.scale}x':>7}  worst point")
    for (level, run, net), figures in sorted(results.items()):
        percent = 100.0 * figures["drop"] / figures["supply"]
        passed = percent <= limits[level]
        rows[level] += 1
        over[level] += not passed
        report(f"ir: {figures['level']:16} {run:15} {net:4} {figures['total'] * 1e3:9.2f} {figures['drop'] * 1e3:8.3f} "
               f"{percent:6.3f}% {limits[level]:5.2f}% {percent * arguments.scale:6.3f}%  {figures['point']} "
               f"{verdict(passed)}")
    for level, limit in limits.items():
        if rows[level] == 0:
            fail(f"no result for {level}")
        failed |= over[level] > 0
        report(f"ir: {level} {over[level]} of {rows[level]} rail figures over the {limit:.2f}% budget at 1x, "
               f"{verdict(over[level] == 0)}")

    report(f"ir: both levels, {arguments.scale}x: the top's drop at the partitions' pins plus the busiest "
           f"partition's own drop, against the top's worst supply pin alone")
    for run in runs:
        for net in ("VDD", "VSS"):
            keys = [("fmt_top", run, net), ("fmt_part", run, net)]
            for key in keys:
                if key not in results:
                    fail(f"no result for {' '.join(key)}")
            top, part = (results[key] for key in keys)
            if not top["blocks"]:
                fail(f"fmt_top {run} {net}: no partition pins in the grid analysis")
            feed = 100.0 * top["block_drop"] / top["supply"]
            own = 100.0 * part["drop"] / part["supply"]
            alone = 100.0 * top["drop"] / top["supply"]
            summed = max(feed + own, alone) * arguments.scale
            passed = summed <= arguments.total_limit
            failed |= not passed
            report(f"ir: {net} both levels {run}: partition pins {feed:.3f}% at {top['block_point']} + partition "
                   f"{own:.3f}% = {feed + own:.3f}% (top alone {alone:.3f}%), at {arguments.scale}x {summed:.3f}%, "
                   f"plan {budget:.2f}%, limit {arguments.total_limit:.2f}%, {verdict(passed)}")
    if arguments.full not in runs:
        fail(f"no result for the full-load run {arguments.full}")
    report(f"ir: {verdict(not failed)}")
    report.write()
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("power")
    command.add_argument("--dir", required=True)
    command.add_argument("--full", required=True)
    command.add_argument("--idle", required=True)
    command.add_argument("--two", required=True)
    command.add_argument("--idle-enables", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--idle-limit", type=float, required=True)
    command.add_argument("--two-limit", type=float, required=True)
    command.add_argument("--min-annotated", type=float, required=True)
    command.add_argument("--partitions", required=True)
    command.add_argument("--report")

    command = commands.add_parser("split")
    command.add_argument("--dir", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--partitions", required=True)

    command = commands.add_parser("ir")
    command.add_argument("--full", required=True)
    command.add_argument("--power-dir", required=True)
    command.add_argument("--part-limits", required=True)
    command.add_argument("--top-limits", required=True)
    command.add_argument("--total-limit", type=float, required=True)
    command.add_argument("--scale", type=float, required=True)
    command.add_argument("--report")
    command.add_argument("results", nargs="+")

    arguments = parser.parse_args()
    sys.exit({"split": split, "power": power, "ir": ir}[arguments.command](arguments))


if __name__ == "__main__":
    main()
