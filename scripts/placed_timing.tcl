set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set libs [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
} $corner]

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/lib/[lindex $libs 0].lib
read_liberty $sram/lib/[lindex $libs 1].lib
read_liberty $sram/lib/[lindex $libs 2].lib
read_db $::env(TIMING_ODB)
# behind the tree the port budgets count from the built clock arrivals
set tree [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]
set ::clock_tree_built $tree
read_sdc $::env(TIMING_SDC)
if {$tree} { set_propagated_clock [all_clocks] }
source $kit/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} elseif {$tree && [grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# electrical repair, which the placed database lacks until the flow's next step
if {$::env(TIMING_REPAIR)} {
    repair_design
    estimate_parasitics -placement
}

report_worst_slack -max -digits 3 > $out.setup_wns
report_tns -max -digits 3 > $out.setup_tns
report_worst_slack -min -digits 3 > $out.hold_wns
report_tns -min -digits 3 > $out.hold_tns
check_setup -verbose > $out.check_setup
report_checks -path_delay max -group_path_count 40 -format end > $out.ends
report_checks -path_delay min -group_path_count 60 -format end > $out.hold_ends
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 3 > $out.hold_paths
report_checks -path_delay max -group_path_count 6 -fields {fanout capacitance slew} -digits 3 > $out.paths
report_failing_paths -format tsv -slack_max 0 -file $out.failing.tsv
