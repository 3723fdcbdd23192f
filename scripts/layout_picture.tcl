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

# the patch picture keeps the macros and the cells that a list of base cells leaves out, with the
# wires of the nets that still reach them
if {[info exists ::env(PICTURE_BASE_CELLS)] && $::env(PICTURE_BASE_CELLS) ne ""} {
    set base {}
    set list [open $::env(PICTURE_BASE_CELLS)]
    while {[gets $list name] >= 0} { dict set base $name 1 }
    close $list
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[dict exists $base [$inst getName]] || [string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        } else {
            incr kept
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL"} continue
        set reached 0
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { set reached 1 }
        }
        if {!$reached} { odb::dbWire_destroy [$net getWire] }
    }
    puts "picture: $kept cells beside the base"
}

save_image -resolution 2.5 -display_option {Layers/TopMetal1 false} -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
