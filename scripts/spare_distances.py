#!/usr/bin/env python3
"""Distances from the cells that the spare islands serve to the islands of a placed or routed level."""

import argparse
import fnmatch
import math
import sys
from collections import defaultdict

import check_spares


def centre(component, macros, units):
    _, x, y, orientation = component["placement"]
    width, height = macros[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--radius", type=float, default=100.0, help="share of cells within this distance (um)")
    arguments = parser.parse_args()

    try:
        settings = check_spares.read_settings(arguments.settings)
        macros = check_spares.read_lef(arguments.lef)
        design = check_spares.read_def(arguments.def_file)
    except (OSError, check_spares.ParseError) as error:
        print(f"spare_distances: FAILED, {error}")
        return 1
    units = design["units"]

    # Cell centres by plain name, in um
    positions = {}
    for name, component in design["components"].items():
        if component["placement"] is None:
            continue
        if component["master"] not in macros:
            continue
        positions[check_spares.plain(name)] = centre(component, macros, units)

    # Island positions: the mean of each island's cells, ties included
    island_cells = defaultdict(list)
    names = {island["name"] for island in settings["islands"]}
    for name, position in positions.items():
        if name.startswith("spare_"):
            island = name[len("spare_"):].rsplit("_", 1)[0]
            if island in names:
                island_cells[island].append(position)
    missing = sorted(names - set(island_cells))
    if missing:
        print(f"spare_distances: FAILED, no placed cells of island {', '.join(missing)}")
        return 1
    islands = {island: (sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells))
               for island, cells in island_cells.items()}

    def nearest(position):
        return min(math.dist(position, island) for island in islands.values())

    # The unit beside each island, and the cells of each grid
    groups = [(island["name"], island["pattern"], island["name"])
              for island in settings["islands"] if island["unit"]]
    groups += [(grid[0], grid[1], None) for grid in settings["grids"]]
    rows = []
    for name, pattern, own in groups:
        cells = [position for cell, position in positions.items()
                 if not cell.startswith("spare_") and fnmatch.fnmatchcase(cell, pattern)]
        if not cells:
            print(f"spare_distances: FAILED, no placed cell matches {pattern}")
            return 1
        distances = [nearest(position) for position in cells]
        own_distance = min(math.dist(position, islands[own]) for position in cells) if own else None
        within = sum(1 for distance in distances if distance <= arguments.radius) / len(distances)
        rows.append((pattern, len(cells), max(distances), percentile(distances, 0.9), within, own_distance))

    print(f"{design['name']}: distances in um from cell centres to the nearest island (mean of its cells), "
          f"{arguments.def_file}")
    radius = f"<= {arguments.radius:g}"
    print(f"  {'cells':<34} {'count':>6} {'largest':>8} {'90%':>8} {radius:>8} {'own island':>10}")
    for pattern, count, largest, ninetieth, within, own_distance in rows:
        own_text = f"{own_distance:10.1f}" if own_distance is not None else f"{'':>10}"
        print(f"  {pattern:<34} {count:>6} {largest:8.1f} {ninetieth:8.1f} {within:8.0%} {own_text}")
    print(f"spare_distances: {design['name']}, {len(rows)} groups, {len(islands)} islands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
