# timing as the SDC gives it (uncertainty, 5% derates); clocks propagate once ::clock_tree_built is 1

with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $sdc_messages
source $rc_script
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
  with_output_to_variable setup_findings {check_setup -verbose}
  report_wns > $report
  report_tns >> $report
  report_worst_slack -min >> $report
  set stream [open $report a]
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
