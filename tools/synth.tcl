# Synthesis of one level at the slow corner:
# gatesyn tools/synth.tcl TOP SDC OUT_DIR BLACK_BOXES FILE_LIST..
set file_lists [lassign $argv top sdc out_dir boxes]
set_thread_count $::env(SYNTH_THREADS)

# Libraries and layers
read_liberty $::env(SYNTH_LIBS)
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SYNTH_LEFS)

# Sources from the file lists, paths from the repository root; a file that two lists
# name is read once
set files {}
set includes {}
foreach file_list $file_lists {
  set list_file [open $file_list]
  foreach line [split [read $list_file] \n] {
    regsub {(//|#).*} $line {} line
    foreach word $line {
      if {[regexp {^\+incdir\+(.+)$} $word -> folders]} {
        foreach folder [split [string trimright $folders +] +] {
          lappend includes -include $folder
        }
      } elseif {$word ni $files} {
        lappend files $word
      }
    }
  }
  close $list_file
}
read_rtl -top $top {*}$includes $files

# Hardened blocks stay black boxes
foreach module $boxes {
  read_rtl -blackbox $module
}

# Registers keep their names and polarity for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register-bank clock gates on the kit gate with a test enable
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/synth.v

# Reports
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_register_record $out_dir/synth_registers.tsv

# Cell counts of this level alone; logic cells leave out buffers and ties
set cells 0
set logic_cells 0
set usage [open $out_dir/synth_cells.txt]
foreach line [split [read $usage] \n] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+((sg13g2|RM_IHPSG13)_\w+)$} $line -> count cell]} {
    incr cells $count
    if {![regexp {^sg13g2_(buf|tie)} $cell]} {
      incr logic_cells $count
    }
  }
}
close $usage

set registers 0
set gated 0
set record [open $out_dir/synth_registers.tsv]
foreach line [split [read $record] \n] {
  if {[lindex [split $line \t] 1] eq "kept"} {
    incr registers
    if {[string match {*behind the clock gate*} $line]} {
      incr gated
    }
  }
}
close $record

set counts [open $out_dir/synth_counts.txt w]
puts $counts "cells $cells"
puts $counts "logic_cells $logic_cells"
puts $counts "registers $registers"
puts $counts "gated_registers $gated"
puts $counts "worst_slack_ns [format %.3f [worst_slack]]"
close $counts
