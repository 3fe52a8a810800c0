# IHP SG13G2 views, as the sign-off kit reads them
set platform_dir $::env(PLATFORM_DIR)

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite
set row_height 3.78
set site_width 0.48

set cell_libs(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM views carry their own corner names
set sram_corners(slow) slow_1p08V_125C
set sram_corners(typ) typ_1p20V_25C
set sram_corners(fast) fast_1p32V_m55C

set rc_script $platform_dir/setRC.tcl

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
