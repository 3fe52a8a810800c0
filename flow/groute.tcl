# global route, antenna protection and repair, fill

source flow/setup.tcl
set ::clock_tree_built 1
source flow/timing.tcl

set db [ord::get_db]

# A block's abstract carries no antenna values, so every net across its edge gets a diode
# beside the block pin that it enters and beside each gate that the block drives.
if {[llength $design(blocks)] > 0} {
  set diode_master [$db findMaster $groute(block_diode)]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $design(blocks)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set places [list [$iterm getAvgXY]]
      } else {
        set places {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [$load getAvgXY]
          }
        }
      }
      foreach place $places {
        lassign $place found x y
        if {!$found} {
          continue
        }
        incr diodes
        set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
      }
    }
  }
  global_connect
  detailed_placement -max_displacement $dplace(max_displacement)
  check_placement -verbose
  puts "groute: $diodes diodes at block pins and the gates that blocks drive"
}

# routing capacity
set_routing_layers -signal $design(signal_layers)
foreach {layers adjustment} $groute(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/logs/9_groute_congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $groute(setup_margin)
repair_timing -hold -hold_margin $groute(hold_margin)
detailed_placement -max_displacement $dplace(max_displacement)
global_route -start_incremental
global_route -end_incremental

# antennas
# Port nets kept from repair (dplace(keep_port_nets)) would keep their antenna
# violations. Where groute(repair_port_nets) is set, they are open to the antenna repair
# alone, which only adds diodes.
set kept_port_nets {}
if {[info exists groute(repair_port_nets)] && $groute(repair_port_nets)} {
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [llength [$net getBTerms]] > 0} {
      $net setDoNotTouch 0
      lappend kept_port_nets $net
    }
  }
}
repair_antennas $groute(diode) -ratio_margin $groute(antenna_margin)
foreach net $kept_port_nets {
  $net setDoNotTouch 1
}
check_placement -verbose
puts "groute: [check_antennas -report_file $results/logs/9_groute_antenna.rpt] antenna violations left"

# Fill before detailed routing, so that the router sees it. No decap cells, which break
# Metal1 spacing beside some cells.
filler_placement $groute(fill_cells)
check_placement -verbose

report_placed_timing 9_groute -global_routing

save_stage
