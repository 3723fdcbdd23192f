set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round(6.0 * $units)}]

# the output registers and the out_clk divider stand together beside the out_clk pin, so that one
# small sub-tree clocks them, and the lag of the forwarded clock behind its data comes from the lag chain
set east {}
foreach inst [$block getInsts] {
    if {[string match "u_out.out_*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend east $inst }
}
set east [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $east]
set pin_y [[[$block findBTerm out_clk] getBBox] yMin]

# rows nearest the pin, two registers each. A row split by macros is used at its east segment.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    if {[[$row getBBox] xMax] < [$core xMax] - $gap} continue
    list [expr {abs([[$row getBBox] yMin] - $pin_y)}] $row
}]]
set site [[lindex $rows 0 1] getSpacing]

# each register keeps room to be sized up by repair
set slot [expr {[[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth] + 2 * $site}]
set per_row 2
set needed [expr {([llength $east] + $per_row - 1) / $per_row}]
set index 0
foreach entry [lrange $rows 0 $needed-1] {
    set row [lindex $entry 1]
    set x [expr {[$core xMax] - $gap}]
    foreach inst [lrange $east $index [expr {$index + $per_row - 1}]] {
        set x [expr {$x - $slot}]
        set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x - $site}]
    }
    incr index $per_row
}
puts "east cluster: [llength $east] registers in $needed rows beside out_clk"
