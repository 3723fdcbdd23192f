set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]

proc nearest_site {block x y width} {
  set best ""
  set best_distance -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} { continue }
    set step [$row getSpacing]
    set row_x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $step) * $step}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x + $width / 2 - $x) + abs($row_y + [$box dy] / 2 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y [$row getOrient]]
    }
  }
  return $best
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a diode beside each partition input pin and each pad gate that the partition drives, at the
# nearest row position, since the rows end at the pad ring. The router knows the partition's gates
# only as far as its abstract states them, and those of the pads not at all.
set targets {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getType] ne "BLOCK"} { continue }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    switch [[$iterm getMTerm] getIoType] {
      INPUT {
        lappend targets [list $net [pin_centre $iterm]]
      }
      OUTPUT {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $partition || ![$load isInputSignal]} { continue }
          lappend targets [list $net [pin_centre $load]]
        }
      }
      default {
        utl::error FLW 731 "partition pin [[$iterm getMTerm] getName] is neither input nor output"
      }
    }
  }
}

set placed 0
foreach target $targets {
  lassign $target net centre
  set name antenna_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  if {[$block findInst $name] ne "NULL"} {
    append name _$placed
  }
  set site [nearest_site $block {*}$centre $diode_width]
  if {$site eq ""} {
    utl::error FLW 732 "no row for the antenna cell of [$net getName]"
  }
  set inst [odb::dbInst_create $block $diode $name]
  $inst setOrient [lindex $site 2]
  $inst setLocation [lindex $site 0] [lindex $site 1]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr placed
}
utl::info FLW 733 "$placed antenna cells at the partition's edge"

# a buffer beside each partition output pin that drives a pad, the forwarded clock included. The
# partition's drivers are sized for its 80 fF port budget, and on the longer wire to a pad slot at
# 100 fF a sort output pad saw 0.63 ns of input slew and 0.6 ns more pad delay. That took the data
# past out_clk, whose net was shorter.
set pad_nets {}
set partition [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set inst
}] 0]
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} { continue }
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "PAD" || [string match "sg13g2_IOPad*" [[[$load getInst] getMaster] getName]]} {
      lappend pad_nets [list $net $iterm]
      break
    }
  }
}
foreach entry $pad_nets {
  lassign $entry net iterm
  lassign [pin_centre $iterm] x y
  set site [nearest_site $block $x $y [[[ord::get_db] findMaster sg13g2_buf_4] getWidth]]
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double([lindex $site 0]) / $dbu}] [expr {double([lindex $site 1]) / $dbu}]] \
    -buffer_name pad_driver_$name -net_name ${name}_to_pad
}
utl::info FLW 734 "[llength $pad_nets] partition outputs buffered toward their pads"

# pad nets repaired with the diodes in place, because a partition pin of half a picofarad takes an
# input pad past its 1.2 ns slew limit at p2c. The margins cover placement estimates that read about
# 15% under extraction here.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_connect
check_placement -verbose
