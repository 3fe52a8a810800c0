# detailed route and its checks; timing on extracted parasitics

source flow/setup.tcl
set ::clock_tree_built 1
source flow/timing.tcl

set_routing_layers -signal $design(signal_layers)
detailed_route -output_drc $results/logs/10_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

puts "route: [check_antennas -report_file $results/logs/10_route_antenna.rpt] antenna violations"
check_placement -verbose

# The database goes out before extraction, which drops the router's patches.
save_stage

# The timer reads the extracted parasitics back from the SPEF.
extract_parasitics -ext_model_file $platform_dir/$route(rcx_rules)
write_spef $results/logs/10_route.spef
read_spef $results/logs/10_route.spef
report_insertion $results/logs/10_route_insertion.rpt
report_placed_timing 10_route extracted
