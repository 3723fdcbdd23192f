read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::failures 0
proc fail {text} {
    puts "ECO FAIL: $text"
    incr ::failures
}

proc master {name} { return [$::db findMaster $name] }
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc sequential {inst} {
    regexp {^(sg13g2_s?dfr|sg13g2_dllr|sg13g2_s?lgcp|RM_)} [[$inst getMaster] getName]
}
proc physical {inst} {
    regexp {^sg13g2_(fill|decap|antenna)} [[$inst getMaster] getName]
}
# the wire a new pin adds to a net: its distance to the nearest pin already there
proc reach {net inst} {
    set place [center $inst]
    set best -1
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set d [distance [center [$iterm getInst]] $place]
        if {$best < 0 || $d < $best} { set best $d }
    }
    return $best
}
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# the cells of the base, which no later round may move or resize
set list [open $out.base_cells.txt w]
foreach inst [$block getInsts] {
    if {![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} { puts $list [$inst getName] }
}
close $list

# the patch list
set registers {}
set cells {}
set pins {}
set drives {}
set outputs {}
set source [open $::env(ECO_CONES)]
while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    switch [lindex $line 0] {
        register { lappend registers [lrange $line 1 2] }
        cell { lappend cells [lrange $line 1 2] }
        pin { lappend pins [lrange $line 1 end] }
        drive { lappend drives [lrange $line 1 end] }
        output { lappend outputs [lrange $line 1 end] }
        default { fail "unknown line: $line" }
    }
}
close $source

# register file anchor: the mean place of the registers that the patch names and the database has
set anchor_x 0
set anchor_y 0
set anchored 0
foreach register $registers {
    set inst [$block findInst [lindex $register 0]]
    if {$inst ne "NULL"} {
        lassign [center $inst] x y
        set anchor_x [expr {$anchor_x + $x}]
        set anchor_y [expr {$anchor_y + $y}]
        incr anchored
    }
}
if {$anchored == 0} { fail "no register of the patch is in the database"; exit 1 }
set anchor [list [expr {$anchor_x / $anchored}] [expr {$anchor_y / $anchored}]]
puts "anchor: [expr {[lindex $anchor 0] / 1000.0}] [expr {[lindex $anchor 1] / 1000.0}] um from $anchored registers"

# new registers as their scan twins, new gates as they are
set new_registers {}
set created {}
foreach register $registers {
    lassign $register name cell
    if {[$block findInst $name] ne "NULL"} continue
    regsub {^sg13g2_dfrbpq} $cell sg13g2_sdfrbpq cell
    set inst [odb::dbInst_create $block [master $cell] $name]
    lappend new_registers $inst
    lappend created $inst
}
foreach cell $cells {
    lassign $cell name cell
    set inst [odb::dbInst_create $block [master $cell] eco1_$name]
    if {$inst eq "NULL"} { fail "cannot create eco1_$name" ; continue }
    lappend created $inst
}
puts "created: [llength $new_registers] registers, [llength $cells] gates"

# nets of the patch, and the nets of the database that a reference names
set touched {}
proc new_net {name} {
    set net [$::block findNet eco1_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco1_$name]
        $net setSigType SIGNAL
    }
    return $net
}
# a base net that feeds the patch does so through a buffer of its own beside the driver, so that
# the base's paths see one pin more and not the patch's wire (an output port's register lost 0.5 ns
# of setup without it)
set taps {}
set tap_places {}
# the nets that carry a register's output unchanged, through buffers and inverter pairs
proc copies {net} {
    set found [list $net]
    set work [list [list $net 0]]
    while {[llength $work]} {
        set work [lassign $work entry]
        lassign $entry current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_\d+$} $cell]} continue
            set inverting [string match sg13g2_inv* $cell]
            set next [[[$iterm getInst] findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
            if {$next eq "NULL"} continue
            set next_parity [expr {$parity ^ $inverting}]
            if {!$next_parity} { lappend found $next }
            lappend work [list $next $next_parity]
        }
    }
    return $found
}

