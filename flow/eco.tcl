# ECO on the routed database: setup repair on extracted parasitics with sign-off's corner
# capacitance, hold repair in every mode at the slow and fast corners, then incremental
# placement and routing of the touched nets

source flow/setup.tcl
set ::clock_tree_built 1
source flow/timing.tcl

set_routing_layers -signal $design(signal_layers)
foreach {layers adjustment} $groute(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Extraction is nominal, and sign-off's slow corner adds 12% of capacitance; the hold
# margin covers the difference.
extract_parasitics -ext_model_file $platform_dir/$route(rcx_rules)
write_spef $results/logs/11_eco_before.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/logs/11_eco_before.spef
}
puts [format "eco: before, hold %.3f ns, setup %.3f ns" [sta::worst_slack -min] [sta::worst_slack -max]]

remove_fillers
global_route -start_incremental

# Setup at sign-off's capacitance: long wires behind weak repair buffers lose several
# tenths of a nanosecond to the slow corner's 12%, which the nominal figures hide.
foreach scene [get_scenes] {
  set name [get_name $scene]
  set factor {}
  foreach library_corner $corners {
    if {[string match *$library_corner $name]} {
      set factor $eco(cap_scale,$library_corner)
    }
  }
  if {$factor eq {}} {
    error "eco: no capacitance scale for the scene $name"
  }
  set scaled $results/logs/11_eco_before_$name.spef
  exec python3 scripts/spef_scale.py $results/logs/11_eco_before.spef $scaled $factor
  read_spef -corner $name $scaled
}
puts [format "eco: at sign-off's capacitance, setup %.3f ns" [sta::worst_slack -max]]
repair_timing -setup -setup_margin $eco(setup_margin) -skip_cell_moves
puts [format "eco: after setup repair, setup %.3f ns" [sta::worst_slack -max]]

# Hold as before, on the nominal extraction with its margin
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/logs/11_eco_before.spef
}
repair_timing -hold -hold_margin $eco(hold_margin) -skip_cell_moves
detailed_placement -max_displacement $dplace(max_displacement)
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results/logs/11_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
filler_placement $groute(fill_cells)
global_connect
check_placement -verbose
puts "eco: [check_antennas -report_file $results/logs/11_eco_antenna.rpt] antenna violations"

# The database goes out before extraction, which drops the router's patches.
save_stage
write_verilog -remove_cells $route(netlist_skip) $results/final.v

extract_parasitics -ext_model_file $platform_dir/$route(rcx_rules)
write_spef $results/final.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $results/final.spef
}
report_insertion $results/logs/11_eco_insertion.rpt
report_placed_timing 11_eco extracted
