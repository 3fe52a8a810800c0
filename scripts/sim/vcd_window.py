#!/usr/bin/env python3
"""Cut a VCD to a window: the definitions, every value at the start, then the changes up to the end."""

import sys


def ticks_per_ns(timescale):
    number = "".join(c for c in timescale if c.isdigit()) or "1"
    unit = timescale.strip().lstrip("0123456789 ")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    if unit not in scale:
        raise SystemExit(f"unknown VCD time unit '{timescale}'")
    return 1.0 / (int(number) * scale[unit])


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: vcd_window.py IN OUT START_NS END_NS")
    source, target, start_ns, end_ns = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    if end_ns <= start_ns:
        raise SystemExit(f"empty window {start_ns} to {end_ns} ns")

    header = []
    values = {}
    scale = None
    with open(source, "r", errors="replace") as vcd:
        # Definitions, kept as they are
        in_timescale = False
        for line in vcd:
            header.append(line)
            words = line.split()
            if in_timescale or (words and words[0] == "$timescale"):
                text = " ".join(w for w in words if w not in ("$timescale", "$end"))
                if text:
                    scale = ticks_per_ns(text)
                in_timescale = "$end" not in words
            if words[:1] == ["$enddefinitions"]:
                break
        else:
            raise SystemExit(f"{source} has no $enddefinitions")
        if scale is None:
            raise SystemExit(f"{source} has no $timescale")
        start = round(start_ns * scale)
        end = round(end_ns * scale)

        with open(target, "w") as out:
            out.writelines(header)
            started = False
            last_time = None
            for line in vcd:
                first = line[:1]
                if first == "#":
                    time = int(line[1:])
                    last_time = time
                    if not started and time >= start:
                        out.write(f"#{start}\n$dumpvars\n")
                        for code, value in values.items():
                            out.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
                        out.write("$end\n")
                        started = True
                    if started:
                        if time > end:
                            break
                        if time > start:
                            out.write(line)
                    continue
                if first in "01xzXZ":
                    if started:
                        out.write(line)
                    else:
                        values[line[1:].strip()] = first
                elif first in "bBrR":
                    if started:
                        out.write(line)
                    else:
                        value, code = line.split()
                        values[code] = value
                # $dumpvars, $end and the like carry no values of their own
            if not started:
                raise SystemExit(f"{source} ends at {last_time} ticks, before the window starts at {start}")
            out.write(f"#{end}\n")
            if last_time is not None and last_time < end:
                raise SystemExit(f"{source} ends at {last_time} ticks, inside the window (end {end})")


if __name__ == "__main__":
    main()
