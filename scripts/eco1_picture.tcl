set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the cells of release 2.0 and their wires go, so that the patch's cells and wires stand alone
set base {}
set list [open $::env(PICTURE_BASE_CELLS)]
while {[gets $list name] >= 0} { dict set base $name 1 }
close $list
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $base [$inst getName]] || [string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    } else {
        incr kept
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    } elseif {[$net getWire] ne "NULL"} {
        set patch 0
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { set patch 1 }
        }
        if {!$patch} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "picture: $kept cells of the patch"
save_image -resolution 2.5 -display_option {Layers/TopMetal1 false} -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
