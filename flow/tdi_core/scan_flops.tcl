set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# shift enable from the clock gates, else scan_en and test_mode
set shift NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set shift [[$inst findITerm SCE] getNet]
        break
    }
}
if {$shift eq "NULL"} {
    set shift [odb::dbNet_create $block scan_shift_enable]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_shift_enable_and]
    [$gate findITerm A] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm X] connect $shift
}

# each flop is made anew under its name, because swapMaster refuses the twins' two extra pins. Until
# the chains are stitched, SCD reads the flop's own output as a stand-in load.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $shift
    [$flop findITerm SCD] connect [dict get $nets [expr {[dict exists $nets Q] ? "Q" : "Q_N"}]]
    incr swapped
}
puts "scan flops: $swapped swapped, shift enable on [$shift getName]"
