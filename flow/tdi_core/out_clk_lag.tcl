# The forwarded out_clk lags its data at the pins by design: a chain of delay cells between the divider
# register and the out_clk port buffer (specification, section Forwarded clock budget). Whole stages
# go in first and one trim stage last, each measured by the timer at the slow corner against
# OUT_CLK_CHAIN_NS. Its cells are kept from sizing and removal by repair, and they stand beside the
# port buffer in the east cluster.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set ::out_clk_chain_cell sg13g2_dlygate4sd3_1
# one more whole stage is among the trims, since it can land nearer than a smaller one
set trim_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set target [expr {double($::env(OUT_CLK_CHAIN_NS))}]

proc ::out_clk_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ::out_clk_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc ::out_clk_arrival {iterm} {
    set value [get_property [::out_clk_pin $iterm] arrival_max_rise]
    if {![string is double -strict $value]} {
        utl::error FLW 751 "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $value
}

# port buffer, then the divider register that feeds it
set bterm [$block findBTerm out_clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 752 "no out_clk port net" }
set buffer_out [::out_clk_driver [$bterm getNet]]
if {$buffer_out eq "" || ![string match "sg13g2_buf_*" [[[$buffer_out getInst] getMaster] getName]]} {
    utl::error FLW 753 "out_clk is not driven by a port buffer"
}
set port_buffer [$buffer_out getInst]
set buffer_in [$port_buffer findITerm A]

# Timing-driven placement may buffer the divider's net, since the sort port misses its setup until the
# chain stands. Those buffers and inverter pairs are taken out, so that the chain alone sets the lag.
set repair_cells {}
set driver [::out_clk_driver [$buffer_in getNet]]
while {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    lappend repair_cells [$driver getInst]
    set driver [::out_clk_driver [[[$driver getInst] findITerm A] getNet]]
}
set inverters [llength [lsearch -all -glob [lmap inst $repair_cells {[$inst getMaster] getName}] sg13g2_inv_*]]
if {[llength $repair_cells] && $driver ne "" && $inverters % 2 == 0} {
    $buffer_in disconnect
    $buffer_in connect [$driver getNet]
    set removed {}
    foreach inst $repair_cells {
        set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$out getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts "out_clk lag: port buffer joined to the divider's net, past [llength $repair_cells] repair cells,\
        [llength $removed] of them removed and the rest kept for their other loads"
}
set divider_q [::out_clk_driver [$buffer_in getNet]]
if {$divider_q eq "" || [[$divider_q getInst] findITerm CLK] eq "NULL"
    || ![string match "u_out.out_clk*" [[$divider_q getInst] getName]]} {
    set found [expr {$divider_q eq "" ? "nothing" : "[[$divider_q getInst] getName] ([[[$divider_q getInst] getMaster] getName])"}]
    utl::error FLW 754 "the out_clk port buffer is fed by $found, not by the divider register"
}
set box [$port_buffer getBBox]
set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]

# whole stages, each measured at the slow corner (the late arrival over the loaded corners), while
# one more stays within the target
proc ::out_clk_stage {name cell location buffer_in} {
    return [insert_buffer -buffer_cell $cell -load_pins [::out_clk_pin $buffer_in] -location $location \
        -buffer_name $name -net_name ${name}_net]
}
set base [::out_clk_arrival $buffer_in]
set chain 0.0
set count 0
set stage_delay 0.0
while {$count == 0 || $chain + $stage_delay <= $target} {
    if {$count >= 16} { utl::error FLW 755 "out_clk lag: 16 stages reach only $chain ns" }
    set_dont_touch [::out_clk_stage out_clk_lag$count $::out_clk_chain_cell $location $buffer_in]
    incr count
    set stage_delay [expr {[::out_clk_arrival $buffer_in] - $base - $chain}]
    if {$stage_delay <= 0.0} { utl::error FLW 756 "out_clk lag: stage $count measured at $stage_delay ns" }
    set chain [expr {$chain + $stage_delay}]
}

# trim stage: each cell is tried in its place and the one nearest the target is kept, or none when the
# whole stages alone are nearest
set trim [::out_clk_stage out_clk_trim [lindex $trim_cells 0] $location $buffer_in]
set trim_cell ""
set error [expr {abs($target - $chain)}]
set trials {}
foreach cell $trim_cells {
    replace_cell $trim $cell
    set delay [expr {[::out_clk_arrival $buffer_in] - $base - $chain}]
    if {$delay <= 0.0} { utl::error FLW 757 "out_clk lag: trim $cell measured at $delay ns" }
    lappend trials [format "%s %.3f" $cell $delay]
    if {abs($target - $chain - $delay) < $error} {
        set error [expr {abs($target - $chain - $delay)}]
        set trim_cell $cell
    }
}
if {$trim_cell eq ""} {
    remove_buffers [list [get_full_name $trim]]
    set trim_cell none
} else {
    replace_cell $trim $trim_cell
    set_dont_touch $trim
}
puts "out_clk lag: trim stages tried: [join $trials {, }] ns"
set chain [expr {[::out_clk_arrival $buffer_in] - $base}]
# the divider's net keeps its loads, so that no repair buffer joins the chain after it is measured
set_dont_touch [get_nets [[$divider_q getNet] getName]]

puts [format "out_clk lag: %d stages of %s and trim %s, %.3f ns at the slow corner against %.3f ns" \
    $count $::out_clk_chain_cell $trim_cell $chain $target]
