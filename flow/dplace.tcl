# scan stitching, port buffers, design repair and legal placement

source flow/setup.tcl
source flow/timing.tcl

# Chains are stitched on the globally placed flops; legalization then places the latches.
source flow/stitch.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Where dplace(keep_port_nets) is set, the nets between the ports and their buffers stay
# as they are, so that no later repair removes a port buffer. Clock ports are left to the
# tree.
if {[info exists dplace(keep_port_nets)] && $dplace(keep_port_nets)} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}
repair_design

detailed_placement -max_displacement $dplace(max_displacement)
improve_placement
optimize_mirroring
check_placement -verbose

report_placed_timing 7_dplace

save_stage
