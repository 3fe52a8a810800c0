# ECO on the routed database: hold repair on extracted parasitics in every mode at the
# slow and fast corners, then incremental placement and routing of the touched nets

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
