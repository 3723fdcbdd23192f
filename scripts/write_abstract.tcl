set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
set libs [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
} $corner]
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/lib/[lindex $libs 0].lib
read_liberty $sram/lib/[lindex $libs 1].lib
read_liberty $sram/lib/[lindex $libs 2].lib
read_db $::env(ABSTRACT_ODB)

# behind the tree the clocks are propagated and the port budgets follow it
set tree [expr {[info exists ::env(ABSTRACT_TREE)] && $::env(ABSTRACT_TREE)}]
set ::clock_tree_built $tree
read_sdc $::env(ABSTRACT_SDC)
if {$tree} { set_propagated_clock [all_clocks] }
source $kit/setRC.tcl

# parasitics: given per corner, extracted from the routes, or estimated on a placement
set routed [expr {[info exists ::env(ABSTRACT_ROUTED)] && $::env(ABSTRACT_ROUTED)}]
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
} elseif {$routed} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/tdi_core_$corner.spef
    read_spef $out/tdi_core_$corner.spef
} else {
    estimate_parasitics -placement
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/tdi_core.lef
    write_def $out/tdi_core.def
    write_sdc -no_timestamp $out/tdi_core.sdc
}
write_timing_model -cell_name tdi_core -library_name tdi_core_$corner $out/tdi_core_$corner.lib
