# timing as the SDC gives it (uncertainty, 5% derates); clocks propagate once ::clock_tree_built is 1

# Modes: the functional SDC, then each of MODE_SDC_FILES (scan shift and capture) as a
# mode named by the end of its file name, timed at the stage's corners in scenes of its
# own. Repairs then see every mode, so hold in the test clock's capture is repaired too.
# The procedure runs again after the tree, when port budgets follow it. A stage that
# reads its constraints twice sets functional_only for the first reading (see cts.tcl).
proc read_modes {} {
  set ::sdc_messages ""
  set ::modes [list func]
  set_mode func
  with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
  append ::sdc_messages $messages
  if {[info exists ::env(MODE_SDC_FILES)] && !([info exists ::functional_only] && $::functional_only)} {
    foreach file $::env(MODE_SDC_FILES) {
      set mode [lindex [split [file rootname [file tail $file]] _] end]
      lappend ::modes $mode

      # A new mode is read once before its scenes are made, because switching to a mode
      # without a scene takes the current scene away from its own mode. The second
      # reading finds the mean clock arrival in the mode's own scenes.
      if {$mode ni [lmap known [get_modes] {get_name $known}]} {
        with_output_to_variable messages {read_sdc -mode $mode $file}

        # With one corner the functional mode has the default scene, which the first new
        # scene would replace, so it gets a scene of its own first.
        if {[lmap scene [get_scenes] {get_name $scene}] eq "default"} {
          define_scene $::corner -mode func -liberty $::corner_libs($::corner)
        }
        foreach library_corner $::corners {
          define_scene ${mode}_$library_corner -mode $mode -liberty $::corner_libs($library_corner)
        }
      }
      with_output_to_variable messages {read_sdc -mode $mode $file}
      append ::sdc_messages $messages
    }
  }
  foreach mode $::modes {
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

read_modes
puts -nonewline $sdc_messages
source $rc_script

# Clock arrival at every register and macro clock pin of the core clocks, latest first
proc report_insertion {file} {
  set arrivals {}
  set pins {}
  foreach clock [get_clocks -quiet clk_*] {
    lappend pins {*}[all_registers -rise_clock $clock -clock_pins]
  }
  foreach pin [lsort -unique $pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
  }
  set arrivals [lsort -real -decreasing -index 1 $arrivals]
  set stream [open $file w]
  if {[llength $arrivals] > 0} {
    puts $stream [format "insertion: %d clock pins, latest %.3f ns at %s, earliest %.3f ns at %s" [llength $arrivals] \
      [lindex $arrivals 0 1] [lindex $arrivals 0 0] [lindex $arrivals end 1] [lindex $arrivals end 0]]
    puts [format "insertion: latest %.3f ns, earliest %.3f ns" [lindex $arrivals 0 1] [lindex $arrivals end 1]]
  }
  foreach item $arrivals {
    puts $stream [format "%.3f %s" [lindex $item 1] [lindex $item 0]]
  }
  close $stream
}

# The stage fails on a constraint that matches nothing or on a check_setup finding, unless
# STRICT_CONSTRAINTS is 0; the report is written either way.
proc report_placed_timing {stage {parasitics -placement}} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics $parasitics
  }
  set report $::results/logs/${stage}_timing.rpt
  set setup_findings ""
  foreach mode $::modes {
    set_mode $mode
    with_output_to_variable findings {check_setup -verbose}
    append setup_findings $findings
  }
  set_mode func
  report_wns > $report
  report_tns >> $report
  report_worst_slack -min >> $report
  set stream [open $report a]
  foreach scene [get_scenes] {
    puts $stream [format "scene %s: WNS %.3f ns, hold %.3f ns" [get_name $scene] \
      [sta::worst_slack -max -scene [get_name $scene]] [sta::worst_slack -min -scene [get_name $scene]]]
  }
  puts $stream "check_setup:\n$setup_findings"
  puts $stream "constraints as read:\n$::sdc_messages"
  close $stream
  report_check_types -max_slew -max_capacitance -max_fanout >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  puts [format "timing: %s WNS %.3f ns, TNS %.3f ns, hold %.3f ns" $stage [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min]]

  # Inputs that drive nothing (the AXI address's byte offset) can be listed as
  # unconstrained endpoints once clocks are propagated; they are left out.
  set kept {}
  foreach line [split $setup_findings "\n"] {
    set name [string trim $line]
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      continue
    }
    lappend kept $line
  }
  if {[llength [lsearch -all -inline -regexp $kept {^\s+\S}]] == 0} {
    set setup_findings ""
  }

  set problems {}
  if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $::sdc_messages]} {
    lappend problems "a constraint matches nothing"
  }
  if {[string trim $setup_findings] ne ""} {
    lappend problems "check_setup is not clean"
  }
  if {[llength $problems] > 0} {
    puts "timing: $stage: [join $problems {, }] (see $report)"
    if {$::env(STRICT_CONSTRAINTS)} {
      error "timing: $stage: [join $problems {, }]"
    }
  }
}
