# A level's timing view against full timing of its routed layout, on a few port paths at
# one corner. PHASE=layout times the layout with the view's own constraints and the
# parasitics in SPEF, and writes the figures, a wrapper netlist and its clocks.
# PHASE=view then times the wrapper with the view alone and compares.

# The constraints are read at global level and set names of their own, such as inputs,
# so these names stay apart.
set level $::env(LEVEL)
set check_phase $::env(PHASE)
set check_dir $::env(WORK_DIR)
set check_load $::env(LOAD_PF)
set check_tolerance $::env(TOLERANCE_NS)
# Pairs of port and clock
set check_inputs $::env(CHECK_INPUTS)
set check_outputs $::env(CHECK_OUTPUTS)

# Launch and capture edges of the path in a report
proc path_edges {text} {
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4} {
    error "view check: no launch and capture edge in\n$text"
  }
  return [list [lindex $edges 1] [lindex $edges 3]]
}

# Output arrivals after the launch edge, and input setup and hold needs against the
# capture edge. Ports have no external delay and clocks no uncertainty, so both phases
# measure the same thing.
proc port_figures {inputs outputs} {
  set figures {}
  foreach {name clock} $outputs {
    foreach side {max min} {
      with_output_to_variable text {report_checks -to [get_ports $name] -path_delay $side -digits 4}
      if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
        error "view check: no $side path to $name"
      }
      lassign [path_edges $text] launch capture
      lappend figures [list $name output_$side [expr {$arrival - $launch}]]
    }
  }
  foreach {name clock} $inputs {
    foreach {side label} {max setup min hold} {
      with_output_to_variable text {report_checks -from [get_ports $name] -path_delay $side -digits 4}
      if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "view check: no $side path from $name"
      }
      lassign [path_edges $text] launch capture
      set relation [expr {$capture - $launch}]
      if {$label eq "setup"} {
        set need [expr {$relation - $slack}]
      } else {
        set need [expr {-$slack - $relation}]
      }
      lappend figures [list $name $label $need]
    }
  }
  return $figures
}

proc port_constraints {inputs outputs load} {
  set_clock_uncertainty 0 [all_clocks]
  foreach {name clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $name]
  }
  foreach {name clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $name]
    set_load $load [get_ports $name]
  }
}

if {$check_phase eq "layout"} {
  source flow/setup.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  port_constraints $check_inputs $check_outputs $check_load
  set figures [port_figures $check_inputs $check_outputs]

  set stream [open $check_dir/layout_figures.txt w]
  puts $stream [join $figures "\n"]
  close $stream

  # Wrapper with the level as one cell, its buses as the layout has them
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $bit $direction]
    } else {
      dict set buses $name {}
      dict set scalars $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    if {[llength $bits] == 0} {
      lappend declarations "  [dict get $scalars $base] $base;"
    } else {
      set indices [lmap bit $bits {lindex $bit 0}]
      set high [tcl::mathfunc::max {*}$indices]
      set low [tcl::mathfunc::min {*}$indices]
      lappend declarations "  [lindex $bits 0 1] \[$high:$low\] $base;"
    }
    lappend connections ".$base\($base\)"
  }
  set stream [open $check_dir/wrapper.v w]
  puts $stream "module ${level}_view ([join [dict keys $buses] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $level u_view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  # Clocks that enter on ports, with their waveforms, and the derates of the constraints.
  # The view's delay arcs carry no derate, so that the level above applies its own, while
  # its checks already hold the derated paths inside.
  write_sdc $check_dir/layout.sdc
  set stream [open $check_dir/layout.sdc]
  set derates [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_timing_derate }]
  close $stream
  if {[llength $derates] == 0} {
    error "view check: the constraints set no derate"
  }
  set stream [open $check_dir/wrapper.sdc w]
  puts $stream [join $derates "\n"]
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] == 1 && [get_ports -quiet [get_full_name [lindex $sources 0]]] ne ""} {
      set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
      puts $stream "create_clock -name [get_name $clock] -period [get_property $clock period] -waveform {$waveform} \[get_ports [get_full_name [lindex $sources 0]]\]"
    }
  }
  close $stream
  puts "view check: $level [llength $figures] figures from the layout"
  exit 0
}

read_liberty $::env(VIEW)
read_verilog $check_dir/wrapper.v
link_design ${level}_view
source $check_dir/wrapper.sdc
# The view's clock tree arcs give the latency only to a propagated clock
set_propagated_clock [all_clocks]
port_constraints $check_inputs $check_outputs $check_load
set figures [port_figures $check_inputs $check_outputs]

set stream [open $check_dir/layout_figures.txt]
set layout_figures [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $layout_figures] != [llength $figures]} {
  error "view check: [llength $layout_figures] layout figures for [llength $figures] of the view"
}

set report [open $::env(REPORT) w]
puts $report [format "%-22s %-11s %9s %9s %9s" port figure layout view difference]
set worst 0.0
foreach layout_figure $layout_figures view_figure $figures {
  lassign $layout_figure name label layout_value
  lassign $view_figure view_name view_label view_value
  if {$name ne $view_name || $label ne $view_label} {
    error "view check: $name $label of the layout against $view_name $view_label of the view"
  }
  set difference [expr {$view_value - $layout_value}]
  set worst [expr {max($worst, abs($difference))}]
  puts $report [format "%-22s %-11s %9.4f %9.4f %+9.4f" $name $label $layout_value $view_value $difference]
}
close $report

set verdict [expr {$worst <= $check_tolerance ? "PASS" : "FAIL"}]
set summary "view check: $level $::env(CORNER), [llength $figures] figures, largest difference [format %.4f $worst] ns, limit $check_tolerance ns, $verdict"
set report [open $::env(REPORT) a]
puts $report "\n$summary"
close $report
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
