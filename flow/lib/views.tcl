# the kit's views as the open flow's platform packs them, which sign-off reads too
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set ::kit(site) CoreSite
set ::kit(site_width) 0.48
set ::kit(row_height) 3.78
set ::kit(tech_lef) $platform_dir/lef/sg13g2_tech.lef
set ::kit(cell_lef) $platform_dir/lef/sg13g2_stdcell.lef
set ::kit(sram) RM_IHPSG13_1P_512x64_c2_bm_bist
set ::kit(sram_lef) $platform_dir/lef/$::kit(sram).lef
set ::kit(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $platform_dir/lib/$::kit(sram)_slow_1p08V_125C.lib]
set ::kit(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $platform_dir/lib/$::kit(sram)_fast_1p32V_m55C.lib]
set ::kit(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $platform_dir/lib/$::kit(sram)_typ_1p20V_25C.lib]
set ::kit(rc) $platform_dir/setRC.tcl
set ::kit(rcx) $platform_dir/rcx_patterns.rules

# Sign-off extracts once with these via resistances (ohms) and times the slow and fast corners on
# that extraction with every capacitance scaled, resistance as extracted.
set ::kit(via_resistance) {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::kit(corner_capacitance) {slow 1.12 fast 0.88}

# clock gates come from the RTL only, scan flops are swapped in after the floorplan
set ::kit(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1}
set ::kit(dont_use_synthesis) [concat $::kit(dont_use) {sg13g2_sdf* sg13g2_dlygate*}]
set ::kit(tie_high) {sg13g2_tiehi L_HI}
set ::kit(tie_low) {sg13g2_tielo L_LO}
