read_db $::env(SCAN_ODB)
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} { source $::env(SCAN_CASE) }

set block [ord::get_db_block]
set chain_count 8
set spread 0.05
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# cells that pass the chain on unchanged: buffers, delay cells and inverter pairs
proc passes {inst} { regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# the root of a clock pin: an input port or a clock mux, through gates, buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set inst [driver_of $net]
        if {$inst eq ""} { return none }
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_mux2*" $master]} { return [$inst getName] }
        set net [[$inst findITerm [expr {[string match "sg13g2_slgcp*" $master] ? "CLK" : "A"}]] getNet]
        if {$net eq "NULL"} { return [$inst getName] }
    }
    return none
}

# the next scan element fed from a net: a flop's SCD or a lockup latch's D, through cells that pass it on
proc next_elements {net} {
    set found {}
    set nets [list $net]
    set inverted {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [string match "sg13g2_dllrq*" [[$inst getMaster] getName]]} {
                lappend found [list latch $inst]
            } elseif {$pin eq "A" && [passes $inst]} {
                set out [[$inst findITerm [expr {[string match "sg13g2_inv*" [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $found
}

# the register behind an output port
proc port_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq ""} { return "" }
        if {[$inst findITerm SCD] ne "NULL"} { return $inst }
        if {![passes $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}

# trace each chain from its scan input to the register of its scan output
set seen {}
set lengths {}
set lines {}
set lockups 0
for {set i 0} {$i < $chain_count} {incr i} {
    set tail [port_register [[$block findBTerm "out_data\[$i\]"] getNet]]
    if {$tail eq ""} { fail "chain $i: no register behind out_data\[$i\]" }
    set net [[$block findBTerm "pix_data\[$i\]"] getNet]
    set members {}
    set previous_root ""
    set last ""
    while 1 {
        set next [next_elements $net]
        if {![llength $next]} break
        if {[llength $next] > 1} {
            fail "chain $i forks after [llength $members] flops into [llength $next] scan inputs"
            break
        }
        lassign [lindex $next 0] kind inst
        if {[dict exists $seen $inst]} {
            fail "chain $i meets [$inst getName] a second time"
            break
        }
        dict set seen $inst $i
        if {$kind eq "latch"} {
            incr lockups
            lappend lines "$i latch [$inst getName]"
            set previous_root ""
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous_root ne "" && $root ne $previous_root} {
            fail "chain $i passes from $previous_root to $root without a lockup latch at [$inst getName]"
        }
        set previous_root $root
        lappend members $inst
        lappend lines "$i [llength $members] [$inst getName] $root"
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$last ne $tail} {
        fail "chain $i ends on [expr {$last eq "" ? "nothing" : [$last getName]}], not on the register of out_data\[$i\]"
    }
    if {$last ne "" && [string match "*.meta\$*" [$last getName]]} { fail "chain $i ends on a synchronizer's first stage" }
    # a first stage is followed in the chain by its own second stage, which it feeds, maybe through a
    # hold buffer
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
        if {![string match "*.meta\$*" [$a getName]]} continue
        set d_net [[$b findITerm D] getNet]
        for {set depth 0} {$depth < 8 && $d_net ne [[$a findITerm Q] getNet]} {incr depth} {
            set driver [driver_of $d_net]
            if {$driver eq "" || ![passes $driver]} break
            set d_net [[$driver findITerm A] getNet]
        }
        if {$d_net ne [[$a findITerm Q] getNet]} { fail "chain $i: [$a getName] is not followed by its second stage" }
    }
    lappend lengths [llength $members]
}

set covered 0
foreach inst $flops { if {[dict exists $seen $inst]} { incr covered } }
if {$covered != [llength $flops]} { fail "[expr {[llength $flops] - $covered}] of [llength $flops] scan flops are in no chain" }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > (1.0 + $spread) * $shortest} {
    fail "chain lengths $shortest to $longest differ by more than [expr {int($spread * 100)}]%"
}

set out [open $::env(SCAN_LIST) w]
puts $out "# chain position flop clock_root (latch lines: chain latch name)"
puts $out [join $lines \n]
close $out
puts [format "chains %s, %d flops of %d, %d lockup latches" [join $lengths " "] $covered [llength $flops] $lockups]
if {$failures} {
    puts "SCAN CHAINS FAILED: $failures"
    exit 1
}
puts "SCAN CHAINS PASSED"
