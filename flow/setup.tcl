# start of every stage: kit, level settings, design

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/kit.tcl
source $::env(SETTINGS_DIR)/$level.tcl
set_thread_count $::env(THREADS)

# One corner, or several for the stages that repair hold
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
}
foreach library_corner $corners {
  set corner_libs($library_corner) [list $cell_libs($library_corner)]
  foreach master $design(srams) {
    lappend corner_libs($library_corner) $platform_dir/lib/${master}_$sram_corners($library_corner).lib
  }
  foreach block $design(blocks) {
    lappend corner_libs($library_corner) $::env(BLOCKS_DIR)/$block/${block}_$library_corner.lib
  }
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach library $corner_libs($library_corner) {
    read_liberty {*}$corner_option $library
  }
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
