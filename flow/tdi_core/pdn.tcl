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
# Metal5 pairs sit in the middle of rows: over a rail, or at 2.2 um wide, they block the rails' vias
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 2.78 -pitch 52.92 -offset 1.39
# The offset keeps every TopMetal1 strap out of the centre channel: the rail vias under a strap there
# cut the channel's Metal2 and Metal4 tracks, and global routes overflowed in it.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 40.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
