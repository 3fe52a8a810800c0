# setup timing at the slow corner with ideal clocks, as the SDC gives it (uncertainty, 5% derates)

with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $sdc_messages
source $rc_script

# The stage fails on a constraint that matches nothing or on a check_setup finding, unless
# STRICT_CONSTRAINTS is 0; the report is written either way.
proc report_placed_timing {stage} {
  estimate_parasitics -placement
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
  puts [format "timing: %s WNS %.3f ns, TNS %.3f ns" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]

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
