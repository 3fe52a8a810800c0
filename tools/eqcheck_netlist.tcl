# Netlist of a placed database for the equivalence check, without the scan outputs,
# which the RTL reference leaves out as well
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(OUTPUT_VERILOG)
