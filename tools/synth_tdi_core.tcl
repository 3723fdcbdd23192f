# words: OUT_DIR SDC RTL_FILES..
set argv [lassign $argv out sdc]
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# technology and libraries, macros last
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# the pads would otherwise serve as buffers; the rest follow the platform
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, so that the register-level checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# optimised flat, counted by module
set_keep_hierarchy -all -across

# unpacked arrays are named bit by bit over the whole array, as the sign-off reads the RTL
read_rtl -top tdi_core -ignore_assertions -arrays registers {*}$argv
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/tdi_core.v
