set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
# every SRAM gets one buffer of its own that clocks it ahead of its capture flops by SRAM_CLOCK_LEAD. The
# read path gains that much, and the macro's input hold of up to 1 ns needs that much less padding.
set ::macro_lead $::env(SRAM_CLOCK_LEAD)
set ::tap_tolerance 0.06

proc tree_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { return "" }
    return $value
}

proc sta_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [tree_arrival $pin]
        if {$value eq ""} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

# register and latch clock pins below a net
proc tree_sinks {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master] || [string match "sg13g2_slgcp*" $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    return $pins
}

# clock pins of the macro's capture flops
proc capture_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![string match "*DOUT*" [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend pins [sta_pin [[$load getInst] findITerm CLK]]
            }
        }
    }
    return $pins
}

# core tree nets with the arrival at their driver
proc core_tree_nets {} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm [expr {[string match "sg13g2_inv*" [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            if {$out eq "NULL"} continue
            lappend found [list $out [tree_arrival [sta_pin [$inst findITerm [expr {[string match "sg13g2_inv*" [[$inst getMaster] getName]] ? "Y" : "X"}]]]] $inst]
            lappend queue $out
        }
    }
    return $found
}

# hang a pin on the core tree tap closest to a target arrival
proc hang_on_tree {iterm target x y extra} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set candidates {}
    foreach entry $::core_taps {
        lassign $entry tap arrival driver
        if {$arrival eq "" || [llength [$tap getITerms]] > 8} continue
        if {[info exists ::clock_tree_trunk] && [$tap getName] in $::clock_tree_trunk} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx / $units - $x) + abs($dy / $units - $y)}]
        set guess [expr {$arrival + $extra + 0.0004 * $distance}]
        lappend candidates [list [expr {abs($target - $guess)}] $tap]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
        set tap [lindex $candidate 1]
        $iterm connect $tap
        estimate_parasitics -placement
        set reached [tree_arrival $::probe]
        if {$best eq "" || abs($reached - $target) < abs([lindex $best 0] - $target)} { set best [list $reached $tap] }
        if {abs($reached - $target) <= $::tap_tolerance} break
        $iterm disconnect
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    return [lindex $best 0]
}

set ::core_taps [core_tree_nets]
set core_mean [mean_arrival [tree_sinks [[$block findBTerm core_clk] getNet]]]
set results {}

dict for {name pins} $::macro_clock_pins {
    set inst [$block findInst $name]
    set capture [mean_arrival [capture_clock_pins $inst]]
    if {$capture eq ""} { error "$name: no capture flop with a clock arrival" }

    # buffer beside the clock pins, outside the macro
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    set core [$block getCoreArea]
    set inst_box [$inst getBBox]
    set y [expr {$pin_y < ([$inst_box yMin] + [$inst_box yMax]) / 2 / $units ? [$inst_box yMin] / $units - 6.0 : [$inst_box yMax] / $units + 6.0}]
    set y [expr {max([$core yMin] / $units + 2.0, min([$core yMax] / $units - 2.0, $y))}]

    set plain [regsub -all {[^A-Za-z0-9_]+} [string map {\\ {}} $name] _]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "${plain}_clock_buffer"]
    set net [odb::dbNet_create $block "${plain}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins { [$inst findITerm $pin] connect $net }
    $buffer setLocation [expr {round($pin_x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED

    set ::probe [get_pins "$name/[lindex $pins 0]"]
    set reached [hang_on_tree [$buffer findITerm A] [expr {$capture - $::macro_lead}] $pin_x $y 0.15]
    set_dont_touch [get_cells [$buffer getName]]
    lappend results [format "%s lead %.3f" $name [expr {$capture - $reached}]]
}

# the clock mux test inputs are hung where their local trees bring the core clock to the registers at
# the core registers' mean time, for shift mode. The tree builder may have copied a mux to split its
# loads, and each copy is hung like the original.
set muxes {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_mux2*" [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm A1] getNet] eq "NULL" && [[$inst findITerm A0] getNet] ne "NULL"} { lappend muxes $inst }
}
if {[llength $muxes] < [llength $::clock_mux_tests]} { error "clock muxes: [llength $muxes] found with a free test input" }
foreach inst $muxes {
    set local [expr {[mean_arrival [tree_sinks [[$inst findITerm X] getNet]]] - [tree_arrival [sta_pin [$inst findITerm A0]]]}]
    lassign [$inst getLocation] x y
    set ::probe [sta_pin [$inst findITerm A1]]
    set reached [hang_on_tree [$inst findITerm A1] [expr {$core_mean - $local}] [expr {$x / $units}] [expr {$y / $units}] 0.0]
    lappend results [format "%s test clock at %.3f for %.3f, local tree %.3f" [$inst getName] $reached [expr {$core_mean - $local}] $local]
}
global_connect
estimate_parasitics -placement
puts "taps on the core tree, core registers at [format %.3f $core_mean] ns:\n  [join $results "\n  "]"

detailed_placement

# constraints read again before repair, because the port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TDI_CORE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
