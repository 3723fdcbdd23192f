# names that match nothing are caught from the log by the make recipe
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# unconstrained endpoints, except a forwarded clock's own port, which is the clock
set forwarded {}
foreach clock [all_clocks] {
    if {[$clock is_generated]} { foreach source [get_property $clock sources] { lappend forwarded [get_full_name $source] } }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set listed 0
set open {}
foreach line [split $report \n] {
    if {[string match "Warning:*unconstrained endpoint*" $line]} { set listed 1; continue }
    if {[string match "Warning:*" $line]} { set listed 0; continue }
    set name [string trim $line]
    if {$listed && $name ne "" && $name ni $forwarded} { lappend open $name }
}
if {[llength $open]} {
    fail "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
} else {
    puts "pass no unconstrained endpoint"
}

# macros: fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro [$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "macro [$inst getName] is off the 5 nm grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro [$inst getName] overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement} message]} { fail "check_placement: $message" }
puts "pass [llength $macros] macros checked"

# supplies: every supply pin on VDD or VSS, and both grids whole
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {$loose < 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
            incr loose
        }
    }
}
if {$loose} { fail "$loose supply pins unconnected" } else { puts "pass every supply pin on VDD or VSS" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "power grid $net: $message" } else { puts "pass grid $net connected" }
}

if {$failures} {
    puts "PLACED CHECK FAILED: $failures"
    exit 1
}
puts "PLACED CHECK PASSED"
