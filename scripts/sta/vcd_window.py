#!/usr/bin/env python3
"""Cut a run's VCD to its measurement window, and watch the SRAM memory enables in it."""

import argparse
import re
import sys

SCALE_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
ENABLE_PINS = ("A_MEN", "A_BIST_MEN")


def fail(message):
    print(f"vcd: {message}", file=sys.stderr)
    sys.exit(2)


def read_window(path, scope=None):
    """Start and end in ns from a window file of 'key value' lines (start_ns, end_ns, scope)."""
    entries = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                entries[words[0]] = words[1]
            elif words:
                fail(f"{path}: can't read '{line.strip()}'")
    try:
        start, end = float(entries["start_ns"]), float(entries["end_ns"])
    except (KeyError, ValueError):
        fail(f"{path}: no start_ns and end_ns")
    if end <= start:
        fail(f"{path}: the window ends at {end} ns, before it starts at {start} ns")
    if scope is not None and "scope" in entries and entries["scope"].replace("/", ".") != scope:
        fail(f"{path}: the run's scope is {entries['scope']}, not {scope}")
    return start, end


def netlist_srams(path, masters):
    """{instance: {pin: net}} of the SRAM macros in a structural netlist."""
    text = open(path).read()
    found = {}
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] not in masters:
            continue
        name = words[1].lstrip("\\")
        pins = dict((pin, net.strip().lstrip("\\").strip())
                    for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", statement))
        found[name] = {pin: pins.get(pin, "") for pin in ENABLE_PINS}
    return found


def read_header(stream):
    """Header text, time scale in ns, and the variables as {(scope path, name): id}."""
    header = []
    words = []
    for line in stream:
        header.append(line)
        words.extend(line.split())
        if "$enddefinitions" in line:
            break
    else:
        fail("no $enddefinitions in the header")
    scale = None
    scopes = []
    variables = {}
    position = 0
    while position < len(words):
        word = words[position]
        if word == "$timescale":
            text = ""
            position += 1
            while words[position] != "$end":
                text += words[position]
                position += 1
            match = re.match(r"^(\d+)\s*([a-z]+)$", text)
            if not match or match.group(2) not in SCALE_NS:
                fail(f"can't read the time scale '{text}'")
            scale = int(match.group(1)) * SCALE_NS[match.group(2)]
        elif word == "$scope":
            scopes.append(words[position + 2].lstrip("\\"))
            position += 2
        elif word == "$upscope":
            scopes.pop()
        elif word == "$var":
            identifier, name = words[position + 3], words[position + 4].lstrip("\\")
            variables[(".".join(scopes), name)] = identifier
            position += 4
        position += 1
    if scale is None:
        fail("no $timescale in the header")
    return "".join(header), scale, variables


def find_enables(variables, scope, top_netlist, part_netlist, partitions, masters):
    """{label: id} for the memory enables of every SRAM, read at the macro's own pins where the
    dump has them, else on the net that drives the pin."""
    levels = [("", netlist_srams(top_netlist, masters))]
    part_srams = netlist_srams(part_netlist, masters)
    levels += [(instance, part_srams) for instance in partitions]
    watched = {}
    for prefix, srams in levels:
        parent = ".".join(part for part in (scope, prefix) if part)
        for instance, nets in sorted(srams.items()):
            for pin in ENABLE_PINS:
                label = f"{prefix + '/' if prefix else ''}{instance}/{pin}"
                identifier = variables.get((f"{parent}.{instance}", pin)) or variables.get((parent, nets[pin]))
                if identifier is None:
                    fail(f"{label} is not in the dump (scope {parent}, net {nets[pin] or 'unconnected'})")
                watched[label] = identifier
    if not watched:
        fail("no SRAM found in the netlists")
    return watched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("window")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="the design's scope in the dump, with dots")
    parser.add_argument("--enables", metavar="REPORT", help="watch the SRAM enables and report them here")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--partitions", default="")
    parser.add_argument("--masters", default="")
    arguments = parser.parse_args()

    start_ns, end_ns = read_window(arguments.window, arguments.scope)
    with open(arguments.vcd) as stream:
        header, scale, variables = read_header(stream)
        if not any(key[0] == arguments.scope or key[0].startswith(arguments.scope + ".") for key in variables):
            fail(f"scope {arguments.scope} is not in the dump")
        watched = {}
        if arguments.enables:
            watched = find_enables(variables, arguments.scope, arguments.top_netlist, arguments.part_netlist,
                                   arguments.partitions.split(), set(arguments.masters.split()))
        watched_ids = {identifier: label for label, identifier in watched.items()}

        start = round(start_ns / scale)
        end = round(end_ns / scale)
        values = {}
        high_since = {}
        high_ns = {label: 0.0 for label in watched}
        first_high = {}
        now = 0
        inside = False
        reached_end = False
        last_time = None
        with open(arguments.output, "w") as output:
            output.write(header)

            def open_window():
                output.write("#0\n$dumpvars\n")
                for text in values.values():
                    output.write(text + "\n")
                output.write("$end\n")
                for identifier, label in watched_ids.items():
                    if values.get(identifier, "x")[:1] == "1":
                        high_since[label] = start
                        first_high.setdefault(label, start)

            for line in stream:
                line = line.strip()
                if not line or line.startswith("$"):
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                    if not inside and time > start:
                        open_window()
                        inside = True
                    if inside and time >= end:
                        reached_end = True
                        break
                    now = time
                    if inside:
                        output.write(f"#{time - start}\n")
                    last_time = time
                    continue
                if line[0] in "rR":
                    # Real variables belong to the testbench, and the timer's reader stops at them
                    continue
                if line[0] in "bB":
                    value, identifier = line.split()
                    text = f"{value} {identifier}"
                else:
                    value, identifier = line[0], line[1:]
                    text = line
                values[identifier] = text
                if inside:
                    output.write(text + "\n")
                label = watched_ids.get(identifier)
                if label is not None and inside:
                    if value == "1" and label not in high_since:
                        high_since[label] = now
                        first_high.setdefault(label, now)
                    elif value != "1" and label in high_since:
                        high_ns[label] += (now - high_since.pop(label)) * scale
            if not inside:
                if last_time is None or last_time < start:
                    fail(f"the dump ends at {0 if last_time is None else last_time * scale:.1f} ns, "
                         f"before the window starts at {start_ns:.1f} ns")
                open_window()
                inside = True
            if not reached_end and end_ns - last_time * scale > 0.01 * (end_ns - start_ns):
                fail(f"the dump ends at {last_time * scale:.1f} ns, before the window ends at {end_ns:.1f} ns")
            output.write(f"#{end - start}\n")
        for label, since in high_since.items():
            high_ns[label] += (end - since) * scale

    print(f"vcd: window {start_ns:.1f} to {end_ns:.1f} ns, {len(variables)} signals")
    if arguments.enables:
        with open(arguments.enables, "w") as report:
            for label in sorted(watched):
                state = (f"high {high_ns[label]:.1f} ns from {first_high[label] * scale:.1f} ns"
                         if label in first_high else "low")
                report.write(f"{label}\t{state}\n")
        print(f"vcd: {len(watched)} SRAM enables watched, {len(first_high)} high in the window")


if __name__ == "__main__":
    main()
