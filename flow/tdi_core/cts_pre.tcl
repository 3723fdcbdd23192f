# SRAM clock pins held out of the tree build
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend ::macro_clock_pins [$inst getName] $pin
        $iterm disconnect
    }
}
puts "macro clock pins held out of the tree: [dict size $::macro_clock_pins] macros"

# the test inputs of the pixel and SPI clock muxes take the core clock in test mode. They leave the
# tree for its build, so those registers get local trees from their own clocks, and are hung back later.
set core_net [[$block findBTerm core_clk] getNet]
set ::clock_mux_tests {}
foreach iterm [$core_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "A1" || ![string match "sg13g2_mux2*" [[[$iterm getInst] getMaster] getName]]} continue
    lappend ::clock_mux_tests [[$iterm getInst] getName]
    $iterm disconnect
}
puts "clock mux test inputs held out of the tree: [join $::clock_mux_tests {, }]"

# leaf buffers of the east cluster
set east {}
foreach inst [$block getInsts] {
    if {[string match "u_out.out_*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend east $inst }
}
if {[llength $east] < 2 || [llength $east] > 16} { error "east cluster: [llength $east] registers" }
set half [expr {([llength $east] + 1) / 2}]
set units [$block getDbUnitsPerMicron]
foreach part [list [lrange $east 0 $half-1] [lrange $east $half end]] side {north south} {
    set pins [lmap inst $part { get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK" }]
    set x 0
    set y 0
    foreach inst $part {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set location [list [expr {$x / [llength $part] / double($units)}] [expr {$y / [llength $part] / double($units)}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
        -buffer_name east_clock_$side -net_name east_clock_$side]
    set_dont_touch $buffer
}
puts "east cluster: [llength $east] registers on two leaf buffers"

# each clock gate moves beside the register nearest the middle of those it clocks,
# so that the tree branches there; the enable has most of a cycle to travel
set moved 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_slgcp*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend places [[$iterm getInst] getLocation] }
    }
    if {![llength $places]} continue
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    set x [expr {$x / [llength $places]}]
    set y [expr {$y / [llength $places]}]
    set best [lindex $places 0]
    foreach place $places {
        if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <
            abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} { set best $place }
    }
    $inst setLocation {*}$best
    incr moved
}
detailed_placement
puts "clock gates moved beside their registers: $moved"

source $::env(CLOCK_TREE_TOP_TCL)
