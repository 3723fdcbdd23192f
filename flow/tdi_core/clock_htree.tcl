set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# floorplan landmarks
set banks {}
set history ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [regexp {\[(\d+)} [$inst getName] -> index]} {
        dict set banks $index [$inst getBBox]
    }
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { set history [$inst getBBox] }
}
if {[dict size $banks] != 8 || $history eq ""} { error "clock H-tree: expected 8 banks and the history macro" }
proc bank_edge {index edge} { expr {[[dict get $::htree_banks $index] $edge] / $::htree_units} }
set ::htree_banks $banks
set ::htree_units $units

set core_x0 [expr {[$core xMin] / $units}]
set core_x1 [expr {[$core xMax] / $units}]
set channel_x [expr {([bank_edge 0 xMax] + [bank_edge 1 xMin]) / 2}]
set quarter [expr {($core_x1 - $core_x0) / 4}]

set north_y [expr {([bank_edge 0 yMax] + [$core yMax] / $units) / 2}]
set spine1_y [expr {([bank_edge 0 yMin] + [bank_edge 2 yMax]) / 2}]
set spine2_y [expr {([bank_edge 4 yMin] + [bank_edge 6 yMax]) / 2}]
set south_y [expr {([bank_edge 6 yMin] + [$history yMax] / $units) / 2}]

proc tree_buffer {name driver x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clock_tree_$name]
    set net [odb::dbNet_create $block core_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $driver
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    lappend ::clock_tree_cells [$buffer getName]
    return $buffer
}
# trunk cells: name, driver, x, y
set pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2 / $units}]
set nodes [list \
    [list root_upper "" $pin_x [expr {[$core yMax] / $units - 8.0}]] \
    [list root_lower "" [expr {$pin_x - 6.0}] [expr {[$core yMax] / $units - 8.0}]] \
    [list upper root_upper $channel_x $spine1_y] \
    [list lower root_lower $channel_x $spine2_y] \
    [list north upper $channel_x $north_y] \
    [list spine1 upper $channel_x $spine1_y] \
    [list spine2 lower $channel_x $spine2_y] \
    [list south lower $channel_x $south_y]]

# Two roots share the port, so that the lower one drives its 1,100 um alone at a slew of about 0.2 ns.
# The test inputs of the clock muxes need the core clock early, about the core registers' mean less
# the mux's own tree, so each gets a buffer of its own beside the upper root. Every further load on
# the port delays the whole tree.
set clock_muxes {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_mux2*" [[$inst getMaster] getName]]} continue
    set source [[$inst findITerm A0] getNet]
    if {$source ne "NULL" && [$source getBTerms] ne ""} { lappend clock_muxes $inst }
}
foreach inst $clock_muxes {
    lappend nodes [list test[llength $nodes] root_upper [expr {$pin_x + 6.0 * [llength $nodes]}] [expr {[$core yMax] / $units - 8.0}]]
}
set ::clock_tree_trunk [lmap name {root_upper root_lower upper lower north spine1 spine2 south} { string cat core_clock_$name }]
set taps {}
foreach band {north spine1 spine2 south} {
    foreach part {0 1 2 3} {
        set x [expr {$core_x0 + ($part + 0.5) * $quarter}]
        lappend taps [list ${band}_$part $band $x [set ${band}_y]]
    }
}

proc rehang {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# sinks on the port net go to the nearest tap
set core_net [[$block findBTerm core_clk] getNet]
set loads {}
foreach iterm [$core_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach tap $taps {
        lassign $tap name band tap_x tap_y
        set distance [expr {abs($x / $units - $tap_x) + abs($y / $units - $tap_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance] }
    }
    set kind [expr {[string match "sg13g2_slgcp*" [[[$iterm getInst] getMaster] getName]] ? "gate" : "free"}]
    dict lappend loads [lindex $best 0] $kind $iterm
}

set ::clock_tree_cells {}
foreach node $nodes {
    lassign $node name driver x y
    tree_buffer $name [expr {$driver eq "" ? $core_net : [$block findNet core_clock_$driver]}] $x $y
}

# Gates hang on the taps themselves, free registers and the east cluster's leaf buffers on a buffer
# of the tap's own, below which their tree is built.
set free_nets {}
dict for {name pairs} $loads {
    lassign [lsearch -inline -index 0 $taps $name] name band x y
    tree_buffer $name [$block findNet core_clock_$band] $x $y
    if {"free" in [lmap {kind iterm} $pairs { set kind }]} {
        tree_buffer ${name}_free [$block findNet core_clock_$name] $x [expr {$y + 4.0}]
        lappend free_nets core_clock_${name}_free
    }
    foreach {kind iterm} $pairs {
        rehang $iterm [$block findNet [expr {$kind eq "gate" ? "core_clock_$name" : "core_clock_${name}_free"}]]
    }
}
puts "clock H-tree: sinks a tap: [join [lmap {name pairs} $loads { format {%s %d} $name [expr {[llength $pairs] / 2}] }] {, }]"
detailed_placement
foreach cell $::clock_tree_cells { set_dont_touch [get_cells $cell] }

# Gated branches first, the free registers' trees next, and the clock muxes' trees last, so that
# each later build is balanced on the time behind the gates.
set gated {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_slgcp*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend gated [$net getName] }
}
set tree_args [regsub {\-root_buf \S+} $::env(CTS_ARGS) ""]
clock_tree_synthesis {*}$tree_args -clk_nets $gated
clock_tree_synthesis {*}$tree_args -clk_nets $free_nets

proc clock_arrival {inst pin} { get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise }

proc branch_end {net} {
    set sum 0.0
    set count 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set sum [expr {$sum + [clock_arrival $inst CLK]}]
                incr count
            }
        }
    }
    expr {$count ? $sum / $count : ""}
}

