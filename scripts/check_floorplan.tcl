set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} { source $::env(CHECK_CASE) }

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc um {value} { expr {$value / $::units} }
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} { puts "pass $text" }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline of the partition, and starting utilization of the synthesized cells and macros
set outline 1943.985
set planned 52
if {[um [$die dx]] != $outline || [um [$die dy]] != $outline} {
    fail [format "outline %.3f x %.3f um is not %.3f um square" [um [$die dx]] [um [$die dy]] $outline]
} else {
    pass [format "outline %.3f um square" $outline]
}
set start [expr {100.0 * $::env(SYNTH_AREA) / $core_area}]
if {abs($start - $planned) > 1.0} {
    fail [format "starting utilization %.2f%% is not %d%% within 1 point" $start $planned]
} else {
    pass [format "starting utilization %.2f%% (synthesized %.0f um2 over a core of %.0f um2)" $start $::env(SYNTH_AREA) $core_area]
}

# macros: kinds, rows and orientations
set banks {}
set history {}
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        regexp {\[(\d+)} [$inst getName] -> index
        dict set banks $index $inst
    } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend history $inst
    } elseif {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}
if {[dict size $banks] != 8 || [llength $history] != 1} {
    fail "macros: [dict size $banks] banks and [llength $history] history macros, not 8 and 1"
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}

set before $failures
set macros [concat [dict values $banks] $history]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "[$inst getName] is off the 5 nm grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# rows A to D from the north: banks 0 and 1 R0, 2 and 3 MX, 4 and 5 R0, 6 and 7 MX, even ones west
set previous_top ""
foreach {row orientation} {0 R0 1 MX 2 R0 3 MX} {
    set west [dict get $banks [expr {2 * $row}]]
    set east [dict get $banks [expr {2 * $row + 1}]]
    foreach inst [list $west $east] {
        if {[$inst getOrient] ne $orientation} { fail "[$inst getName] is [$inst getOrient], not $orientation" }
    }
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} { fail "banks [expr {2 * $row}] and [expr {2 * $row + 1}] are not in one row" }
    if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} { fail "bank [expr {2 * $row}] is not west of bank [expr {2 * $row + 1}]" }
    if {$previous_top ne "" && [[$west getBBox] yMax] > $previous_top} { fail "row $row is not below row [expr {$row - 1}]" }
    set previous_top [[$west getBBox] yMin]
}
set channel [um [expr {[[[dict get $banks 1] getBBox] xMin] - [[[dict get $banks 0] getBBox] xMax]}]]
if {abs($channel - 40.0) > 0.5} { fail [format "centre channel is %.2f um, not 40" $channel] }
set spine_1 [um [expr {[[[dict get $banks 0] getBBox] yMin] - [[[dict get $banks 2] getBBox] yMax]}]]
set spine_2 [um [expr {[[[dict get $banks 4] getBBox] yMin] - [[[dict get $banks 6] getBBox] yMax]}]]
set history_inst [lindex $history 0]
if {[$history_inst getOrient] ne "MX"} { fail "history macro is [$history_inst getOrient], not MX" }
if {[[$history_inst getBBox] yMin] != [$core yMin]} { fail "history macro is not flush with the south edge of the core" }
if {$failures == $before} { pass [format "macros: channel %.2f um, spines %.2f and %.2f um, history %s on the south edge" $channel $spine_1 $spine_2 [$history_inst getOrient]] }

# keep-outs of 20 um round every macro, open on the banks' channel side
set halo [expr {20.0 * $units}]
set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    if {$inst ne $history_inst} {
        if {[$box xMax] < $core_mid} { set x1 [$box xMax] } else { set x0 [$box xMin] }
    }
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        set cx [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set cy [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
            if {$intruders < 5} { puts "  [$cell getName] at [format {%.1f %.1f} [um $cx] [um $cy]] is inside the keep-out of [$inst getName]" }
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders cells inside the 20 um keep-outs" } else { pass "keep-outs: no cell within 20 um of a macro" }

# pins on the edge that faces their pad
set wrong 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[string match pix_* $name]} {
        set side west
    } elseif {[string match out_* $name]} {
        set side east
    } else {
        set side north
    }
    set pin_box [$term getBBox]
    set found [expr {[$pin_box xMin] <= [$die xMin] ? "west" : [$pin_box xMax] >= [$die xMax] ? "east" : [$pin_box yMax] >= [$die yMax] ? "north" : "south or inside"}]
    if {$found ne $side} {
        fail "pin $name is on the $found edge, not $side"
        incr wrong
    }
}
set clock_x [um [expr {[[[$block findBTerm core_clk] getBBox] xMin] - ([$die xMin] + [$die xMax]) / 2}]]
if {abs($clock_x) > 5.0} { fail [format "core_clk is %.1f um off the middle of the north edge" $clock_x] }
if {!$wrong} { pass "pins: sensor west, sort controller east, host and control north, core_clk in the middle" }

# routing layers
set before $failures
set top [[ord::get_db_tech] findLayer Metal5]
if {$::env(MIN_ROUTING_LAYER) ne "Metal1" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal1 to Metal5"
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$term getSigType] in {POWER GROUND}}]
            if {$supply && $layer ne "TopMetal1"} { fail "supply pin [$term getName] on $layer, not TopMetal1" }
            if {!$supply && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} { fail "pin [$term getName] on $layer, above Metal5" }
        }
    }
}
if {$failures == $before} { pass "layers: signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply pins on TopMetal1" }

# scan flops only, the chains are traced and checked by make scan-chains
set plain 0
set scan 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_dfrbp} $master]} { incr plain }
    if {[regexp {^sg13g2_sdfrbp} $master]} { incr scan }
}
if {$plain} { fail "$plain flops are not scan flops" } else { pass "scan: $scan scan flops, none plain" }

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
