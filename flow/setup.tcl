# start of every stage: kit, level settings, design

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
read_liberty $cell_libs($corner)
foreach master $design(srams) {
  read_liberty $platform_dir/lib/${master}_$sram_corners($corner).lib
}
foreach block $design(blocks) {
  read_liberty $::env(BLOCKS_DIR)/$block/${block}_$corner.lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $design(srams) {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach block $design(blocks) {
    read_lef $::env(BLOCKS_DIR)/$block/$block.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design(top)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
  write_def [file rootname $::env(OUTPUT_DB)].def
}
