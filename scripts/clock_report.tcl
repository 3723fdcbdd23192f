set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CLOCK_CORNER)
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} { error "CLOCK_CORNER must be slow, typ or fast, not '$corner'" }
lassign [dict get $views $corner] cells macros
# CLOCK_SPEF is an extraction, or the word placement for the estimate of a stage before routing
set parasitics $::env(CLOCK_SPEF)
set files [list $::env(CLOCK_ODB)]
if {$parasitics ne "placement"} { lappend files $parasitics }
foreach file $files {
    if {![file readable $file]} { error "cannot read $file" }
}

# targets, which bind at the slow corner
set targets {}
if {$corner eq "slow"} {
    foreach {key name} {mean CLOCK_MEAN_MAX skew CLOCK_SKEW_MAX levels CLOCK_LEVELS_MAX status CLOCK_STATUS_MAX} {
        if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
            error "$name must give the target at the slow corner"
        }
        dict set targets $key $::env($name)
    }
}
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} { source $::env(CLOCK_CASE) }

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/lib/$cells.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macros.lib
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
    source $kit/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}
}

# walk the core tree: buffers and inverters pass, gates open a branch
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
if {$root eq "NULL"} { error "no core_clk net" }
set queue [list [list $root top 0]]
set sinks {}
set levels {}
set gates {}
set buffers 0
set nets 0
set widest 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net branch depth
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $widest} { set widest $loads }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set next ""
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr buffers
            set next $branch
        } elseif {[string match "sg13g2_slgcp*" $master] && $pin eq "CLK"} {
            lappend gates [$inst getName]
            set next [$inst getName]
        } elseif {[string match "sg13g2_mux2*" $master]} {
            continue
        } elseif {[[$inst getMaster] isBlock]} {
            continue
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict lappend sinks $branch "[$inst getName]/$pin"
            lappend levels $depth
            continue
        } else {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $next [expr {$depth + 1}]] }
        }
    }
}
if {![dict size $sinks]} { error "no clock pins below core_clk" }

# insertion delay and skew over the registers, SRAMs aside, and within each gated branch
set all {}
set slews {}
set gated 0
set branch_skew 0.0
set missing 0
dict for {branch pins} $sinks {
    set values {}
    foreach name $pins {
        set value [arrival [get_pins $name]]
        if {$value eq ""} { incr missing; continue }
        lappend values $value
        lappend slews [get_property [get_pins $name] slew_max]
    }
    if {![llength $values]} continue
    lappend all {*}$values
    if {$branch ne "top"} {
        incr gated [llength $pins]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$spread > $branch_skew} { set branch_skew $spread }
    }
}
if {$missing} { error "$missing clock pins below core_clk have no arrival" }

# each gate against the middle of its registers
set units [expr {double([$block getDbUnitsPerMicron])}]
set far_gate ""
set far_distance 0.0
set distance_sum 0.0
foreach gate $gates {
    if {![dict exists $sinks $gate]} continue
    lassign [[$block findInst $gate] getLocation] gate_x gate_y
    set x 0.0
    set y 0.0
    set pins [dict get $sinks $gate]
    foreach name $pins {
        lassign [[$block findInst [string map {\\ {}} [file dirname $name]]] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set distance [expr {(abs($x / [llength $pins] - $gate_x) + abs($y / [llength $pins] - $gate_y)) / $units}]
    set distance_sum [expr {$distance_sum + $distance}]
    if {$distance > $far_distance} {
        set far_distance $distance
        set far_gate $gate
    }
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
set sum 0.0
foreach value $all { set sum [expr {$sum + $value}] }
set mean [expr {$sum / [llength $all]}]
puts [format "CLOCK corner %s" $corner]
puts [format "CLOCK registers %d, under a gate %d, gates %d, tree buffers and inverters %d" \
    [llength $all] $gated [llength $gates] $buffers]
puts [format "CLOCK insertion min %.3f mean %.3f max %.3f ns" $low $mean $high]
puts [format "CLOCK skew %.3f ns over all registers, %.3f ns at most within one gated branch" \
    [expr {$high - $low}] $branch_skew]
if {[llength $gates]} {
    puts [format "CLOCK gate to the middle of its registers: mean %.1f um, at most %.1f um (%s)" \
        [expr {$distance_sum / [llength $gates]}] $far_distance $far_gate]
}
set deepest [tcl::mathfunc::max {*}$levels]
set level_sum 0
foreach level $levels { incr level_sum $level }
set skew [expr {$high - $low}]
puts [format "CLOCK levels at most %d, mean %.2f (buffers, inverters and gates from the core_clk pin to a register)" \
    $deepest [expr {double($level_sum) / [llength $levels]}]]
puts [format "CLOCK nets %d, most loads on one %d; register clock pin slew at most %.3f ns" \
    $nets $widest [tcl::mathfunc::max {*}$slews]]

# registers of the status outputs, found back from each port through buffers and inverters
set status_latest ""
set status_found {}
foreach port {bist_done bist_fail irq} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net at the port $port" }
    set net [$bterm getNet]
    set register ""
    for {set step 0} {$step < 16 && $register eq ""} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[$driver findITerm CLK] ne "NULL"} {
            set register $driver
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$register eq ""} { error "no register found behind the port $port" }
    set value [arrival [get_pins "[$register getName]/CLK"]]
    if {$value eq ""} { error "no clock arrival at the register of $port" }
    lappend status_found [format "%s %.3f" $port $value]
    if {$status_latest eq "" || $value > $status_latest} { set status_latest $value }
}
puts "CLOCK status output registers: [join $status_found {, }] ns"

# targets
set failed 0
foreach {key label value unit} [list mean "mean insertion" $mean " ns" skew skew $skew " ns" levels levels $deepest "" \
    status "status register insertion" $status_latest " ns"] {
    if {![dict exists $targets $key]} continue
    set limit [dict get $targets $key]
    if {$value > $limit} {
        puts [format "CLOCK FAIL %s %s%s over the target of %s%s" $label [expr {$key eq "levels" ? $value : [format %.3f $value]}] $unit $limit $unit]
        incr failed
    }
}
if {$failed} { exit 1 }
if {[dict size $targets]} {
    puts [format "CLOCK PASS mean insertion, skew, levels and status registers within %s ns, %s ns, %s and %s ns" \
        [dict get $targets mean] [dict get $targets skew] [dict get $targets levels] [dict get $targets status]]
}
