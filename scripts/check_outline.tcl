# Every shape of a routed level inside its outline: supply and signal wires, vias, pins
# and instances of the DEF; exits 1 if one reaches past the die.
# Environment: LEVEL, DEF, PLATFORM_DIR, BLOCKS_DIR.

set level $::env(LEVEL)
source flow/kit.tcl
source $::env(SETTINGS_DIR)/$level.tcl
source scripts/outline.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $design(srams) {
  read_lef $platform_dir/lef/$master.lef
}
foreach block_name $design(blocks) {
  read_lef $::env(BLOCKS_DIR)/$block_name/$block_name.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set outside [outline_report $block]
if {[llength $outside] > 0} {
  puts "check_outline: $level DEF FAILED, past the outline: $outside"
  exit 1
}
puts "check_outline: $level DEF passed"
exit 0
