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
# Case analysis holds test mode constant in every mode, so repair leaves the slew of its
# nets alone, although test mode does switch. Each net of a pin that dplace(held_nets)
# names gets a buffer at the centre of its loads.
if {[info exists dplace(held_nets)]} {
  set held 0
  foreach {pattern cell} $dplace(held_nets) {
    set nets {}
    foreach pin [get_pins $pattern] {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    foreach net_name $nets {
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr loads
        }
      }
      set location [list [microns [expr {$sum_x / $loads}]] [microns [expr {$sum_y / $loads}]]]
      incr held
      insert_buffer -buffer_cell $cell -net [get_nets $net_name] -location $location \
        -buffer_name held_net_buffer_$held
      puts "dplace: net $net_name of $pattern buffered at $location for $loads loads"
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