# branches below the taps and bands: mean register arrival, the cell in front of them and its tap
proc tap_branches {} {
    estimate_parasitics -placement
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "sg13g2_slgcp*" [[$inst getMaster] getName]]} {
            lassign {CLK GCLK} input output
        } elseif {[string match "core_clock_tree_*_free*" [$inst getName]]} {
            lassign {A X} input output
        } else continue
        set driver [[$inst findITerm $input] getNet]
        if {$driver eq "NULL" || ![string match "core_clock_*" [$driver getName]]} continue
        set tap ""
        regexp {^core_clock_((north|spine1|spine2|south)_\d)} [$driver getName] -> tap
        set end [branch_end [[$inst findITerm $output] getNet]]
        if {$end ne ""} { lappend found [list $end $inst $tap] }
    }
    return $found
}

# Branches that end far behind the others move their gate up to the band's net.
set branches [tap_branches]
set ends [lsort -real [lmap branch $branches { lindex $branch 0 }]]
set middle [lindex $ends [expr {[llength $ends] / 2}]]
set moves {}
foreach branch $branches {
    lassign $branch end inst tap
    if {![string match "sg13g2_slgcp*" [[$inst getMaster] getName]] || $end <= $middle + 0.2} continue
    rehang [$inst findITerm CLK] [$block findNet core_clock_[lindex [split $tap _] 0]]
    lappend moves "[$inst getName] [format %.3f $end] ns"
}
puts "clock H-tree: gates moved up to their band: [join $moves {, }]"

# Every branch that still ends more than the spread before the latest gets buffers in front of it,
# in a chain of its tap's own. The count is first taken from the free buffers' mean delay, and a
# second round adds one where a chain's lighter loads made its buffers faster than that.
set spread 0.42
set sum 0.0
set count 0
foreach name [lmap tap $taps { lindex $tap 0 }] {
    set buffer [$block findInst core_clock_tree_${name}_free]
    if {$buffer eq "NULL"} continue
    set sum [expr {$sum + [clock_arrival $buffer X] - [clock_arrival $buffer A]}]
    incr count
}
set step [expr {$sum / $count}]
# Nets of the taps and below keep to eight loads, and the band nets to four, so that their slew stays
# near 0.15 ns: a copy of the driver takes each further group.
proc split_loads {net} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
    }
    set most [expr {[$net getName] in $::clock_tree_trunk ? 4 : 8}]
    if {[llength $loads] <= $most} return
    set groups [expr {([llength $loads] + $most - 1) / $most}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    set name [string range [$driver getName] [string length core_clock_tree_] end]
    set copies 0
    for {set group 1} {$group < $groups} {incr group} {
        while {[$block findInst core_clock_tree_${name}_[incr copies]] ne "NULL"} {}
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0
        set y 0
        foreach member $members {
            lassign [[[lindex $member 1] getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        # copies on the trunk stay beside their original, the others go to the middle of their loads
        if {[$net getName] in $::clock_tree_trunk} {
            lassign [$driver getLocation] x y
            set count 1
        } else {
            set count [llength $members]
        }
        set copy [tree_buffer ${name}_$copies [[$driver findITerm A] getNet] [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
        foreach member $members { rehang [lindex $member 1] [[$copy findITerm X] getNet] }
    }
}
proc split_tree_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[string match "core_clock_*" $name] && ![regexp {^core_clock_(root_upper|root_lower|upper|lower)$} $name]} { split_loads $net }
    }
}

set padded {}
for {set round 0} {$round < 4} {incr round} {
    split_tree_nets
    set branches [tap_branches]
    set latest [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 0 }]]
    set changed 0
    foreach branch $branches {
        lassign $branch end inst tap
        if {$tap eq "" || $end >= $latest - $spread} continue
        set input [expr {[string match "sg13g2_slgcp*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set stages 0
        regexp {_late(\d+)(_\d+)?$} [[[$inst findITerm $input] getNet] getName] -> stages
        set count [expr {$stages + max(1, int(ceil(($latest - $spread - $end) / $step)))}]
        set tap_cell [$block findInst core_clock_tree_$tap]
        lassign [$tap_cell getLocation] x y
        for {set stage 1} {$stage <= $count} {incr stage} {
            if {[$block findNet core_clock_${tap}_late$stage] ne "NULL"} continue
            set driver [$block findNet [expr {$stage == 1 ? "core_clock_$tap" : "core_clock_${tap}_late[expr {$stage - 1}]"}]]
            tree_buffer ${tap}_late$stage $driver [expr {$x / $units}] [expr {$y / $units - 4.0 * $stage}]
        }
        rehang [$inst findITerm $input] [$block findNet core_clock_${tap}_late$count]
        dict set padded [$inst getName] $count
        incr changed
    }
    if {!$changed} break
    detailed_placement
}
split_tree_nets
detailed_placement
foreach cell $::clock_tree_cells { set_dont_touch [get_cells $cell] }
set ends [lmap branch [tap_branches] { lindex $branch 0 }]
puts [format "clock H-tree: buffer step %.3f ns, branches end %.3f to %.3f ns; buffers in front: %s" \
    $step [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] [join [lmap {name count} $padded { string cat $name " " $count }] {, }]]

# the pixel and SPI clock muxes for the flow's own tree build
set roots [lmap inst $clock_muxes { [$inst findITerm X] getNet }]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap net $roots { $net getName }]}"
