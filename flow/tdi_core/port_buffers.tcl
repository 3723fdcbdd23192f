# a buffer beside every input under case analysis in func (scan_en). The flow's port buffering skips
# those, and their nets would meet logic straight from the pin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_sources} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) / double($units)}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2)) / double($units)}]
    # bus brackets in an instance name break the parasitics' name map at sign-off
    set base [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name ${base}_input -net_name ${base}_buffered]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
}
puts "input buffers added: [join $buffered {, }]"

# sort output port buffers sized up to sg13g2_buf_8 and kept from later sizing. The pins lie up to
# 470 um from the register block beside out_clk, and the flow's smallest buffer gave 0.71 ns of slew
# at the pin, a slow edge into the chip's pad drivers.
set sized {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^out_(data\[[0-9]+\]|line_start|line_valid|overflow)$} $name]} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
        utl::error FLW 741 "sort output $name is not driven by a port buffer"
    }
    replace_cell [get_cells [$driver getName]] sg13g2_buf_8
    set_dont_touch [get_cells [$driver getName]]
    lappend sized $name
}
if {[llength $sized] != 11} {
    utl::error FLW 742 "[llength $sized] sort outputs sized, 11 expected"
}
puts "sort output buffers sized to sg13g2_buf_8: [join $sized {, }]"

# out_clk lag chain
source $::env(OUT_CLK_LAG_TCL)
