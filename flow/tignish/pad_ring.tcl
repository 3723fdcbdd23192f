# leads of the bond list: lead, edge, signal, pad instance, cell
proc read_bond_list {path} {
  set leads {}
  set row {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^   \* - (\d+)\s*$} $line -> lead]} {
      if {[llength $row] == 5} { lappend leads $row }
      set row [list $lead]
    } elseif {[llength $row] > 0 && [llength $row] < 5 && [regexp {^     - ?(.*)$} $line -> field]} {
      lappend row [string map {` ""} [string trim $field]]
    }
  }
  close $file
  if {[llength $row] == 5} { lappend leads $row }
  if {[llength $leads] != 100} {
    utl::error FLW 701 "bond list $path gives [llength $leads] leads, not 100"
  }
  return $leads
}

# pad pin on the cell's outer edge, its box by layer
proc outer_pad_pin {master} {
  set term ""
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0 || [$box getTechLayer] eq "NULL"} { continue }
        if {$term ne "" && $term ne $mterm} {
          utl::error FLW 709 "[$master getName]: pins [$term getName] and [$mterm getName] both reach the outer edge"
        }
        set term $mterm
        dict set boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$term eq ""} {
    utl::error FLW 710 "[$master getName] has no pin on its outer edge"
  }
  return [list $term $boxes]
}

# master box to die coordinates
proc placed_box {inst box} {
  set rect [odb::Rect]
  $rect init {*}$box
  [$inst getTransform] apply $rect
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# The bridges are only recorded here and drawn after detailed routing, because the router counts a
# Metal2 bridge with the bond pad as one shape over the 30 um maximum width. The pad nets are made
# special so that the router leaves the gap alone.
proc place_bond_pads {block bond_name gap_um} {
  set bond [[ord::get_db] findMaster $bond_name]
  if {$bond eq "NULL"} {
    utl::error FLW 711 "no bond pad master $bond_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set bond_layers {}
  foreach mpin [[$bond findMTerm pad] getMPins] {
    foreach box [$mpin getGeometry] { lappend bond_layers [[$box getTechLayer] getName] }
  }
  set top_signal [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_IOPad* [$master getName]]} { continue }
    lassign [outer_pad_pin $master] term boxes
    set net [[$inst findITerm [$term getName]] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 712 "[$inst getName]: pad pin [$term getName] is on no net"
    }
    # pin span along the edge
    set spans {}
    set depth 0
    foreach {layer box} $boxes {
      lappend spans [list [lindex $box 0] [lindex $box 2]]
      set depth [expr {max($depth, [lindex $box 3])}]
    }
    lassign [lindex $spans 0] x0 x1
    if {[llength [lsort -unique $spans]] != 1 || $x1 - $x0 != [$bond getWidth]} {
      utl::error FLW 713 "[$inst getName]: pad pin spans $spans, the bond pad is [$bond getWidth] wide"
    }
    set pad_box [placed_box $inst [list $x0 [expr {-$gap - [$bond getHeight]}] $x1 [expr {-$gap}]]]
    set bond_inst [odb::dbInst_create $block $bond "IO_BOND_[$inst getName]"]
    $bond_inst setOrient [$inst getOrient]
    $bond_inst setLocation [lindex $pad_box 0] [lindex $pad_box 1]
    $bond_inst setPlacementStatus FIRM
    set got [$bond_inst getBBox]
    if {[list [$got xMin] [$got yMin] [$got xMax] [$got yMax]] ne $pad_box} {
      utl::error FLW 714 "[$bond_inst getName] landed at [$got xMin] [$got yMin], not at $pad_box"
    }
    set bond_pin [$bond_inst findITerm pad]
    $bond_pin connect $net
    $net setSpecial
    $bond_pin setSpecial
    # supply port pins on the bond pads
    if {[$net getSigType] in {POWER GROUND}} {
      set bterm [$block findBTerm [$net getName]]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setIoType INPUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
      } elseif {[$bterm getNet] ne $net} {
        utl::error FLW 717 "port [$net getName] is not on the supply [$net getName]"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] {*}$pad_box
      $bpin setPlacementStatus FIRM
    }
    # bridge layers, a signal's only up to the top routing layer
    set bridge {}
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    foreach {layer box} $boxes {
      if {$layer ni $bond_layers} { continue }
      if {$signal && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_signal} { continue }
      lappend bridge $layer {*}[placed_box $inst [list $x0 [expr {-$gap}] $x1 $depth]]
    }
    if {$bridge eq ""} {
      utl::error FLW 715 "[$inst getName]: its pad pin and the bond pad share no layer"
    }
    odb::dbStringProperty_create $bond_inst tignish_bridge $bridge
    incr placed
  }
  utl::info FLW 716 "$placed bond pads [expr {double($gap) / $dbu}] um outside their pad cells"
}

set leads [read_bond_list $::env(TIGNISH_BOND_LIST)]

# supplies of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows inside the bond pads and the seal ring
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pad_depth [expr {double([[[ord::get_db] findMaster sg13g2_Corner] getHeight]) / $dbu}]
set ring_offset $::env(TIGNISH_RING_OFFSET)
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# 25 lead slots an edge, on the whole-micron pitch of the die outline
set pitch $::env(TIGNISH_SLOT_PITCH)
set first_slot $::env(TIGNISH_FIRST_SLOT)
set die [ord::get_die_area]
set row_end [expr {[lindex $die 2] - [lindex $die 0] - $ring_offset - $pad_depth}]
if {$first_slot < $ring_offset + $pad_depth || $first_slot + 25 * $pitch > $row_end} {
  utl::error FLW 708 "pad slots from $first_slot um at $pitch um leave the pad row of [expr {$ring_offset + $pad_depth}] to $row_end um"
}
utl::info FLW 702 "pad slots: pitch $pitch um, first slot at $first_slot um, row ends at $row_end um"

set rows {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
set placed 0
foreach lead $leads {
  lassign $lead number edge signal instance cell
  if {$instance eq ""} { continue }
  switch $edge {
    west  { set slot [expr {25 - $number}] }
    south { set slot [expr {$number - 26}] }
    east  { set slot [expr {$number - 51}] }
    north { set slot [expr {100 - $number}] }
  }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 703 "lead $number: no pad instance $instance in the netlist"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    utl::error FLW 704 "lead $number: $instance is [[$inst getMaster] getName], the bond list says $cell"
  }
  set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set start [expr {$first_slot + $slot * $pitch + ($pitch - $width) / 2.0}]
  place_pad -row [dict get $rows $edge] -location $start $instance
  incr placed
}

# every pad of the netlist must have a lead
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
if {[llength $pads] != $placed} {
  utl::error FLW 705 "[llength $pads] pad cells in the netlist, $placed in the bond list"
}

# corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads and bridges
global_connect
place_bond_pads [ord::get_db_block] bondpad_70x70 $::env(TIGNISH_BOND_GAP)

remove_io_rows

# signal ports on the pad pins' Metal5
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set pad_pin ""
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq ""} {
    utl::error FLW 706 "port [$bterm getName] reaches no pad cell"
  }
  # the pad pin is the same rectangle on every layer, so its box is the Metal5 shape
  set on_metal5 0
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $metal5} { incr on_metal5 }
    }
  }
  if {$on_metal5 == 0} {
    utl::error FLW 707 "pad pin of [$bterm getName] has no Metal5 shape"
  }
  set rect [$pad_pin getBBox]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
}
