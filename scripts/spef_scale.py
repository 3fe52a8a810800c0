# Copy of a parasitics file with every capacitance (ground and coupling, and each net's
# total) times a factor; resistances stay. Sign-off times the slow corner with 12% more
# capacitance than the nominal extraction and the fast one with 12% less, and the
# router's extraction has no command for it (tools/README.rst).
# usage: python3 scripts/spef_scale.py IN.spef OUT.spef FACTOR

import os
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
nets = 0
caps = 0
with open(source) as stream, open(target + ".new", "w") as output:
    for line in stream:
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
            if section == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"spef_scale: can't read '{line.strip()}' in {source}")
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                nets += 1
        elif section == "*CAP" and words:
            if len(words) not in (3, 4):
                sys.exit(f"spef_scale: can't read '{line.strip()}' in {source}")
            line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:.6g}"]) + "\n"
            caps += 1
        output.write(line)
if nets == 0 or caps == 0:
    sys.exit(f"spef_scale: no nets or capacitances in {source}")
os.replace(target + ".new", target)
print(f"spef_scale: {target}, {nets} nets and {caps} capacitances times {factor}")
