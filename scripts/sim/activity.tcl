# Gate-level runs of the testbench, with the window each run measures kept for power
source [file join [file dirname [info script]] simulate.tcl]

set options [read_options $argv {out power cells srams netlists benches runs period seed}]
set out [dict get $options out]
set power [dict get $options power]
set period [require_period ACTIVITY [dict get $options period]]
set plusargs [expr {[dict exists $options plusargs] ? [dict get $options plusargs] : {}}]
file mkdir $out $power

set files [concat [dict get $options cells] [dict get $options srams] [dict get $options netlists] [dict get $options benches]]
require_files ACTIVITY $files
write_file_list $out/files.f $files
set cutter [file join [file dirname [info script]] vcd_window.py]

set failed 0
foreach run [dict get $options runs] {
  set log $out/$run.log
  set dump $out/$run.full.vcd
  file delete -force $dump $power/$run.vcd $power/$run.window.txt
  puts "activity run $run"
  set seconds [simulate fmt_tb $out/files.f $log [concat [list +test=$run +seed=[dict get $options seed] +period_ns=$period] $plusargs] 7200 $dump]
  set line [verdict $log BENCH]
  set start ""
  set end ""
  foreach figure [log_lines $log "^FIGURE ${run}_(start|end)_ns "] {
    lassign $figure - name value
    set [expr {[string match *_start_ns $name] ? "start" : "end"}] $value
  }
  if {$seconds < 0 || $line ne "BENCH PASS" || $start eq "" || $end eq ""} {
    foreach error [lrange [log_lines $log {^ERROR}] 0 9] {
      puts "  $error"
    }
    if {$line ne "BENCH PASS"} {
      puts "  ACTIVITY FAIL: $run ended with '[expr {$line eq "" ? "no verdict" : $line}]'"
    } else {
      puts "  ACTIVITY FAIL: $run printed no window"
    }
    set failed 1
    file delete -force $dump
    continue
  }

  set size [format %.2f [expr {[file size $dump] / 1e9}]]
  if {[catch {exec python3 $cutter $dump $power/$run.vcd $start $end} message]} {
    puts "  ACTIVITY FAIL: $run window $start to $end ns not cut from the dump: $message"
    set failed 1
    file delete -force $dump
    continue
  }
  file delete -force $dump

  # The power analysis reads the design under fmt_tb/dut
  set in [open $power/$run.vcd]
  set stack {}
  set found 0
  while {!$found && [gets $in line] >= 0 && ![string match {$enddefinitions*} $line]} {
    if {[regexp {^\$scope \S+ (\S+) } $line - name]} {
      lappend stack $name
      set found [expr {$stack eq {fmt_tb dut}}]
    } elseif {[string match {$upscope*} $line]} {
      set stack [lrange $stack 0 end-1]
    }
  }
  close $in
  if {!$found} {
    puts "  ACTIVITY FAIL: $power/$run.vcd has no scope fmt_tb/dut"
    file delete -force $power/$run.vcd
    set failed 1
    continue
  }

  set window [open $power/$run.window.txt w]
  puts $window "run $run"
  puts $window "start_ns $start"
  puts $window "end_ns $end"
  puts $window "clock_period_ns $period"
  puts $window "scope fmt_tb/dut"
  close $window
  set cycles [format %.0f [expr {($end - $start) / $period}]]
  puts "  BENCH PASS in $seconds s; window $start to $end ns ($cycles core cycles) from a $size GB dump"
  puts "  $power/$run.vcd ([format %.1f [expr {[file size $power/$run.vcd] / 1e6}]] MB)"
}

if {$failed} {
  puts "activity FAIL"
  exit 1
}
puts "activity PASS: [join [dict get $options runs] {, }] dumped for power"
