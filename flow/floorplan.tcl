# floorplan: core sized from the netlist's instance area

source flow/setup.tcl

# instance area
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# whole rows and sites
set core_area [expr {$instance_area * 100.0 / $floorplan(utilization)}]
if {[info exists floorplan(row_of_blocks)]} {
  lassign $floorplan(row_of_blocks) master count gap end
  set block_master [[ord::get_db] findMaster $master]
  set core_width [expr {$count * [$block_master getWidth] / double($dbu) + ($count - 1) * $gap + 2 * $end}]
} else {
  set core_width [expr {sqrt($core_area * $floorplan(aspect))}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $floorplan(core_inset)

# Metal1 to Metal5 tracks follow the 0.48 um sites and the 0.42 um grid of the rows,
# because the kit's own pitches miss the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

set_routing_layers -signal $design(signal_layers)

set core [$block getCoreArea]
set used [expr {100.0 * $instance_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
puts [format "floorplan: instances %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $instance_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $used]

save_stage
