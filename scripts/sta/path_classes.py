#!/usr/bin/env python3
"""Classes of the worst setup paths in a timing report: crossing, reset, port, partition
interface, SRAM access, wire or logic depth, with the worst slack of each class.

usage: path_classes.py REPORT --srams "MASTER..." --blocks "MASTER..." [--limit NS] [--examples N]
"""
import argparse
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--srams", default="")
parser.add_argument("--blocks", default="")
parser.add_argument("--limit", type=float, default=0.0, help="list paths up to this slack")
parser.add_argument("--examples", type=int, default=3)
arguments = parser.parse_args()
srams = set(arguments.srams.split())
blocks = set(arguments.blocks.split())

text = open(arguments.report).read()
paths = [chunk for chunk in re.split(r"\n(?=Startpoint: )", text) if chunk.startswith("Startpoint: ")]
if not paths:
    sys.exit(f"path_classes: no path in {arguments.report}")


def classify(chunk):
    start = re.search(r"^Startpoint: (\S+)\s*\n?\s*\(([^)]*)\)", chunk, re.M)
    end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", chunk, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", chunk, re.M)
    group = re.search(r"^Path Group: (\S+)", chunk, re.M)
    if not (start and end and slack and group):
        sys.exit("path_classes: cannot read a path:\n" + chunk[:400])
    start_name, start_kind = start.groups()
    end_name, end_kind = end.groups()
    clocks = re.findall(r"clocked by (\S+?)\)?$", start_kind + "\n" + end_kind, re.M)

    # data path lines: delay, time, edge, pin, (cell)
    lines = re.findall(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+)?(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)",
                       chunk.split("data arrival time")[0], re.M)
    wire = 0.0
    buffers = 0.0
    logic = 0.0
    launch = 0.0
    for index, (delay, _, pin, cell) in enumerate(lines):
        delay = float(delay)
        if index == 0:
            continue
        if index == 1:
            launch = delay
            continue
        pin_name = pin.rsplit("/", 1)[-1]
        if pin_name in ("X", "Y", "Q", "Q_N") or cell in srams and pin_name.startswith("A_DOUT"):
            if BUFFER.match(cell):
                buffers += delay
            else:
                logic += delay
        else:
            wire += delay

    start_instance = start_name.split("/")[0]
    end_instance = end_name.split("/")[0]
    cells = [cell for _, _, _, cell in lines]
    if len(set(clocks)) > 1:
        kind = "crossing"
    elif group.group(1) == "asynchronous" or "recovery" in end_kind or "removal" in end_kind:
        kind = "reset"
    elif "port" in start_kind or "port" in end_kind:
        kind = "port"
    elif cells[1:2] and cells[1] in blocks or cells[-1:] and cells[-1] in blocks:
        kind = "partition interface"
    elif any(cell in srams for cell in cells):
        kind = "SRAM access"
    elif wire + buffers > logic:
        kind = "wire"
    else:
        kind = "logic depth"
    return {
        "start": start_name, "end": end_name, "slack": float(slack.group(1)), "kind": kind,
        "wire": wire + buffers, "logic": logic, "launch": launch, "stages": len(lines) // 2,
    }


rows = [classify(chunk) for chunk in paths]
kinds = {}
for row in rows:
    kinds.setdefault(row["kind"], []).append(row)
print(f"{len(rows)} paths read, worst {min(row['slack'] for row in rows):.3f} ns")
print(f"{'class':22} {'paths':>6} {'worst ns':>9} {'<= limit':>9}")
for kind, members in sorted(kinds.items(), key=lambda item: min(row["slack"] for row in item[1])):
    worst = min(row["slack"] for row in members)
    under = sum(1 for row in members if row["slack"] <= arguments.limit)
    print(f"{kind:22} {len(members):6d} {worst:9.3f} {under:9d}")
for kind, members in sorted(kinds.items(), key=lambda item: min(row["slack"] for row in item[1])):
    print(f"\n{kind}:")
    for row in sorted(members, key=lambda row: row["slack"])[:arguments.examples]:
        print(f"  {row['slack']:7.3f}  {row['start']} -> {row['end']}  "
              f"(wire and buffers {row['wire']:.3f}, logic {row['logic']:.3f}, launch {row['launch']:.3f} ns)")
