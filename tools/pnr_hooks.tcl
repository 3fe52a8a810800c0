# The router's own commands that the layout scripts reach through a neutral name

# Wiring faults of the routed database (opens, shorts and dangling wires)
proc count_wiring_faults {} {
  return [check_wiring]
}
