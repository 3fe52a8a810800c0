# Four-state reset check of fmt_top on the RTL and the netlist
source [file join [file dirname [info script]] simulate.tcl]

set options [read_options $argv {out cells srams rtl netlists benches period}]
set out [dict get $options out]
set period [require_period XPROP [dict get $options period]]
set sequences [expr {[dict exists $options resets] ? [dict get $options resets] : {together shortest}}]
file mkdir $out

set failed 0
foreach {view design} [list rtl [dict get $options rtl] netlist [dict get $options netlists]] {
  set files [concat [dict get $options cells] [dict get $options srams] $design [dict get $options benches]]
  require_files XPROP $files
  file mkdir $out/$view
  write_file_list $out/$view/files.f $files

  foreach resets $sequences {
    set log $out/$view/$resets.log
    puts "xprop on the $view, resets $resets"
    set seconds [simulate xprop_tb $out/$view/files.f $log [list +resets=$resets +period_ns=$period] 600]
    set line [verdict $log XPROP]
    foreach error [lrange [log_lines $log {^ERROR}] 0 19] {
      puts "  $error"
    }

    # An SRAM clock edge with unknown controls is allowed only before the resets have acted
    set watched_from ""
    foreach started [log_lines $log {outputs watched from}] {
      regexp {outputs watched from ([0-9.]+) ns} $started - watched_from
    }
    foreach report [log_lines $log {unknown controls, the last at}] {
      regexp {^SRAM (\d+) .*the last at ([0-9.]+) ns} $report - sram last
      if {$watched_from eq "" || $last >= $watched_from} {
        puts "  ERROR: SRAM $sram has a clock edge with unknown controls at $last ns, after the resets acted"
        if {[string match "XPROP PASS*" $line]} {
          set line "XPROP FAIL: SRAM controls unknown after reset"
        }
      }
    }

    if {$seconds < 0 || ![string match "XPROP PASS*" $line]} {
      if {$line eq ""} {
        set line "XPROP FAIL: no verdict in $log"
      }
      set failed 1
    }
    puts "  $line ([expr {$seconds < 0 ? "no run" : "$seconds s"}])"
  }
}

if {$failed} {
  puts "check-xprop FAIL"
  exit 1
}
puts "check-xprop PASS: no control output of fmt_top is unknown after reset, on the RTL and the netlist"
