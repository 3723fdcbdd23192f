set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set margin 0.4
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(SRAM_ODB)
read_sdc $::env(SRAM_SDC)
source $kit/setRC.tcl
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
    read_spef $::env(SRAM_SPEF)
} else {
    estimate_parasitics -placement
}

# pin groups that carry the function; those that must be timed come first
set groups {
    RM_IHPSG13_2P_512x32_c2_bm_bist {
        timed {A_ADDR A_DIN B_ADDR B_DOUT}
        control {A_BM A_MEN A_WEN A_REN B_MEN B_REN}
    }
    RM_IHPSG13_1P_512x64_c2_bm_bist {
        timed {A_ADDR A_DIN A_DOUT}
        control {A_BM A_MEN A_WEN A_REN}
    }
}

set failures 0
puts [format "%-44s %-8s %10s  %s" macro pins slack verdict]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    foreach kind {timed control} {
        foreach group [dict get $groups $master $kind] {
            set worst ""
            foreach pin [get_pins -quiet "[string map {\\ {}} $name]/${group}*"] {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} { set worst $slack }
            }
            if {$worst eq ""} {
                set verdict [expr {$kind eq "timed" ? "FAIL, no timed path" : "constant"}]
                if {$kind eq "timed"} { incr failures }
                puts [format "%-44s %-8s %10s  %s" $name $group - $verdict]
                continue
            }
            set verdict [expr {$worst >= $margin ? "pass" : "FAIL, under $margin ns"}]
            if {$worst < $margin} { incr failures }
            puts [format "%-44s %-8s %10.3f  %s" $name $group $worst $verdict]
        }
    }
}
if {$failures} {
    puts "SRAM PATHS FAILED: $failures pin groups"
    exit 1
}
puts "SRAM PATHS PASSED: every group keeps $margin ns"
