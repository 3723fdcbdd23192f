# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring in the channel, joined to the supply rails of every pad cell. The rings are 5 um apart,
# because TopMetal2 lines wider than 5 um keep 5 um apart along runs over 50 um, although TopMetal1
# alone would allow less.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths 18.0 -spacings 5.0 -core_offsets 4.0 \
  -connect_to_pads

# TopMetal2 straps across the partition at the pad slot pitch. The ring meets the pad cells' supply
# rails in TopMetal2 stubs near the middle of each slot, so the straps lie in the free band above
# the stubs, centred 25 um above the slot's middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slot_pitch $::env(TIGNISH_SLOT_PITCH)
set first_slot $::env(TIGNISH_FIRST_SLOT)
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strap_offset [expr {$first_slot + $slot_pitch / 2.0 + 25.0 - $core_bottom}]
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch $slot_pitch -offset $strap_offset \
  -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# row rails for the antenna cells round the partition, joined to the ring's TopMetal1 sides
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# partition supply pins on TopMetal1, joined by the straps above them
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend partitions [$inst getName] }
}
define_pdn_grid -name partition -macro -instances $partitions -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
