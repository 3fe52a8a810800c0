# The partition's power by cell class, as the sign-off command's power report gives it
# (per instance, with its internal, switching and leakage parts) and as the own check's
# workload run gives it for its busiest partition; prints one line per class and the sums.
# usage: python3 scripts/sta/power_classes.py SIGNOFF_INSTANCES_TSV OWN_PARTITION_POWER

import csv
import sys

signoff_path, own_path = sys.argv[1:3]


def kind(cell):
    if cell.startswith("RM_"):
        return "SRAM"
    if "dfr" in cell or "sdfr" in cell or "dllr" in cell:
        return "flops and latches"
    if "lgcp" in cell:
        return "clock gates"
    return "other cells"


signoff = {}
with open(signoff_path) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        try:
            signoff[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                        float(row["total_w"]))
        except (KeyError, ValueError):
            sys.exit(f"power classes: can't read {row} in {signoff_path}")
own = {}
partition = None
with open(own_path) as stream:
    for line in stream:
        if line.startswith("#"):
            partition = line.split()[1]
            continue
        try:
            name, value = line.rstrip("\n").split("\t")
            own[name] = float(value)
        except ValueError:
            sys.exit(f"power classes: can't read '{line.strip()}' in {own_path}")
unknown = set(own) - set(signoff)
if unknown or not own or not signoff:
    sys.exit(f"power classes: {len(unknown)} instances of {own_path} are not in {signoff_path}")

sums = {}
for name, (cell, internal, switching, total) in signoff.items():
    figures = sums.setdefault(kind(cell), [0.0, 0.0, 0.0, 0.0])
    figures[0] += internal
    figures[1] += switching
    figures[2] += total
    figures[3] += own.get(name, 0.0)
print(f"power classes: sign-off's fmt_part report against the own check's {partition} in its workload run, mW")
print(f"{'class':18} {'sign-off internal':>17} {'switching':>10} {'total':>8} {'own check':>10} {'difference':>11}")
for name, (internal, switching, total, own_total) in sorted(sums.items()):
    print(f"{name:18} {internal * 1e3:17.3f} {switching * 1e3:10.3f} {total * 1e3:8.3f} {own_total * 1e3:10.3f} "
          f"{(total - own_total) * 1e3:11.3f}")
total = sum(figures[2] for figures in sums.values())
own_total = sum(figures[3] for figures in sums.values())
print(f"{'all':18} {'':17} {'':10} {total * 1e3:8.3f} {own_total * 1e3:10.3f} {(total - own_total) * 1e3:11.3f}")
