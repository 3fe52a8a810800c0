# Static IR drop of one level at the per-instance power of one testbench run

source flow/kit.tcl
set level $::env(LEVEL)
source $::env(SETTINGS_DIR)/$level.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $design(srams) {
  read_lef $platform_dir/lef/$master.lef
}
foreach block $design(blocks) {
  read_lef $::env(BLOCKS_DIR)/$block/$block.lef
}
# No Liberty is read. The grid analysis adds the timer's own estimate of every cell's
# power to the power given here, so only the run's figures may be known to it.
read_def $::env(DEF)
set block [ord::get_db_block]

# Power of each instance from the run
set power_file [open $::env(POWER)]
set run_total 0.0
set instance -
while {[gets $power_file line] >= 0} {
  if {[regexp {^# (\S+)} $line -> instance]} {
    continue
  }
  lassign [split $line \t] name value
  set run_power($name) $value
  set run_total [expr {$run_total + $value}]
}
close $power_file

# The database keeps brackets in names escaped, and the run's names have none. Cells
# that the run doesn't list (fill, antenna diodes, decaps) draw nothing.
set listed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[info exists run_power($plain)]} {
    set_pdnsim_inst_power -inst $name -power $run_power($plain)
    set found($plain) 1
    incr listed
  } else {
    set_pdnsim_inst_power -inst $name -power 0.0
  }
}
if {$listed != [array size run_power]} {
  set missing {}
  foreach name [array names run_power] {
    if {![info exists found($name)]} {
      lappend missing $name
    }
  }
  error "owncheck: [llength $missing] instances of the run are not in $::env(DEF), for example [lrange $missing 0 4]"
}

set supply $::env(VOLTAGE)
file mkdir $::env(SCRATCH)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The top is fed at its taps. A partition is fed over its supply pins on TopMetal1,
# which the analysis takes as sources wherever a block has pins.
set source_options(VDD) {}
set source_options(VSS) {}
if {$::env(SOURCES) ne ""} {
  set sources [open $::env(SOURCES)]
  while {[gets $sources line] >= 0} {
    if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
      continue
    }
    # Each tap becomes a 10 um square source on the stripe under it
    set vsrc_file $::env(SCRATCH)/$net.vsrc
    set vsrc [open $vsrc_file w]
    set taps 0
    foreach {layer x y} [regsub -all {[][",]} $points " "] {
      puts $vsrc [format "%.3f, %.3f, 10, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
      incr taps
    }
    close $vsrc
    puts "ir: $level $::env(RUN) $net fed at $taps taps on $layer"
    set source_options($net) [list -vsrc $vsrc_file]
  }
  close $sources
  foreach net {VDD VSS} {
    if {[lindex $source_options($net) 0] ne "-vsrc"} {
      error "owncheck: $::env(SOURCES) gives no taps for $net"
    }
  }
}

# The level's figure is the worst drop at a supply pin: a cell's, an SRAM's or a
# partition's. A partition draws its current at the nodes where the top's TopMetal2
# stripes meet its TopMetal1 pins, and the drop there is the feed that the partition's
# own drop adds to; it is reported on its own line as well, for the sum over both levels.
array set partition_inst {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $design(blocks)} {
    set partition_inst([$inst getName]) 1
  }
}

set result [open $::env(RESULT) w]
foreach net {VDD VSS} {
  tee -variable text [list analyze_power_grid -net $net {*}$source_options($net) \
    -voltage_file $::env(SCRATCH)/$net.voltage.csv]
  if {![regexp {Total power\s*:\s*(\S+) W} $text -> total] || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> grid_drop]
      || ![string is double -strict $total] || ![string is double -strict $grid_drop]
      || [regexp -nocase {\mnan\M|\minf\M} $text]} {
    error "owncheck: no IR figure for $net in $level"
  }
  if {abs($total - $run_total) > 0.01 * $run_total} {
    error "owncheck: the grid analysis of $net took $total W, not the run's $run_total W"
  }

  set voltages [open $::env(SCRATCH)/$net.voltage.csv]
  gets $voltages
  set pin_count 0
  set drop 0.0
  set worst_pin ""
  set block_drop 0.0
  set block_pin -
  set block_x 0.0
  set block_y 0.0
  array unset block_seen
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    if {![string is double -strict $voltage]} {
      error "owncheck: can't read '$line' in $::env(SCRATCH)/$net.voltage.csv"
    }
    set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {[info exists partition_inst($inst)]} {
      set block_seen($inst) 1
      if {$block_pin eq "-" || $pin_drop > $block_drop} {
        set block_drop $pin_drop
        set block_pin $inst/$term
        set block_x $x
        set block_y $y
      }
    }
    incr pin_count
    if {$worst_pin eq "" || $pin_drop > $drop} {
      set drop $pin_drop
      set worst_pin $inst/$term
      set worst_x $x
      set worst_y $y
    }
  }
  close $voltages
  if {$pin_count == 0} {
    error "owncheck: no cell pin on $net in $::env(SCRATCH)/$net.voltage.csv"
  }
  if {[array size block_seen] != [array size partition_inst]} {
    error "owncheck: [array size block_seen] of [array size partition_inst] partitions on $net in $::env(SCRATCH)/$net.voltage.csv"
  }
  puts [format "ir: %s %s %s worst supply pin %s at (%.1f, %.1f) um, %.3f mV (grid %.3f mV)" $level $::env(RUN) \
    $net $worst_pin $worst_x $worst_y [expr {1e3 * $drop}] [expr {1e3 * $grid_drop}]]
  if {[array size block_seen] > 0} {
    puts [format "ir: %s %s %s worst partition pins %s at (%.1f, %.1f) um, %.3f mV" $level $::env(RUN) $net \
      $block_pin $block_x $block_y [expr {1e3 * $block_drop}]]
  }
  puts $result [format "%s %s %s %.6e %.3f %.6e %.3f %.3f %s %s %.6e %.3f %.3f %s" $level $::env(RUN) $net $drop $supply \
    $total $worst_x $worst_y [string map {\\ {}} $worst_pin] $instance $block_drop $block_x $block_y \
    [string map {\\ {}} $block_pin]]
}
close $result
