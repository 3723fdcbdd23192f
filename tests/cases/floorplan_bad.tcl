# a spoiled floorplan for the floorplan check: bank 2 turned pins down, out_clk moved to the west edge,
# a cell moved under the keep-out of bank 0; the settings lift the signal layers to TopMetal1
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^g_bank\\?\[2\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
    }
}

set pin [lindex [[$block findBTerm out_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [[$block getDieArea] xMin] 1000000 [expr {[[$block getDieArea] xMin] + 800}] [expr {1000000 + $height}]

foreach inst [$block getInsts] {
    if {[regexp {^g_bank\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set bank [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sg13g2_tiehi"} {
        $inst setLocation [expr {[$bank xMin] + 100000}] [expr {[$bank yMin] - 10000}]
        break
    }
}

# the outline grown by 8 um to the north and east
set grown [odb::Rect]
$grown init 0 0 [expr {[[$block getDieArea] xMax] + 8000}] [expr {[[$block getDieArea] yMax] + 8000}]
$block setDieArea $grown
