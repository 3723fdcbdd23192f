set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow fast
foreach {corner libs} {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
} {
    read_liberty -corner $corner $kit/lib/[lindex $libs 0].lib
    read_liberty -corner $corner $sram/lib/[lindex $libs 1].lib
    read_liberty -corner $corner $sram/lib/[lindex $libs 2].lib
}
read_db $::env(SHIFT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# repair in shift mode, after the functional repair of the tree step. Scan inputs, the shift enable and
# the SPI enable feed-through meet hold only against the test clock, and rst_n reaches every register
# through the reset muxes within its 8 ns bound only in test mode. The functional constraints time
# neither.
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
foreach inst [[ord::get_db_block] getInsts] { set before([$inst getName]) 1 }
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)

# the functional repairs that follow would take these out again as buffers that slow a path
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists before([$inst getName])]} continue
    $inst setDoNotTouch 1
    incr added
}
puts "shift repair cells kept: $added"
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(SHIFT_OUT)
