set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(ECO_OUT)
define_corners slow fast
foreach {corner libs} {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
} {
    read_liberty -corner $corner $kit/lib/[lindex $libs 0].lib
    read_liberty -corner $corner $sram/lib/[lindex $libs 1].lib
    read_liberty -corner $corner $sram/lib/[lindex $libs 2].lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

proc extracted {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $name
    read_spef $name
}

extracted $out.before.spef
puts "before: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.before.limits

# with ECO_REPAIR empty the round only times the layout, and fails on a miss
if {$::env(ECO_REPAIR) eq ""} {
    report_checks -path_delay min -group_path_count 20 -format end > $out.hold.rpt
    report_checks -path_delay max -group_path_count 20 -format end > $out.setup.rpt
    if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
        puts "ECO CHECK FAILED: $::env(ECO_SDC) misses setup or hold"
        exit 1
    }
    exit
}

# the base's cells are neither resized nor moved: repair may size the patch's own cells and add buffers
set base {}
set list [open $::env(ECO_BASE_CELLS)]
while {[gets $list name] >= 0} { dict set base $name 1 }
close $list
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
        lappend held $inst
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts "held: [llength $held] cells of the base"

remove_fillers
global_route -start_incremental
# the margins cover the sign-off's slow-corner extraction at 1.12 times the rules' capacitance
if {"design" in $::env(ECO_REPAIR)} { repair_design -slew_margin 20 -cap_margin 20 }
if {"keep_hold" in $::env(ECO_REPAIR)} {
    set_dont_touch [get_cells hold*]
}
if {"setup" in $::env(ECO_REPAIR) && "hold" ni $::env(ECO_REPAIR)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning
} elseif {"setup" in $::env(ECO_REPAIR)} {
    repair_timing -setup_margin 0.5 -hold_margin $::env(HOLD_SLACK_MARGIN)
} elseif {"hold" in $::env(ECO_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
foreach inst $held { $inst setPlacementStatus LOCKED }
detailed_placement
check_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -verbose 1
check_antennas
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
check_placement
global_connect

extracted $out.after.spef
puts "after: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.after.limits
report_checks -path_delay min -group_path_count 10 -format end > $out.hold.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out.setup.rpt
write_db $out.odb