proc tap {net} {
    # where the old cones read this signal, the patch reads it too
    foreach copy [copies $net] {
        if {[dict exists $::freed [$copy getName]]} {
            set net $copy
            break
        }
    }
    set name [$net getName]
    if {[dict exists $::taps $name]} { return [dict get $::taps $name] }
    set index [dict size $::taps]
    set inst [odb::dbInst_create $::block [master sg13g2_buf_1] eco1_tap_$index]
    set output [odb::dbNet_create $::block eco1_tap_${index}_out]
    $output setSigType SIGNAL
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lappend ::created $inst
    lappend ::touched $name [$output getName]
    dict set ::tap_places $inst [center [driver_of $net]]
    dict set ::taps $name $output
    return $output
}
proc resolve {words pin} {
    set kind [lindex $words 0]
    switch $kind {
        new { return [new_net [lindex $words 1]] }
        port {
            fail "a cone reaches port [lindex $words 1], which the patch does not join"
            return NULL
        }
        out {
            set name [lindex $words 1]
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { fail "no register $name"; return NULL }
            set iterm [$inst findITerm [lindex $words 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                # a register of the patch, whose output net is made with it
                set net [new_net ${name}_[lindex $words 2]]
                $iterm connect $net
                return $net
            }
            if {[lsearch -exact $::new_registers $inst] >= 0} { return $net }
            return [tap $net]
        }
    }
    fail "unknown reference $words"
    return NULL
}

# outputs of new registers first, so that the gates find them
foreach output $outputs {
    lassign $output name pin
    set inst [$block findInst $name]
    if {[lsearch -exact $new_registers $inst] < 0} continue
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [new_net ${name}_$pin] }
}

