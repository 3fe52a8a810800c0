# Memory BIST through the TAP: a clean run, then a stuck cell in each SRAM in turn
source [file join [file dirname [info script]] simulate.tcl]

set options [read_options $argv {out cells srams netlists benches}]
set out [dict get $options out]
file mkdir $out

set files [concat [dict get $options cells] [dict get $options srams] [dict get $options netlists] [dict get $options benches]]
require_files BIST $files
write_file_list $out/files.f $files

# SRAM widths by the BIST numbering: the loop buffer first, then the timing-set SRAMs
set widths {48 48 64 64 64 64 64 64 64 64}

set runs [list clean {}]
for {set k 0} {$k < 10} {incr k} {
  set width [lindex $widths $k]
  set bit [expr {(7 * $k + 3) % $width}]
  set addr [expr {(37 * $k + 11) % 256}]
  set value [expr {$k % 2}]
  lappend runs sram$k [list +stuck_sram=$k +stuck_addr=$addr +stuck_bit=$bit +stuck_value=$value]
}

# Runs one after another
set failed 0
set total 0.0
foreach {name plusargs} $runs {
  set log $out/$name.log
  set seconds [simulate bist_tb $out/files.f $log $plusargs 900]
  set line [verdict $log BIST]
  set planted [log_lines $log {stuck at}]
  if {$seconds < 0 || ![string match "BIST PASS*" $line]} {
    set failed 1
    if {$line eq ""} {
      set line "BIST FAIL: no verdict in $log"
    }
    foreach detail [log_lines $log {^(ERROR|SRAM [0-9]+ (not reported|reported without))}] {
      puts "  $detail"
    }
  } else {
    set total [expr {$total + $seconds}]
  }

  # A stuck-cell run must show the planted cell in the model's own report
  if {$name ne "clean" && [llength $planted] != 1} {
    set failed 1
    set line "BIST FAIL: the models planted [llength $planted] stuck cells, not one"
  }
  puts [format "%-6s %-70s %s" $name $line [expr {$seconds < 0 ? "no run" : "$seconds s"}]]
}

if {$failed} {
  puts "check-bist FAIL"
  exit 1
}
puts "check-bist PASS: ten done flags and no fail when clean, and each planted stuck cell reported on its own SRAM alone ([format %.0f $total] s)"
