#!/usr/bin/env python3
"""Plants a fault in a built file, in place, so that an own check can be seen to fail."""

import argparse
import os
import re
import sys

# No bytecode is left in the tree when the common dump reader is imported
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vcd_window  # noqa: E402


def replace(path, text):
    with open(path + ".fault", "w") as stream:
        stream.write(text)
    os.replace(path + ".fault", path)


def delay_clock(arguments):
    """Puts a chain of delay cells between the clock port and everything it drives."""
    text = open(arguments.netlist).read()
    net = arguments.net
    loads = re.subn(rf"\(\s*{re.escape(net)}\s*\)", f"({net}_detour)", text)
    if loads[1] == 0:
        sys.exit(f"faults: nothing is connected to {net} in {arguments.netlist}")
    text = loads[0]
    chain = [net] + [f"{net}_detour_{index}" for index in range(1, arguments.count)] + [f"{net}_detour"]
    lines = [f" wire {name};" for name in chain[1:]]
    for index, (source, sink) in enumerate(zip(chain, chain[1:])):
        lines.append(f" {arguments.cell} fault_detour_{index} (.A({source}), .X({sink}));")
    end = text.rindex("endmodule")
    replace(arguments.netlist, text[:end] + "\n".join(lines) + "\n" + text[end:])
    print(f"faults: {arguments.count} x {arguments.cell} between {net} and its {loads[1]} loads")


def bypass_gates(arguments):
    """Replaces every clock gate by a buffer from its clock input to its gated output."""
    text = open(arguments.netlist).read()
    pattern = re.compile(rf"(?m)^(\s*)({'|'.join(map(re.escape, arguments.cells))})\s+(\S+)\s*\(([^;]*)\);")
    count = 0

    def buffer(match):
        nonlocal count
        pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(4)))
        count += 1
        return f"{match.group(1)}{arguments.buffer} {match.group(3)} (.A({pins['CLK']}), .X({pins['GCLK']}));"

    text = pattern.sub(buffer, text)
    if count == 0:
        sys.exit(f"faults: no clock gate in {arguments.netlist}")
    replace(arguments.netlist, text)
    print(f"faults: {count} clock gates bypassed in {arguments.netlist}")


def scale_spef(arguments):
    """Scales every resistance and capacitance of a parasitics file."""
    output = []
    section = None
    with open(arguments.spef) as stream:
        for line in stream:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * arguments.factor:g}\n"
            elif section in ("*CAP", "*RES") and len(words) >= 3:
                line = " ".join(words[:-1] + [f"{float(words[-1]) * arguments.factor:g}"]) + "\n"
            output.append(line)
    replace(arguments.spef, "".join(output))
    print(f"faults: {arguments.spef} scaled by {arguments.factor}")


def sram_enable(arguments):
    """Holds the first SRAM's memory enable high through the run's window."""
    start_ns, end_ns = vcd_window.read_window(arguments.window)
    with open(arguments.vcd) as stream, open(arguments.vcd + ".fault", "w") as output:
        header, scale, variables = vcd_window.read_header(stream)
        watched = vcd_window.find_enables(variables, arguments.scope, arguments.top_netlist, arguments.part_netlist,
                                          arguments.partitions.split(), set(arguments.masters.split()))
        label = sorted(name for name in watched if name.endswith("/A_MEN"))[0]
        identifier = watched[label]
        start, end = round(start_ns / scale), round(end_ns / scale)
        output.write(header)
        value = "x"
        state = "before"
        for line in stream:
            text = line.strip()
            if text.startswith("#"):
                time = int(text[1:])
                if state == "before" and time > start:
                    output.write(f"#{start + 1}\n1{identifier}\n")
                    state = "inside"
                if state == "inside" and time >= end:
                    output.write(line)
                    output.write(f"{value}{identifier}\n")
                    state = "after"
                    continue
            elif text[1:] == identifier and text[:1] in "01xzXZ":
                value = text[0]
                if state == "inside":
                    continue
            output.write(line)
    if state == "before":
        os.remove(arguments.vcd + ".fault")
        sys.exit(f"faults: the dump ends before {start_ns} ns")
    os.replace(arguments.vcd + ".fault", arguments.vcd)
    print(f"faults: {label} held high from {start_ns} to {end_ns} ns")


def scale_power(arguments):
    """Scales a per-instance power file."""
    lines = []
    with open(arguments.power) as stream:
        for line in stream:
            if line.startswith("#"):
                lines.append(line)
                continue
            name, value = line.rstrip("\n").split("\t")
            lines.append(f"{name}\t{float(value) * arguments.factor:.6e}\n")
    replace(arguments.power, "".join(lines))
    print(f"faults: {arguments.power} scaled by {arguments.factor}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("delay-clock")
    command.add_argument("netlist")
    command.add_argument("--net", default="clk_core")
    command.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    command.add_argument("--count", type=int, default=4)
    command.set_defaults(run=delay_clock)

    command = commands.add_parser("bypass-gates")
    command.add_argument("netlist")
    command.add_argument("--cells", nargs="+", default=["sg13g2_slgcp_1", "sg13g2_lgcp_1"])
    command.add_argument("--buffer", default="sg13g2_buf_1")
    command.set_defaults(run=bypass_gates)

    command = commands.add_parser("scale-spef")
    command.add_argument("spef")
    command.add_argument("factor", type=float)
    command.set_defaults(run=scale_spef)

    command = commands.add_parser("sram-enable")
    command.add_argument("vcd")
    command.add_argument("window")
    command.add_argument("--scope", default="fmt_tb.dut")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--part-netlist", required=True)
    command.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    command.add_argument("--masters", default="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist")
    command.set_defaults(run=sram_enable)

    command = commands.add_parser("scale-power")
    command.add_argument("power")
    command.add_argument("factor", type=float)
    command.set_defaults(run=scale_power)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