# register inputs: a new register takes every pin but its clock, an existing one only the new cone
set old_nets {}
set clock_pins {}
set sibling_pins {}
foreach drive $drives {
    set words [lassign $drive name pin]
    set inst [$block findInst $name]
    set fresh [expr {[lsearch -exact $new_registers $inst] >= 0}]
    if {$fresh && $pin eq "CLK"} {
        lappend clock_pins [list $inst [lindex $words 1]]
        continue
    }
    if {$fresh && [lindex $words 0] eq "like"} {
        lappend sibling_pins [list $inst $pin [lrange $words 1 end]]
        continue
    }
    if {!$fresh && [lindex $words 0] ne "new"} continue
    set net [resolve $words $pin]
    if {$net eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {!$fresh} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
}

# dead gates of the old cones, swept back from the nets that lost their loads
set removed {}
set freed {}
set work $old_nets
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] > 0} continue
    set driver [driver_of $net]
    if {$driver ne "" && ![sequential $driver] && ![physical $driver]} {
        set live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { set live 1 }
        }
        if {!$live} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                    dict set ::freed [[$iterm getNet] getName] 1
                }
            }
            lappend removed "[$driver getName] [[$driver getMaster] getName]"
            odb::dbInst_destroy $driver
            foreach input $inputs {
                lappend touched [$input getName]
                if {[lsearch -exact $work [$input getName]] < 0} { lappend work [$input getName] }
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "removed: [llength $removed] gates of the old cones"
set list [open $out.removed.txt w]
foreach line $removed { puts $list $line }
close $list

# the copied gates, joined to the base where the old cones were
foreach pin $pins {
    set words [lassign $pin name pin_name]
    set inst [$block findInst eco1_$name]
    set net [resolve $words $pin_name]
    if {$net eq "NULL"} continue
    [$inst findITerm $pin_name] connect $net
    lappend touched [$net getName]
}

# target places: each new cell at the mean of the cells it joins, the others held
set places {}
foreach inst $created {
    dict set places $inst [expr {[dict exists $tap_places $inst] ? [dict get $tap_places $inst] : $anchor}]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $created {
        if {[dict exists $tap_places $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loads $net] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                set place [expr {[dict exists $places $peer] ? [dict get $places $peer] : [center $peer]}]
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        if {$count} { dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}

# the core clock's free-running leaves: nets of its tree ahead of any gate or mux that clock registers
proc clock_leaves {port} {
    set leaves {}
    set nets [list [list [[$::block findBTerm $port] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net parity
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                set next [[$inst findITerm [expr {[string match sg13g2_inv* $cell] ? "Y" : "X"}]] getNet]
                if {$next ne "NULL"} { lappend nets [list $next [expr {$parity ^ [string match sg13g2_inv* $cell]}]] }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?dfr} $cell]} {
                incr sinks
            }
        }
        if {$sinks && !$parity} { lappend leaves $net }
    }
    return $leaves
}

# each new register takes the leaf of its clock nearest its target, at most two on a leaf and never
# past the fanout limit of 8, and is placed beside that leaf's nearest pin, so that the leaf's wire,
# slew and delay barely move
set joined {}
set leaf_of {}
foreach entry $clock_pins {
    lassign $entry inst port
    set target [dict get $places $inst]
    set best NULL
    set best_distance -1
    set best_place {}
    foreach net [clock_leaves $port] {
        set added [expr {[dict exists $joined [$net getName]] ? [dict get $joined [$net getName]] : 0}]
        if {[loads $net] + $added >= 8 || $added >= 2} continue
        foreach iterm [$net getITerms] {
            set place [center [$iterm getInst]]
            set d [distance $place $target]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $net
                set best_distance $d
                set best_place $place
            }
        }
    }
    if {$best eq "NULL"} { fail "no leaf of $port with room for [$inst getName]"; continue }
    dict incr joined [$best getName]
    dict set leaf_of $inst $best
    dict set places $inst $best_place
    dict set tap_places $inst $best_place
    puts "clock: [$inst getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its target"
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $created {
        if {[dict exists $tap_places $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [loads $net] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                set place [expr {[dict exists $places $peer] ? [dict get $places $peer] : [center $peer]}]
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        if {$count} { dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}

# room: for each new cell, the nearest run of abutting fill cells within three rows that is wide
# enough, taken out from the end nearer its target. Scattered single sites give the placer nothing.
set fill_rows {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken_out 0
foreach inst $created {
    lassign [dict get $places $inst] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance -1
    for {set row -3} {$row <= 3} {incr row} {
        set row_y [expr {(int($y) / $row_height + $row) * $row_height}]
        if {![dict exists $fill_rows $row_y]} continue
        set fillers [lsort -integer -index 0 [dict get $fill_rows $row_y]]
        set index 0
        foreach filler $fillers {
            # the shortest run from this fill cell rightwards that holds the new cell
            set run {}
            set run_width 0
            set next_x [lindex $filler 0]
            foreach later [lrange $fillers $index end] {
                if {[lindex $later 0] != $next_x} break
                lappend run $later
                set run_width [expr {$run_width + [lindex $later 1]}]
                set next_x [expr {[lindex $later 0] + [lindex $later 1]}]
                if {$run_width >= $width} break
            }
            incr index
            if {$run_width < $width} continue
            set d [expr {abs([lindex $filler 0] + $run_width / 2 - $x) + abs($row_y - $y)}]
            if {$best_distance < 0 || $d < $best_distance} {
                set best [list $row_y $run]
                set best_distance $d
            }
        }
    }
    if {$best eq {}} { fail "no room near [$inst getName]"; continue }
    lassign $best row_y run
    set remaining {}
    foreach filler [dict get $fill_rows $row_y] {
        if {[lsearch -exact $run $filler] >= 0} {
            odb::dbInst_destroy [lindex $filler 2]
            incr taken_out
        } else {
            lappend remaining $filler
        }
    }
    dict set fill_rows $row_y $remaining
    dict set places $inst [list [lindex $run 0 0] $row_y]
}
puts "room: $taken_out fill cells taken out"

# legal places for the new cells alone
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst $created {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
foreach inst $held { $inst setPlacementStatus PLACED }

dict for {inst net} $leaf_of {
    [$inst findITerm CLK] connect $net
    lappend touched [$net getName]
}

# other inputs of new registers: the net of a sibling register nearest the new one, with room
# under the fanout limit of 8 and at most two new registers
foreach entry $sibling_pins {
    lassign $entry inst pin siblings
    set best NULL
    set best_distance -1
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} continue
        set net [[$sibling findITerm $pin] getNet]
        if {$net eq "NULL" || [loads $net] >= 8
            || ([dict exists $joined [$net getName]] && [dict get $joined [$net getName]] >= 2)} continue
        set d [reach $net $inst]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq "NULL"} { fail "no sibling net with room for [$inst getName]/$pin"; continue }
    [$inst findITerm $pin] connect $best
    dict incr joined [$best getName]
    lappend touched [$best getName]
    puts "join: [$inst getName]/$pin on [$best getName], [expr {$best_distance / 1000.0}] um from its nearest pin"
}

# scan: each new register goes ahead of a core-clock chain flop near it, at most two in one chain
set ::chains {}
proc chain_of {inst} {
    set walked {}
    set chain ""
    for {set step 0} {$step < 5000} {incr step} {
        if {[dict exists $::chains $inst]} {
            set chain [dict get $::chains $inst]
            break
        }
        lappend walked $inst
        set cell [[$inst getMaster] getName]
        set pin [expr {[regexp {^sg13g2_s?dfr} $cell] ? "SCD" : [string match sg13g2_dllr* $cell] ? "D" : "A"}]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} break
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set chain [[lindex $ports 0] getName]
            break
        }
        set inst [driver_of $net]
        if {$inst eq ""} break
    }
    foreach visited $walked { dict set ::chains $visited $chain }
    return $chain
}
set core_sinks {}
foreach net [clock_leaves core_clk] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"
            && [lsearch -exact $new_registers $inst] < 0} { lappend core_sinks $inst }
    }
}
# the flop ahead of a chain flop, through buffers, delay cells and lockup latches
proc chain_previous {inst} {
    set net [[$inst findITerm SCD] getNet]
    for {set step 0} {$step < 16} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [[$driver getMaster] getName]
        if {[regexp {^sg13g2_s?dfr} $cell]} { return $driver }
        set net [[$driver findITerm [expr {[string match sg13g2_dllr* $cell] ? "D" : "A"}]] getNet]
    }
    return ""
}
# a synchronizer's second stage keeps its first stage right ahead of it in the chain
proc second_stage {inst} {
    set previous [chain_previous $inst]
    if {$previous eq ""} { return 0 }
    set target [[$previous findITerm Q] getNet]
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 8 && $net ne $target} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    expr {$net eq $target}
}
set per_chain {}
set taken {}
foreach inst $new_registers {
    set place [center $inst]
    set order [lsort -integer -index 1 [lmap sink $core_sinks { list $sink [distance [center $sink] $place] }]]
    set done 0
    foreach pair $order {
        set sink [lindex $pair 0]
        if {[lsearch -exact $taken $sink] >= 0 || [second_stage $sink]} continue
        set chain [chain_of $sink]
        if {$chain eq "" || ([dict exists $per_chain $chain] && [dict get $per_chain $chain] >= 2)} continue
        set scan_in [[$sink findITerm SCD] getNet]
        [$inst findITerm SCD] connect $scan_in
        [$inst findITerm SCE] connect [[$sink findITerm SCE] getNet]
        [$sink findITerm SCD] disconnect
        [$sink findITerm SCD] connect [[$inst findITerm Q] getNet]
        lappend touched [$scan_in getName] [[[$inst findITerm SCE] getNet] getName] [[[$inst findITerm Q] getNet] getName]
        dict incr per_chain $chain
        lappend taken $sink
        puts "scan: [$inst getName] ahead of [$sink getName] in the chain from $chain"
        set done 1
        break
    }
    if {!$done} { fail "no chain place for [$inst getName]" }
}

# new and changed nets are routed anew
global_connect
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
set list [open $out.rerouted.txt w]
foreach name $rerouted { puts $list $name }
close $list
puts "nets to route: [llength $rerouted]"
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -verbose 1
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
check_placement
global_connect

if {$::failures} {
    puts "ECO PATCH FAILED: $::failures problems"
    exit 1
}
write_db $out.odb
puts "ECO PATCH DONE"
