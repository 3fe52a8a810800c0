# port buffers, design repair and legal placement

source flow/setup.tcl
source flow/timing.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement -max_displacement $dplace(max_displacement)
improve_placement
optimize_mirroring
check_placement -verbose

report_placed_timing 7_dplace

save_stage
