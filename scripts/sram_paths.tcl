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

# behind the tree the clocks are propagated and the port budgets follow it
set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm A_CLK] getNet]
    if {$net ne "NULL" && [$net getName] ne "core_clk"} { set tree 1 }
}
set ::clock_tree_built $tree
read_sdc $::env(SRAM_SDC)
if {$tree} { set_propagated_clock [all_clocks] }
source $kit/setRC.tcl
if {[info exists ::env(SRAM_CASE)] && $::env(SRAM_CASE) ne ""} { source $::env(SRAM_CASE) }
set spef [expr {[info exists ::env(SRAM_SPEF)] ? $::env(SRAM_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "SRAM PATHS FAILED: cannot read the parasitics $spef"
        exit 1
    }
    read_spef $spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# with an extraction, every net on a macro pin must carry its parasitics, or the layout and the SPEF
# differ
if {$spef ne ""} {
    source [file join [file dirname [info script]] unannotated_nets.tcl]
    if {[catch {unannotated_loaded_nets $::env(SRAM_ANNOTATION)} unannotated]} {
        puts "SRAM PATHS FAILED: $unannotated"
        exit 1
    }
    set macro_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/*"] {
            foreach net [get_nets -quiet -of_objects $pin] { dict set macro_nets [get_full_name $net] 1 }
        }
    }
    if {![dict size $macro_nets]} {
        puts "SRAM PATHS FAILED: no nets found on macro pins"
        exit 1
    }
    set bare 0
    foreach entry $unannotated {
        lassign $entry name net
        if {$net eq "" || [dict exists $macro_nets $net]} {
            puts "unannotated [expr {$net eq "" ? "driver" : $net}], driven by $name"
            incr bare
        }
    }
    if {$bare} {
        puts "SRAM PATHS FAILED: $bare nets on macro pins have no parasitics in $spef"
        exit 1
    }
    puts "parasitics: $spef, every net on a macro pin annotated"
}

# clock lead of each macro on its capture flops, the registers that its data outputs reach through
# buffers alone
proc passes {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc capture_flops {inst} {
    set flops {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [string match "*DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[$cell findITerm CLK] ne "NULL"} {
                lappend flops $cell
            } elseif {[passes $cell]} {
                foreach out [$cell getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
            }
        }
    }
    return $flops
}
proc clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    expr {[string is double -strict $value] ? $value : ""}
}

# pin groups that carry the function, timed ones first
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
set least {}
puts [format "%-44s %-8s %10s  %s" macro pins slack verdict]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set flops [capture_flops $inst]
    set sum 0.0
    set count 0
    foreach flop $flops {
        set arrival [clock_arrival [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"]]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    set macro_arrival [clock_arrival [get_pins "$name/A_CLK"]]
    if {!$count || $macro_arrival eq ""} {
        puts [format "%-44s %-8s %10s  %s" $name lead - "FAIL, no clock arrival at the macro or its [llength $flops] capture flops"]
        incr failures
    } else {
        set lead [expr {$sum / $count - $macro_arrival}]
        puts [format "%-44s %-8s %10.3f  %s" $name lead $lead "clock at the macro ahead of the mean of $count capture flops"]
    }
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
            set key "$master $group"
            if {![dict exists $least $key] || $worst < [lindex [dict get $least $key] 0]} { dict set least $key [list $worst $name] }
        }
    }
}
# least slack of each pin group over the macros of its kind
puts ""
puts [format "%-44s %-8s %10s  %s" "least of" pins slack macro]
dict for {key entry} $least {
    lassign $key master group
    lassign $entry worst name
    puts [format "%-44s %-8s %10.3f  %s" $master $group $worst $name]
}
if {$failures} {
    puts "SRAM PATHS FAILED: $failures pin groups"
    exit 1
}
puts "SRAM PATHS PASSED: every group keeps $margin ns"
