# Netlist and estimated parasitics of a placed level, for the own checks before routing

source flow/kit.tcl
source $::env(SETTINGS_DIR)/$::env(LEVEL).tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $design(srams) {
  read_lef $platform_dir/lef/$master.lef
}
foreach block $design(blocks) {
  read_lef $::env(BLOCKS_DIR)/$block/$block.lef
}

read_liberty $cell_libs(slow)
foreach master $design(srams) {
  read_liberty $platform_dir/lib/${master}_$sram_corners(slow).lib
}
foreach block $design(blocks) {
  read_liberty $::env(BLOCKS_DIR)/$block/${block}_slow.lib
}

read_def $::env(DEF)
source $rc_script

# The same estimate stands for every corner, because placement gives no corner of its own
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog $::env(NETLIST_OUT)
