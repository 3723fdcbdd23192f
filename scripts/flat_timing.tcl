proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat $::env(FLAT_MODE) $::env(FLAT_CORNER): ERROR $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    puts "flat $::env(FLAT_MODE) $::env(FLAT_CORNER): ERROR $name $path cannot be read"
    exit 2
  }
  return $path
}

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set out [need FLAT_OUT]
set platform [need PLATFORM_DIR]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries of the corner
switch $corner {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    puts "flat $mode $corner: ERROR the corner is slow or fast"
    exit 2
  }
}
lappend libs [need_file FLAT_BONDPAD_LIB]
foreach lib $libs {
  if {![file readable $lib]} {
    puts "flat $mode $corner: ERROR library $lib cannot be read"
    exit 2
  }
  read_liberty $lib
}

# both levels, each with its own parasitics
read_verilog [need_file FLAT_CORE_NETLIST]
read_verilog [need_file FLAT_TOP_NETLIST]
link_design tignish
set partition [need FLAT_CORE_INSTANCE]
if {[get_cells -quiet $partition] eq ""} {
  puts "flat $mode $corner: ERROR no instance $partition in the top"
  exit 2
}
read_spef [need_file FLAT_TOP_SPEF]
read_spef -path $partition [need_file FLAT_CORE_SPEF]

foreach sdc [need FLAT_SDC] {
  if {![file readable $sdc]} {
    puts "flat $mode $corner: ERROR constraints $sdc cannot be read"
    exit 2
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the SPEF readers annotate what they match, so an unannotated net means a netlist and a SPEF from
# different layouts
source [file join [file dirname [info script]] unannotated_nets.tcl]
if {[catch {unannotated_loaded_nets $out.annotation.rpt} unannotated]} {
  puts "flat $mode $corner: ERROR $unannotated"
  exit 2
}
# a port's net ends on its pad's pin with no wire
set unexplained {}
foreach entry $unannotated {
  if {![lindex $entry 2]} { lappend unexplained $entry }
}
if {[llength $unexplained] > 0} {
  puts "flat $mode $corner: ERROR [llength $unexplained] drivers lack parasitics, first [lindex $unexplained 0 0] (see $out.annotation.rpt)"
  exit 2
}

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $out.hold.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  puts "flat $mode $corner: ERROR no timed path (setup $setup, hold $hold)"
  exit 2
}
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "pass"}]
puts [format "flat %-5s %-4s setup %8.3f ns  hold %8.3f ns  %s" $mode $corner $setup $hold $verdict]
exit [expr {$verdict eq "FAIL"}]
