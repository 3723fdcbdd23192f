# bond pad bridges, as the pad ring recorded them
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pads 0
set bridges 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { incr pads }
  set bridge [odb::dbStringProperty_find $inst tignish_bridge]
  if {$bridge eq "NULL"} { continue }
  set net [[$inst findITerm pad] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 720 "[$inst getName] is on no net"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach {layer x0 y0 x1 y1} [$bridge getValue] {
    odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  }
  incr bridges
}
if {$bridges == 0 || $bridges != $pads} {
  utl::error FLW 721 "$bridges bond pad bridges for $pads pad cells"
}
utl::info FLW 722 "$bridges bond pad bridges drawn"
