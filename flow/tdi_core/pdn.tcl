# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows: Metal1 rails, Metal5 straps, TopMetal1 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 pairs are centred between rails, because over a rail, or at 2.2 um wide, they block the rail vias
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 2.78 -pitch 52.92 -offset 1.39
# TopMetal1 pairs are placed with the centre channel midway between two of them. Rail vias under a strap
# there cut the channel's Metal2 and Metal4 tracks, and global routes overflowed in it.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $units}]
set core_x1 [expr {[[$block getCoreArea] xMax] / $units}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set channel_x0 $core_x0
set channel_x1 $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    set box [$inst getBBox]
    if {[$box xMax] / $units <= $middle} {
        set channel_x0 [expr {max($channel_x0, [$box xMax] / $units)}]
    } else {
        set channel_x1 [expr {min($channel_x1, [$box xMin] / $units)}]
    }
}
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 75.6
set pair_width [expr {2 * $strap_width + $strap_spacing}]
if {$channel_x1 - $channel_x0 + 2 * $strap_width > $strap_pitch - $pair_width} {
    error "centre channel of [format %.2f [expr {$channel_x1 - $channel_x0}]] um does not fit between TopMetal1 pairs"
}
set channel_middle [expr {($channel_x0 + $channel_x1) / 2}]
set strap_offset [expr {fmod($channel_middle - $core_x0 - $pair_width / 2 + $strap_width / 2 - $strap_pitch / 2, $strap_pitch)}]
if {$strap_offset < $strap_width} { set strap_offset [expr {$strap_offset + $strap_pitch}] }
set strap_offset [expr {round($strap_offset * 100) / 100.0}]
puts [format "TopMetal1 pairs at offset %.2f, centre channel %.2f to %.2f" $strap_offset $channel_x0 $channel_x1]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# three cuts a rail carry the rail current, and the narrower via stack leaves the Metal2 and Metal4
# tracks under each strap free. A full stack takes 7 of the 15 tracks of a routing cell.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins run vertically on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
