set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set row_height 3.78
set site_width 0.48

set channel 40.0
set spine 180.0
set north_band 180.0
set halo 20.0

proc snap {value step} { expr {round($value / $step) * $step} }

# banks in index order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    if {![regexp {\[(\d+)} [$inst getName] -> index]} { error "no bank index in [$inst getName]" }
    lappend banks [list $index $inst]
}
set banks [lmap pair [lsort -integer -index 0 $banks] { lindex $pair 1 }]
set history [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set inst
}]
if {[llength $banks] != 8 || [llength $history] != 1} {
    error "expected 8 banks and 1 history macro, found [llength $banks] and [llength $history]"
}

set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($units)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($units)}]
set history_width [expr {[[[lindex $history 0] getMaster] getWidth] / double($units)}]

# columns on the Metal2 pitch, so that the bottom-edge pins sit on tracks
set west_x [snap [expr {($core_x0 + $core_x1 - 2 * $bank_width - $channel) / 2}] $site_width]
set east_x [snap [expr {$west_x + $bank_width + $channel}] $site_width]

# rows from the north edge down
set row_a [expr {$core_y0 + [snap [expr {$core_y1 - $north_band - $bank_height - $core_y0}] $row_height]}]
set row_b [expr {$row_a - $spine - $bank_height}]
# rows B and C are one row height apart, because abutted banks break the Metal2 and n-well spacing
# rules at their shared edge (M2.b, NW.b1)
set back_to_back_gap 3.78
set row_c [expr {$row_b - $bank_height - $back_to_back_gap}]
set row_d [expr {$row_c - $spine - $bank_height}]
# every bank pin is on one edge, so rows A and C (R0) face the spine below and rows B and D (MX) the
# spine above
set rows [list $row_a R0 $row_a R0 $row_b MX $row_b MX $row_c R0 $row_c R0 $row_d MX $row_d MX]

# banks by their instance names: 0, 2, 4, 6 west and 1, 3, 5, 7 east
foreach inst $banks {y orientation} $rows column {west east west east west east west east} {
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set history_x [snap [expr {($core_x0 + $core_x1 - $history_width) / 2}] $site_width]
place_macro -macro_name [[lindex $history 0] getName] -location [list $history_x $core_y0] -orientation MX -exact

# keep-outs of 20 um round every macro, except towards the centre channel. The channel holds the clock
# trunk and the repeaters of the BIST and register buses, so it only gets a soft blockage.
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
foreach inst [concat $banks $history] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units) - $halo}]
    set y0 [expr {[$box yMin] / double($units) - $halo}]
    set x1 [expr {[$box xMax] / double($units) + $halo}]
    set y1 [expr {[$box yMax] / double($units) + $halo}]
    if {[$box xMin] / double($units) > $west_x + 1.0} {
        set x0 [expr {$x0 + $halo}]
    } else {
        set x1 [expr {$x1 - $halo}]
    }
    if {[lsearch $history $inst] >= 0} {
        set x0 [expr {[$box xMin] / double($units) - $halo}]
        set x1 [expr {[$box xMax] / double($units) + $halo}]
    }
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
# Metal1 strips on the top and bottom edges of every macro. The router keeps only the LEF's Metal1
# spacing from a macro obstruction, which is less than the kit's wide-metal rule (M1.e, 0.22 um).
set metal1 [[ord::get_db_tech] findLayer Metal1]
foreach inst [concat $banks $history] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [dbu 0.3]}]
    odb::dbObstruction_create $block $metal1 [$box xMin] [expr {[$box yMin] - [dbu 0.3]}] [$box xMax] [$box yMin]
}

set channel_blockage [odb::dbBlockage_create $block [dbu [expr {$west_x + $bank_width}]] [dbu $row_d] \
    [dbu $east_x] [dbu [expr {$row_a + $bank_height}]]]
$channel_blockage setSoft

puts [format "banks at x %.2f and %.2f, rows A to D at y %.2f %.2f %.2f %.2f, history at %.2f %.2f" \
    $west_x $east_x $row_a $row_b $row_c $row_d $history_x $core_y0]
