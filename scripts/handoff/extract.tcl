# Parasitics of a routed level at the sign-off corners: the kit's rules at nominal, with
# ground and coupling capacitance 12% higher at the slow corner and 12% lower at the fast
# one, as sign-off times them. Resistance stays nominal at all three.

set level $::env(LEVEL)
source flow/kit.tcl
source $::env(SETTINGS_DIR)/$level.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $design(srams) {
  read_lef $platform_dir/lef/$master.lef
}
foreach block $design(blocks) {
  read_lef $::env(BLOCKS_DIR)/$block/$block.lef
}
read_def $::env(DEF)

extract_parasitics -ext_model_file $platform_dir/$route(rcx_rules)

# Each factor scales the extracted values, not those of the corner before
foreach {corner factor} $::env(SPEF_CORNERS) {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(SPEF_PREFIX)$corner.spef
  puts "extract: $level $corner, capacitance x$factor"
}
