# Release 2.1: the metal-only ECO of the 2.5 Gb/s grade's spare base top (an AXI reset
# clears STICKY)
include = ["signoff/fmt_top_2g5.limits.toml", "signoff/fmt_top_2g5_common.toml"]
design = "designs/fmt_top_2g5_eco.json"

# The patched RTL resynthesized is the reference of the ECO's netlist
[files]
synth = "build/2g5eco/fmt_top/synth.v"
def = "build/2g5eco/fmt_top/12_eco.def"
gds = "build/2g5eco/fmt_top/fmt_top.gds"
