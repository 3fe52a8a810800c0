# fmt_top release 1.1 ECO settings: the functional change on release 1.0.1's routed top.
# The level's own settings (flow/fmt_top.tcl) are read first.
