#!/usr/bin/env python3
"""Figures, limits and verdicts of the power and IR checks, from the analysis files."""

import argparse
import json
import math
import re
import sys


def fail(message):
    print(f"owncheck: {message}", file=sys.stderr)
    sys.exit(2)


def read_json(path):
    # The timer writes instance names with their brackets escaped, which JSON does not allow
    try:
        with open(path) as stream:
            return json.loads(re.sub(r"\\(.)", r"\1", stream.read()))
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")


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


def verdict(passed):
    return "PASS" if passed else "FAIL"


def split(arguments):
    """Per-instance power for the grid analysis: the top with each partition as one block,
    and the busiest partition on its own."""
    prefix = f"{arguments.dir}/{arguments.run}"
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


def power(arguments):
    runs = {}
    for run in (arguments.full, arguments.idle, arguments.two):
        prefix = f"{arguments.dir}/{run}"
        groups = read_json(f"{prefix}.groups.json")
        try:
            total = finite(groups["Total"]["total"], f"{run} total power")
            sram = finite(groups["Macro"]["total"], f"{run} SRAM power")
            clock = finite(groups["Clock"]["total"], f"{run} clock power")
        except KeyError as error:
            fail(f"{prefix}.groups.json has no group {error}")
        if total <= 0.0:
            fail(f"{run} has no power")
        runs[run] = {"total": total, "sram": sram, "cells": total - sram, "clock": clock,
                     "annotated": annotated_pct(f"{prefix}.annotation")}

    print(f"power: corner {arguments.corner}, flat, activity from each run's window")
    print(f"power: {'run':16} {'total mW':>10} {'cells mW':>10} {'SRAM mW':>10} {'clock mW':>10} {'annotated':>10}")
    for run, figures in runs.items():
        print(f"power: {run:16} {figures['total'] * 1e3:10.3f} {figures['cells'] * 1e3:10.3f} "
              f"{figures['sram'] * 1e3:10.3f} {figures['clock'] * 1e3:10.3f} {figures['annotated']:9.1f}%")

    failed = False
    for run, figures in runs.items():
        if figures["annotated"] < arguments.min_annotated:
            print(f"power: {run} annotates {figures['annotated']:.1f}% of the pins, "
                  f"limit {arguments.min_annotated:.0f}%, FAIL")
            failed = True

    counts = []
    for run in runs:
        with open(f"{arguments.dir}/{run}.enables") as stream:
            states = [line.rstrip("\n").split("\t")[1] for line in stream if line.strip()]
        counts.append(f"{run} {sum(state != 'low' for state in states)} of {len(states)}")
    print(f"power: SRAM enables high in the window: {', '.join(counts)}")

    enables_high = []
    with open(arguments.idle_enables) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not lines:
        fail(f"{arguments.idle_enables} lists no SRAM enable")
    for label, state in lines:
        if state != "low":
            enables_high.append(f"{label} {state}")
    print(f"power: SRAM enables in the idle window: {len(lines)} watched, {len(enables_high)} high, "
          f"{verdict(not enables_high)}")
    for entry in enables_high:
        print(f"power:   {entry}")
    failed |= bool(enables_high)

    full, idle, two = runs[arguments.full], runs[arguments.idle], runs[arguments.two]
    idle_share = 100.0 * idle["cells"] / full["cells"]
    two_share = 100.0 * two["total"] / full["total"]
    passed = idle_share <= arguments.idle_limit
    print(f"power: idle standard-cell power {idle_share:.1f}% of full load, limit {arguments.idle_limit:.0f}%, "
          f"{verdict(passed)}")
    failed |= not passed
    passed = two_share <= arguments.two_limit
    print(f"power: two partitions {two_share:.1f}% of full load, limit {arguments.two_limit:.0f}%, {verdict(passed)}")
    failed |= not passed
    print(f"power: {verdict(not failed)}")
    return 1 if failed else 0


def ir(arguments):
    results = {}
    for path in arguments.results:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 6:
                    fail(f"{path}: can't read '{line.strip()}'")
                level, run, net, drop_volts, supply, total = words
                results[(level, run, net)] = (finite(float(drop_volts), f"{level} {run} {net} drop"),
                                              float(supply), float(total))

    limits = {"fmt_part": arguments.part_limit, "fmt_top": arguments.top_limit}
    failed = False
    print(f"ir: {'level':9} {'run':16} {'net':4} {'power mW':>9} {'drop mV':>8} {'drop':>7} {'limit':>6}")
    for (level, run, net), (drop, supply, total) in sorted(results.items()):
        percent = 100.0 * drop / supply
        passed = percent <= limits[level]
        failed |= not passed
        print(f"ir: {level:9} {run:16} {net:4} {total * 1e3:9.2f} {drop * 1e3:8.3f} {percent:6.3f}% "
              f"{limits[level]:5.2f}% {verdict(passed)}")

    # The drops of both levels add, and a static drop scales with the current
    for net in ("VDD", "VSS"):
        keys = [("fmt_top", arguments.full, net), ("fmt_part", arguments.full, net)]
        for key in keys:
            if key not in results:
                fail(f"no result for {' '.join(key)}")
        summed = sum(100.0 * results[key][0] / results[key][1] for key in keys) * arguments.scale
        passed = summed <= arguments.total_limit
        failed |= not passed
        print(f"ir: {net} both levels at {arguments.scale}x full load {summed:.3f}%, limit {arguments.total_limit:.2f}% "
              f"(budget {arguments.budget:.2f}%), {verdict(passed)}")
    print(f"ir: {verdict(not failed)}")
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

    command = commands.add_parser("split")
    command.add_argument("--dir", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--partitions", required=True)

    command = commands.add_parser("ir")
    command.add_argument("--full", required=True)
    command.add_argument("--part-limit", type=float, required=True)
    command.add_argument("--top-limit", type=float, required=True)
    command.add_argument("--total-limit", type=float, required=True)
    command.add_argument("--budget", type=float, required=True)
    command.add_argument("--scale", type=float, required=True)
    command.add_argument("results", nargs="+")

    arguments = parser.parse_args()
    sys.exit({"split": split, "power": power, "ir": ir}[arguments.command](arguments))


if __name__ == "__main__":
    main()
