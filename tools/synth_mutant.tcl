# Synthesis of one mutant of the partition for its equivalence job:
# gatesyn tools/synth_mutant.tcl DESIGN OUT_DIR
lassign $argv design out_dir
set_thread_count $::env(SYNTH_THREADS)

read_liberty $::env(SYNTH_LIBS)
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SYNTH_LEFS)

read_rtl -top fmt_part $design

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
remove_ports scan_out

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/synth.v
