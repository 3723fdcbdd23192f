# Drivers that read_spef left without parasitics, on nets that have loads: a netlist and a SPEF from
# different layouts. The result lists {driver net at_port}. net is empty for a driver that matches
# no pin or port, and at_port is 1 where the driver is a port or its net reaches one, since such a
# net may end on a pad's pin with no wire. A report that cannot be parsed is an error.
proc unannotated_loaded_nets {report} {
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    set annotation [read $file]
    close $file
    if {![regexp -line {^Found \d+ unannotated drivers} $annotation]
        || ![regexp -line {^Found \d+ partially unannotated drivers} $annotation]} {
        error "the annotation report $report was not understood"
    }

    set found {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set port [get_ports -quiet $name]
        set pin [get_pins -quiet $name]
        if {$port eq "" && $pin eq ""} {
            lappend found [list $name "" 0]
            continue
        }
        set net [get_nets -quiet -of_objects [expr {$port ne "" ? $port : $pin}]]
        if {$net eq ""} continue
        # a driver with no load has no wire either
        if {[get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue
        set at_port [expr {$port ne "" || [get_ports -quiet -of_objects $net] ne ""}]
        lappend found [list $name [get_full_name $net] $at_port]
    }
    return $found
}
