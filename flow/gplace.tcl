# global placement, timing and routability driven

source flow/setup.tcl
source flow/timing.tcl

# Cell groups kept beside the block pins that they drive: the box spans those pins, plus
# a margin, and reaches from the block's halo into the core by the given depth.
if {[info exists gplace(regions)]} {
  foreach entry $gplace(regions) {
    lassign $entry name pattern role depth margin

    # members and their signal nets
    set members {}
    set nets {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend members $inst
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
      }
    }

    # the block, its halo and the pins on those nets
    set block_pattern [lindex [lsearch -index 0 -inline $macros(place) $role] 1]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp "^($block_pattern)\$" [string map {\\ {}} [$inst getName]]]} {
        set anchor $inst
      }
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage getInstance] eq $anchor} {
        set halo_top [microns [[$blockage getBBox] yMax]]
      }
    }
    set pin_xs {}
    foreach iterm [$anchor getITerms] {
      if {[$iterm getNet] in $nets} {
        lappend pin_xs [microns [lindex [$iterm getAvgXY] 1]]
      }
    }
    lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
    set box [list [expr {max([tcl::mathfunc::min {*}$pin_xs] - $margin, $core_left)}] $halo_top \
      [expr {min([tcl::mathfunc::max {*}$pin_xs] + $margin, $core_right)}] [expr {$halo_top + $depth}]]

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    $region setRegionType INCLUSIVE
    foreach inst $members {
      $region addInst $inst
    }
    puts [format "gplace: region %s, %d cells in %s" $name [llength $members] $box]
  }
}

global_placement -timing_driven -routability_driven -density $gplace(density)

report_placed_timing 6_gplace

save_stage
