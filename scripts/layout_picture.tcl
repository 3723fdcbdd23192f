set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# supply wires hide the cells at this scale
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

# the clock picture keeps the macros, the cells that drive clock nets and the wires of those nets
if {[info exists ::env(PICTURE_CLOCKS)] && $::env(PICTURE_CLOCKS)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set keep 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set keep 1 }
        }
        if {!$keep} { odb::dbInst_destroy $inst }
    }
}

save_image -resolution 2.5 -display_option {Layers/TopMetal1 false} -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
