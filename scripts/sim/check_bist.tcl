# Memory BIST through the TAP: a clean run, a stuck cell in each SRAM in turn, and a run
# aborted by trst_n before a clean one
source [file join [file dirname [info script]] simulate.tcl]

set options [read_options $argv {out cells srams netlists benches abort_cycles period}]
set out [dict get $options out]
set period [require_period BIST [dict get $options period]]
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

set abort_cycles [dict get $options abort_cycles]
if {![string is integer -strict $abort_cycles] || $abort_cycles < 1} {
  puts "BIST FAIL: -abort_cycles $abort_cycles"
  exit 1
}
lappend runs abort [list +abort_cycles=$abort_cycles]

# March C- writes or reads every word ten times
set march_operations [expr {10 * 256}]
set element_ends {256 768 1280 1792 2304 2560}

# Every SRAM model reports where A_BIST_EN switched and how many BIST operations it saw.
# Each run must leave the BIST port once after a whole March, and the abort run must
# leave it once before, in mid-March.
proc check_ports {log name} {
  set problems {}
  set counts [dict create]
  foreach line [log_lines $log {^SRAM [0-9]+: BIST port left at}] {
    regexp {^SRAM (\d+): BIST port left at [0-9.]+ ns after (\d+) operations} $line - sram operations
    dict lappend counts $sram $operations
  }
  set entries [llength [log_lines $log {^SRAM [0-9]+: BIST port entered at}]]
  set ends [log_lines $log {^SRAM [0-9]+: A_BIST_EN ends at 0$}]
  foreach line [log_lines $log {with a memory enable high}] {
    lappend problems $line
  }
  if {[llength $ends] != 10} {
    lappend problems "[llength $ends] of 10 SRAMs end with A_BIST_EN low"
  }
  set expected [expr {$name eq "abort" ? "partial $::march_operations" : $::march_operations}]
  set aborted_at {}
  for {set sram 0} {$sram < 10} {incr sram} {
    set seen [expr {[dict exists $counts $sram] ? [dict get $counts $sram] : {}}]
    if {$name eq "abort" && [llength $seen] == 2 && [lindex $seen 0] > 0 && [lindex $seen 0] < $::march_operations} {
      lappend aborted_at [lindex $seen 0]
      set seen [lreplace $seen 0 0 partial]
    }
    if {$seen ne $expected} {
      if {[llength $seen] == 0} {
        lappend problems "SRAM $sram never left its BIST port"
      } else {
        lappend problems "SRAM $sram left its BIST port after [join $seen {, }] operations, expected [join $expected {, }]"
      }
    }
  }
  if {[llength $problems] == 0 && $entries != 10 * [llength $expected]} {
    lappend problems "$entries BIST port entries, expected [expr {10 * [llength $expected]}]"
  }
  return [list $problems [lsort -unique $aborted_at]]
}

# Runs one after another
set failed 0
set total 0.0
foreach {name plusargs} $runs {
  set log $out/$name.log
  set seconds [simulate bist_tb $out/files.f $log [concat $plusargs +bist_switches +period_ns=$period] 900]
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
  if {[string match sram* $name] && [llength $planted] != 1} {
    set failed 1
    set line "BIST FAIL: the models planted [llength $planted] stuck cells, not one"
  }
  if {$seconds >= 0} {
    lassign [check_ports $log $name] problems aborted_at
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if {[llength $problems]} {
      set failed 1
      set line "BIST FAIL: the SRAMs' BIST ports were not entered and left as they should"
    }
    if {$name eq "abort" && [llength $aborted_at] == 1} {
      set element [llength [lmap end $element_ends {expr {$aborted_at >= $end ? 1 : [continue]}}]]
      set ordinal [lindex {first second third fourth fifth sixth} $element]
      set abort_note "aborted after $aborted_at of $march_operations operations, in the $ordinal of six March elements"
    }
  }
  puts [format "%-6s %-70s %s" $name $line [expr {$seconds < 0 ? "no run" : "$seconds s"}]]
}
if {[info exists abort_note]} {
  puts "abort run: $abort_note, then a timing-set access and a whole run"
}

if {$failed} {
  puts "check-bist FAIL"
  exit 1
}
puts "check-bist PASS: ten done flags and no fail when clean, each planted stuck cell reported on its own SRAM\
  alone, and a run aborted by trst_n left no done flag and was followed by a clean one ([format %.0f $total] s)"
