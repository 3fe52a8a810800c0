#!/usr/bin/env python3
"""Spare cells of a routed level against the level's spare settings."""

import argparse
import math
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# Sections that are read over to their END line
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
}
HEADER_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
    "ROW", "TRACKS", "GCELLGRID",
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class ParseError(Exception):
    pass


def plain(name):
    """A DEF name without its escapes, as the flow's scripts match it."""
    return name.replace("\\", "")


# Kit views

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    properties = words == ["PROPERTYDEFINITIONS"]
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = {"class": "", "size": None, "pins": {}}
                        macros[words[1]] = macro
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                    elif words == ["END", pin["name"]]:
                        pin = None
                    continue
                if words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    return macros


def signal_pins(macro, direction):
    return [pin["name"] for pin in macro["pins"].values()
            if pin["use"] == "SIGNAL" and pin["direction"] == direction]


# Level settings

def tcl_words(text):
    """The elements of a Tcl list, braces and quotes taken off."""
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ValueError(f"unbalanced braces in {text!r}")
            words.append(text[start:index - 1])
        elif text[index] == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise ValueError(f"unbalanced quote in {text!r}")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])


def read_settings(settings_file):
    result = subprocess.run(
        ["tclsh", str(REPOSITORY / "scripts" / "stage_settings.tcl"), settings_file, "spares"],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise ParseError(f"{settings_file}: settings not read: {result.stderr.strip().splitlines()[0]}")
    values = {}
    key = None
    for line in result.stdout.splitlines():
        match = re.match(r"spares\((\w+)\) ?(.*)$", line)
        if match:
            key = match.group(1)
            values[key] = match.group(2)
        elif key is not None:
            values[key] += "\n" + line
        elif line.strip():
            raise ParseError(f"{settings_file}: unexpected settings line {line!r}")

    missing = [key for key in ("mix", "tie", "tie_fanout", "islands", "grid") if key not in values]
    if missing:
        raise ParseError(f"{settings_file}: no spares({', '.join(missing)})")
    try:
        mix_words = tcl_words(values["mix"])
        if len(mix_words) % 2:
            raise ValueError("spares(mix) is not a list of master and count pairs")
        mix = []
        for master, count in zip(mix_words[0::2], mix_words[1::2]):
            mix += [master] * int(count)
        islands = []
        for entry in tcl_words(values["islands"]):
            name, pattern = tcl_words(entry)
            islands.append({"name": name, "pattern": pattern, "unit": True})
        for entry in tcl_words(values["grid"]):
            name, pattern, columns, rows = tcl_words(entry)
            for row in range(int(rows)):
                for column in range(int(columns)):
                    islands.append({"name": f"{name}_{column}_{row}", "pattern": pattern, "unit": False})
        grids = [tcl_words(entry) for entry in tcl_words(values["grid"])]
        tie_fanout = int(values["tie_fanout"])
    except ValueError as error:
        raise ParseError(f"{settings_file}: {error}")
    if not mix or not islands:
        raise ParseError(f"{settings_file}: no spare mix or no islands")
    return {"mix": mix, "tie": values["tie"].strip(), "tie_fanout": tie_fanout, "islands": islands,
            "grids": grids, "level": Path(settings_file).stem}


# Routed level

def read_def(path):
    """COMPONENTS and NETS of a DEF, with its design name and units. Everything else is read
    over, but every section must close and the file must end with END DESIGN."""
    design = {"name": None, "units": None, "components": {}, "nets": {}}
    section = None
    declared = 0
    statement = []
    in_pins = True
    depth = 0
    seen = set()
    ended = False
    number = 0

    def fail(message):
        raise ParseError(f"{path}: line {number}: {message}")

    def finish_component(words):
        if len(words) < 3 or words[0] != "-":
            fail(f"component statement {' '.join(words[:4])!r} not understood")
        name, master = words[1], words[2]
        if name in design["components"]:
            fail(f"component {name} given twice")
        placement = None
        index = 3
        while index < len(words):
            if words[index] != "+":
                fail(f"component {name}: {words[index]!r} where + was expected")
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword in PLACEMENTS:
                if len(words) < index + 7 or words[index + 2] != "(" or words[index + 5] != ")":
                    fail(f"component {name}: placement not understood")
                try:
                    placement = (keyword, int(words[index + 3]), int(words[index + 4]), words[index + 6])
                except ValueError:
                    fail(f"component {name}: placement not understood")
                index += 7
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        design["components"][name] = {"master": master, "placement": placement}

    def start_net(words):
        if len(words) < 2 or words[0] != "-":
            fail(f"net statement {' '.join(words[:4])!r} not understood")
        name = words[1]
        if name in design["nets"]:
            fail(f"net {name} given twice")
        pins = []
        index = 2
        while index < len(words):
            if words[index] != "(":
                fail(f"net {name}: {words[index]!r} where a pin was expected")
            try:
                end = words.index(")", index)
            except ValueError:
                fail(f"net {name}: pin not closed")
            entry = words[index + 1:end]
            if len(entry) not in (2, 4) or (len(entry) == 4 and entry[2:] != ["+", "SYNTHESIZED"]):
                fail(f"net {name}: pin {' '.join(entry)!r} not understood")
            pins.append((entry[0], entry[1]))
            index = end + 1
        design["nets"][name] = pins

    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                fail("text after END DESIGN")

            # Sections read over
            if section in SKIPPED_SECTIONS:
                if words == ["END", section]:
                    section = None
                continue

            # Components, one statement to a semicolon
            if section == "COMPONENTS":
                if words == ["END", "COMPONENTS"]:
                    if statement:
                        fail("component statement not closed")
                    if len(design["components"]) != declared:
                        fail(f"COMPONENTS declares {declared} and holds {len(design['components'])}")
                    section = None
                    continue
                statement += words
                if statement[-1] == ";":
                    finish_component(statement[:-1])
                    statement = []
                elif ";" in words:
                    fail("text after a semicolon")
                continue

            # Nets: the pins up to the first +, then the wiring read over to the semicolon
            if section == "NETS":
                if words == ["END", "NETS"]:
                    if statement or not in_pins:
                        fail("net statement not closed")
                    if len(design["nets"]) != declared:
                        fail(f"NETS declares {declared} and holds {len(design['nets'])}")
                    section = None
                    continue
                if in_pins:
                    for index, word in enumerate(words):
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            depth -= 1
                        elif word in ("+", ";") and depth == 0:
                            start_net(statement + words[:index])
                            statement = []
                            in_pins = words[-1] == ";"
                            break
                    else:
                        statement += words
                elif words[-1] == ";":
                    in_pins = True
                if ";" in words[:-1]:
                    fail("text after a semicolon")
                continue

            # Top level
            keyword = words[0]
            if keyword in ("COMPONENTS", "NETS") or keyword in SKIPPED_SECTIONS:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    fail(f"{keyword} line not understood")
                if keyword in seen:
                    fail(f"second {keyword} section")
                seen.add(keyword)
                if keyword in ("COMPONENTS", "NETS"):
                    declared = int(words[1])
                section = keyword
            elif keyword in HEADER_STATEMENTS:
                if words[-1] != ";":
                    fail(f"{keyword} statement not closed on its line")
                if keyword == "DESIGN":
                    design["name"] = words[1]
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        fail("UNITS not understood")
                    design["units"] = int(words[3])
            elif words == ["END", "DESIGN"]:
                ended = True
            else:
                fail(f"{keyword!r} not understood")

    if section is not None:
        raise ParseError(f"{path}: section {section} not closed")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN")
    for key in ("name", "units"):
        if design[key] is None:
            raise ParseError(f"{path}: no {'DESIGN' if key == 'name' else 'UNITS'} statement")
    for key in ("components", "nets"):
        if not design[key]:
            raise ParseError(f"{path}: no {key.upper()}")

    # Every pin of a net names a component of the level, or one of its ports
    design["pin_net"] = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            if pin[0] != "PIN" and pin[0] not in design["components"]:
                raise ParseError(f"{path}: net {net} names component {pin[0]}, which COMPONENTS does not hold")
            if pin in design["pin_net"]:
                raise ParseError(f"{path}: pin {pin[0]} {pin[1]} on nets {design['pin_net'][pin]} and {net}")
            design["pin_net"][pin] = net
    return design


def spare_names(settings):
    """Expected spares by plain name, with their island and master."""
    spares = {}
    for island in settings["islands"]:
        for index, master in enumerate(settings["mix"]):
            spares[f"spare_{island['name']}_{index:02d}"] = (island["name"], master)
    return spares


def tie_count(settings, macros):
    inputs = 0
    for master in settings["mix"]:
        inputs += len(signal_pins(macros[master], "INPUT"))
    return math.ceil(inputs / settings["tie_fanout"])


def drive_family(master):
    return re.sub(r"_\d+$", "", master)


def check(design, settings, macros, used):
    faults = []
    components = {plain(name): (name, data) for name, data in design["components"].items()}

    for master in set(settings["mix"]) | {settings["tie"]}:
        if master not in macros:
            faults.append(f"{master}: no such master in the LEF")
    if faults:
        return faults, Counter(), Counter()
    ties = tie_count(settings, macros)
    spares = spare_names(settings)
    tie_cells = {f"spare_{island['name']}_tie{index}": island["name"]
                 for island in settings["islands"] for index in range(ties)}

    if design["name"] != settings["level"]:
        faults.append(f"DEF holds design {design['name']}, the settings are those of {settings['level']}")

    # Used list
    for name in used:
        if name in tie_cells:
            faults.append(f"used list: {name} is a tie cell, not a spare")
        elif name not in spares:
            faults.append(f"used list: {name} is not a spare")

    # Tie nets of each island, with their loads
    tie_nets = {}
    for name, island in tie_cells.items():
        if name not in components:
            faults.append(f"{name}: tie cell missing")
            continue
        def_name, data = components[name]
        if data["master"] != settings["tie"]:
            faults.append(f"{name}: master {data['master']}, expected {settings['tie']}")
            continue
        for pin in signal_pins(macros[settings["tie"]], "OUTPUT"):
            net = design["pin_net"].get((def_name, pin))
            if net is None:
                continue
            tie_nets[net] = island
            loads = len(design["nets"][net]) - 1
            if loads > settings["tie_fanout"]:
                faults.append(
                    f"{name}: {pin} drives {loads} pins on net {net}, more than {settings['tie_fanout']}")

    # Spares: master, unloaded outputs, inputs on the island's tie nets
    found = Counter()
    used_found = Counter()
    for name, (island, expected) in spares.items():
        if name not in components:
            faults.append(f"{name}: missing (expected {expected})")
            continue
        def_name, data = components[name]
        master = data["master"]
        found[master] += 1
        if name in used:
            used_found[master] += 1
        if master != expected:
            how = "resized" if drive_family(master) == drive_family(expected) else "swapped"
            faults.append(f"{name}: master {master}, expected {expected} ({how})")
        if master not in macros:
            faults.append(f"{name}: master {master} is not in the LEF")
            continue
        if name in used:
            continue
        for pin in signal_pins(macros[master], "OUTPUT"):
            net = design["pin_net"].get((def_name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                others = len(design["nets"][net]) - 1
                plural = "s" if others > 1 else ""
                faults.append(f"{name}: output {pin} on net {net} with {others} other pin{plural} (loaded)")
        for pin in signal_pins(macros[master], "INPUT"):
            net = design["pin_net"].get((def_name, pin))
            if net is None:
                faults.append(f"{name}: input {pin} unconnected (untied)")
            elif tie_nets.get(net) != island:
                faults.append(f"{name}: input {pin} on net {net}, not a tie net of island {island} (untied)")

    # Cells named as spares that the settings do not give
    for name in components:
        if name.startswith("spare_") and name not in spares and name not in tie_cells:
            faults.append(f"{name}: not a spare or tie cell of the settings")

    found[f"{settings['tie']} (tie)"] = sum(
        1 for name in tie_cells if name in components and components[name][1]["master"] == settings["tie"])
    return faults, found, used_found


def cell_counts(design, macros):
    counts = Counter()
    for name, data in design["components"].items():
        macro = macros.get(data["master"])
        if macro is None or macro["class"].startswith("BLOCK"):
            counts["macros"] += 1
        elif macro["class"] == "CORE SPACER":
            counts["fill"] += 1
        elif macro["class"] == "CORE ANTENNACELL":
            counts["antenna"] += 1
        else:
            counts["cells"] += 1
            if plain(name).startswith("spare_"):
                counts["spare"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", required=True, help="the level's settings, flow/GRADE/LEVEL.tcl")
    parser.add_argument("--lef", required=True, action="append", help="cell LEF (repeatable)")
    parser.add_argument("--used", help="spares that an ECO used, one a line")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        macros = read_lef(arguments.lef)
        used = []
        if arguments.used:
            with open(arguments.used) as listing:
                for number, line in enumerate(listing, 1):
                    if not line.strip():
                        continue
                    if len(line.split()) != 1:
                        raise ParseError(f"{arguments.used}: line {number}: one name a line expected")
                    used.append(line.strip())
        design = read_def(arguments.def_file)
    except (OSError, ParseError) as error:
        print(f"FAIL: {error}")
        print(f"check_spares: {Path(arguments.settings).stem} FAILED, cannot read its inputs")
        return 1

    faults, found, used_found = check(design, settings, macros, set(used))
    if len(set(used)) != len(used):
        faults.append("used list: a name is given twice")

    # Table by kind
    expected = Counter(master for master in settings["mix"] for island in settings["islands"])
    if settings["tie"] in macros:
        expected[f"{settings['tie']} (tie)"] = tie_count(settings, macros) * len(settings["islands"])
    kinds = list(dict.fromkeys(settings["mix"])) + sorted(set(found) - set(settings["mix"]))
    kinds = [kind for kind in kinds if not kind.endswith("(tie)")] + [f"{settings['tie']} (tie)"]
    print(f"{design['name']}: spares by kind in {arguments.def_file}")
    print(f"  {'kind':<22} {'expected':>8} {'found':>8} {'used':>8}")
    for kind in kinds:
        print(f"  {kind:<22} {expected[kind]:>8} {found[kind]:>8} {used_found[kind]:>8}")
    spare_total = sum(count for kind, count in found.items() if not kind.endswith("(tie)"))
    spare_expected = sum(count for kind, count in expected.items() if not kind.endswith("(tie)"))
    print(f"  {'spares':<22} {spare_expected:>8} {spare_total:>8} {len(used):>8}")

    counts = cell_counts(design, macros)
    print(f"cells: {counts['cells']}, {counts['cells'] - counts['spare']} without spare and tie cells "
          f"(not counted: {counts['fill']} fill and decap, {counts['antenna']} antenna diodes, "
          f"{counts['macros']} macros)")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"check_spares: {design['name']} FAILED, {len(faults)} faults")
        return 1
    print(f"check_spares: {design['name']} passed, {spare_total} spares in {len(settings['islands'])} islands "
          f"({len(used)} used)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
