#!/usr/bin/env python3
"""Bad copies of a routed DEF, each with one spare fault, and the spare check run on each."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import check_spares

CHECK = Path(__file__).resolve().parent / "check_spares.py"


def nets_section(text):
    start = text.index("\nNETS ")
    return start, text.index("\nEND NETS", start)


def pin_text(component, pin):
    return f" ( {component} {pin} )"


def components_section(text):
    start = text.index("\nCOMPONENTS ")
    return start, text.index("\nEND COMPONENTS", start)


def remove_component(text, component):
    start, end = components_section(text)
    line = re.compile(r"^ *- " + re.escape(component) + r" .*\n", re.MULTILINE)
    kept, count = line.subn("", text[start:end])
    text = text[:start] + kept + text[end:]
    if count != 1:
        raise SystemExit(f"check_spares_faults: no single component line for {component}")
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {declared - 1} ;", text, count=1, flags=re.MULTILINE)
    start, end = nets_section(text)
    pins = re.compile(r" \( " + re.escape(component) + r" \S+ \)")
    return text[:start] + pins.sub("", text[start:end]) + text[end:]


def add_pin(text, net, component, pin):
    start, end = nets_section(text)
    match = re.compile(r"^ *- " + re.escape(net) + r"(?= )", re.MULTILINE).search(text, start, end)
    if match is None:
        raise SystemExit(f"check_spares_faults: net {net} not found")
    return text[:match.end()] + pin_text(component, pin) + text[match.end():]


def move_pin(text, component, pin, net):
    if text.count(pin_text(component, pin)) != 1:
        raise SystemExit(f"check_spares_faults: pin {component} {pin} not found once")
    return add_pin(text.replace(pin_text(component, pin), ""), net, component, pin)


def resize(text, component, master, other):
    start, end = components_section(text)
    line = re.compile(r"^( *- " + re.escape(component) + r") " + re.escape(master) + " ", re.MULTILINE)
    changed, count = line.subn(r"\1 " + other + " ", text[start:end])
    text = text[:start] + changed + text[end:]
    if count != 1:
        raise SystemExit(f"check_spares_faults: no single component line for {component}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    arguments = parser.parse_args()

    try:
        settings = check_spares.read_settings(arguments.settings)
        macros = check_spares.read_lef(arguments.lef)
        design = check_spares.read_def(arguments.def_file)
    except (OSError, check_spares.ParseError) as error:
        print(f"check_spares_faults: FAILED, {error}")
        return 1
    text = Path(arguments.def_file).read_text()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Spares of the first island, one for each fault
    island = settings["islands"][0]["name"]
    spares = [(f"spare_{island}_{index:02d}", master) for index, master in enumerate(settings["mix"])]
    family = check_spares.drive_family
    resized, resized_master = next(
        (name, master) for name, master in spares
        if any(other != master and family(other) == family(master) for other in macros))
    drives = sorted((int(other.rsplit("_", 1)[1]), other) for other in macros
                    if other != resized_master and family(other) == family(resized_master))
    other_drive = drives[0][1]
    rest = [spare for spare in spares if spare[0] != resized]
    removed, removed_master = rest[0]
    loaded, loaded_master = rest[1]
    loaded_pin = check_spares.signal_pins(macros[loaded_master], "OUTPUT")[0]
    untied, untied_master = rest[2]
    untied_pin = check_spares.signal_pins(macros[untied_master], "INPUT")[0]

    # A swap to a master of another function with the same pins, so that only the master is wrong
    def pins(master):
        return sorted(check_spares.signal_pins(macros[master], "INPUT")
                      + check_spares.signal_pins(macros[master], "OUTPUT"))
    swapped, swapped_master, swap_master = next(
        (name, master, other) for name, master in rest[3:] for other in settings["mix"]
        if family(other) != family(master) and pins(other) == pins(master))

    # A net of the design with a driver and a load, and no port
    design_net = next(name for name, pins in design["nets"].items()
                      if not name.startswith("spare_") and len(pins) >= 2
                      and all(pin[0] != "PIN" for pin in pins))
    design_pins = len(design["nets"][design_net])
    design_cell = design["nets"][design_net][0][0]

    # Tie nets: the first tie cell goes, and inputs on the other tie nets move onto the first
    # until it drives more than the fanout allows
    tie_pin = check_spares.signal_pins(macros[settings["tie"]], "OUTPUT")[0]
    ties = [f"spare_{island}_tie{index}" for index in range(check_spares.tie_count(settings, macros))]
    tie_nets = [design["pin_net"][(tie, tie_pin)] for tie in ties]
    first_loads = [pin for pin in design["nets"][tie_nets[0]] if pin[0] != ties[0]]
    overloaded = text
    loads = len(first_loads)
    for tie, net in zip(ties[1:], tie_nets[1:]):
        for component, pin in design["nets"][net]:
            if component != tie and loads <= settings["tie_fanout"]:
                overloaded = move_pin(overloaded, component, pin, tie_nets[0])
                loads += 1

    start, end = nets_section(text)
    cut = text.index("\n", (start + end) // 2) + 1
    cut_file = out / "def_cut_short.def"

    # name, DEF text, used list, expected faults (none: the check passes)
    cases = [
        ("clean copy", text, None, []),
        ("spare removed", remove_component(text, removed), None,
         [f"{removed}: missing (expected {removed_master})"]),
        ("spare resized", resize(text, resized, resized_master, other_drive), None,
         [f"{resized}: master {other_drive}, expected {resized_master} (resized)"]),
        ("spare swapped", resize(text, swapped, swapped_master, swap_master), None,
         [f"{swapped}: master {swap_master}, expected {swapped_master} (swapped)"]),
        ("output joined to a loaded net", add_pin(text, design_net, loaded, loaded_pin), None,
         [f"{loaded}: output {loaded_pin} on net {design_net} with {design_pins} other pins (loaded)"]),
        ("input moved off its tie net", move_pin(text, untied, untied_pin, design_net), None,
         [f"{untied}: input {untied_pin} on net {design_net}, not a tie net of island {island} (untied)"]),
        ("tie cell removed", remove_component(text, ties[0]), None,
         [f"{ties[0]}: tie cell missing"]
         + [f"{component}: input {pin} on net {tie_nets[0]}, not a tie net of island {island} (untied)"
            for component, pin in first_loads]),
        ("tie cell overloaded", overloaded, None,
         [f"{ties[0]}: {tie_pin} drives {loads} pins on net {tie_nets[0]}, "
          f"more than {settings['tie_fanout']}"]),
        ("loaded spare on the used list", add_pin(text, design_net, loaded, loaded_pin), [loaded], []),
        ("used list with a cell that is not a spare", text, [design_cell],
         [f"used list: {design_cell} is not a spare"]),
        ("DEF cut short", text[:cut], None, [f"{cut_file}: section NETS not closed"]),
    ]

    failures = 0
    for name, copy, used, expected in cases:
        slug = name.lower().replace(" ", "_")
        copy_file = out / f"{slug}.def"
        copy_file.write_text(copy)
        command = [sys.executable, str(CHECK), str(copy_file), "--settings", arguments.settings]
        for lef in arguments.lef:
            command += ["--lef", lef]
        if used is not None:
            used_file = out / f"{slug}.used"
            used_file.write_text("".join(f"{spare}\n" for spare in used))
            command += ["--used", str(used_file)]
        result = subprocess.run(command, capture_output=True, text=True)
        (out / f"{slug}.log").write_text(result.stdout + result.stderr)
        faults = [line[len("FAIL: "):] for line in result.stdout.splitlines() if line.startswith("FAIL: ")]
        last = result.stdout.splitlines()[-1] if result.stdout else result.stderr.strip()

        if expected:
            good = result.returncode == 1 and sorted(faults) == sorted(expected)
            shown = expected[0] + (f" and {len(expected) - 1} more" if len(expected) > 1 else "")
            print(f"{'ok' if good else 'WRONG'}: {name}: {'failed with' if good else 'expected'} {shown}")
        else:
            good = result.returncode == 0 and not faults
            print(f"{'ok' if good else 'WRONG'}: {name}: {last}")
        if not good:
            failures += 1
            print(result.stdout + result.stderr)
    print(f"check_spares_faults: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
