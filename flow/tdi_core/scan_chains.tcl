set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8
set column_width 60.0

# clock root of a net, a port or a clock mux, crossing gates and buffers
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "none" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_mux2*" $master]} { return [$inst getName] }
        set input [expr {[string match "sg13g2_slgcp*" $master] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} { return [$inst getName] }
        set net [$next getNet]
    }
    return "none"
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}

# register behind an output port, through the buffers and inverter pairs of repair
proc scan_port_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm SCD] ne "NULL"} { return $driver }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# tails on the registers of out_data[i], the scan outputs
set tails {}
for {set i 0} {$i < $chain_count} {incr i} {
    set tail [scan_port_register [[$block findBTerm "out_data\[$i\]"] getNet]]
    if {$tail eq ""} { error "scan: no register behind out_data\[$i\]" }
    lappend tails $tail
}

# synchronizer stages stay together, first stage first
set partner {}
foreach inst $flops {
    if {![string match "*.meta\$*" [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} { set next [$iterm getInst] }
    }
    if {$next eq ""} { error "scan: no second stage behind [$inst getName]" }
    dict set partner $inst $next
}
set second [dict values $partner]

# units to order: single flops or synchronizer pairs
set units_list {}
foreach inst $flops {
    if {$inst in $tails || $inst in $second} continue
    set members [expr {[dict exists $partner $inst] ? [list $inst [dict get $partner $inst]] : [list $inst]}]
    lassign [scan_centre $inst] x y
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    lappend units_list [list $x $y $root $members]
}

# clock branch of the registers behind an input port
proc scan_port_root {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                return [scan_clock_root [[$inst findITerm CLK] getNet]]
            }
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
            }
        }
    }
    error "scan: no register behind $port"
}
set pixel_root [scan_port_root pix_data\[0\]]
set spi_root [scan_port_root spi_mosi]

# each chain starts at the pixel-clock flop nearest its scan input. In func that path is then timed
# on the pixel clock with the sensor's budget instead of the 8 ns crossing bound into the core clock,
# which leaves room for the hold padding that the scan input needs in shift.
set heads {}
for {set i 0} {$i < $chain_count} {incr i} {
    set box [[$block findBTerm "pix_data\[$i\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set best_distance 0
    set index 0
    foreach unit $units_list {
        if {[llength [lindex $unit 3]] == 1 && [lindex $unit 2] eq $pixel_root} {
            set distance [expr {abs([lindex $unit 0] - $pin_x) + abs([lindex $unit 1] - $pin_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} { error "scan: no pixel-clock flop left for the head of chain $i" }
    lappend heads [lindex $units_list $best]
    set units_list [lreplace $units_list $best $best]
}

# north-to-south stripes of equal flop count, heads and tails included
set total [llength $flops]
set ordered [lsort -integer -decreasing -index 1 $units_list]
set stripes {}
set stripe {}
set filled 0
set chain 0
foreach unit $ordered {
    set target [expr {($chain + 1) * $total / $chain_count - 2 * ($chain + 1)}]
    if {$chain < $chain_count - 1 && $filled >= $target} {
        lappend stripes $stripe
        set stripe {}
        incr chain
    }
    lappend stripe $unit
    incr filled [llength [lindex $unit 3]]
}
lappend stripes $stripe

# pixel, SPI, then core branch in each stripe, swept west to east in columns that alternate down
# and up
set chains {}
foreach stripe $stripes {
    set groups {}
    foreach unit $stripe { dict lappend groups [lindex $unit 2] $unit }
    set roots [lsort -integer -index 0 [lmap root [dict keys $groups] {
        list [expr {$root eq $pixel_root ? 0 : $root eq $spi_root ? 1 : 2}] $root
    }]]
    set roots [lmap entry $roots { lindex $entry 1 }]
    set sequence {}
    foreach root $roots {
        set keyed {}
        foreach unit [dict get $groups $root] {
            set column [expr {int([lindex $unit 0] / $units / $column_width)}]
            set y [lindex $unit 1]
            lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $unit]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend sequence [list $root [lindex $entry 2 3]]
        }
    }
    lappend chains $sequence
}

# stitching, with a lockup latch where the clock branch changes
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set latches 0
set report {}
for {set i 0} {$i < $chain_count} {incr i} {
    set previous_net [[$block findBTerm "pix_data\[$i\]"] getNet]
    set previous_root ""
    set previous_inst ""
    set head [lindex $heads $i]
    set sequence [concat [list [list [lindex $head 2] [lindex $head 3]]] [lindex $chains $i]]
    lappend sequence [list [scan_clock_root [[[lindex $tails $i] findITerm CLK] getNet]] [list [lindex $tails $i]]]
    set length 0
    foreach step $sequence {
        lassign $step root members
        if {$previous_root ne "" && $root ne $previous_root} {
            set name "scan_lockup_${i}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set high [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set out [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $out
            lassign [scan_centre $previous_inst] x y
            foreach cell [list $latch $tie] {
                $cell setLocation [expr {int($x)}] [expr {int($y)}]
                $cell setPlacementStatus PLACED
            }
            set previous_net $out
            incr latches
        }
        foreach inst $members {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous_net
            set previous_net [[$inst findITerm Q] getNet]
            set previous_inst $inst
            incr length
        }
        set previous_root $root
    }
    lappend report $length
}
puts "scan: $chain_count chains of [join $report {, }] flops, $latches lockup latches"

# supplies of the latches and ties
global_connect
