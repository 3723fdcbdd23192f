# Drivers that read_spef left without parasitics, on nets that have loads and reach no port: a
# netlist and a SPEF from different layouts. The result lists {driver net}, with an empty net for a
# driver that matches no pin. A report that cannot be parsed is an error.
proc unannotated_loaded_nets {report} {
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    set annotation [read $file]
    close $file
    if {![regexp -line {^Found \d+ unannotated drivers} $annotation]
        || ![regexp -line {^Found \d+ partially unannotated drivers} $annotation]} {
        error "the annotation report $report was not understood"
    }

    # a port's net ends on its pad's pin with no wire, and a driver with no load has none either
    set found {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {[get_ports -quiet $name] ne ""} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend found [list $name ""]
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""} continue
        if {[get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue
        lappend found [list $name [get_full_name $net]]
    }
    return $found
}
