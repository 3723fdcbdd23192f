set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend partitions $inst }
}
if {[llength $partitions] != 1} {
  utl::error FLW 711 "the top holds [llength $partitions] hardened blocks, not one"
}
set partition [lindex $partitions 0]
set master [$partition getMaster]

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pad_row [expr {$::env(TIGNISH_RING_OFFSET) + double([[[ord::get_db] findMaster sg13g2_Corner] getHeight]) / $dbu}]
set channel [expr {([$die dx] - [$master getWidth]) / 2.0 / $dbu - $pad_row}]
if {$channel < $::env(TIGNISH_RING_CHANNEL) || [$master getWidth] != [$master getHeight]} {
  utl::error FLW 713 "partition [$master getName] leaves a ring channel of $channel um, less than $::env(TIGNISH_RING_CHANNEL) um, or is not square"
}
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
# origin on the top's track grid (0.48 um across, 0.42 um up), because the partition's pins lie on
# its own tracks, which start at its origin
set x_pitch [expr {round(0.48 * $dbu)}]
set y_pitch [expr {round(0.42 * $dbu)}]
set x [expr {round(($center_x - [$master getWidth] / 2.0) / $x_pitch) * $x_pitch}]
set y [expr {round(($center_y - [$master getHeight] / 2.0) / $y_pitch) * $y_pitch}]
# unrotated, so that the pins face their pads
$partition setOrient R0
$partition setLocation $x $y
$partition setPlacementStatus FIRM

utl::info FLW 712 "[$partition getName] placed at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um, ring channel $channel um"
