set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(1.0 * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# rows cut by hand round the partition, because cut_rows also dropped the full rows in the narrow
# bands above and below it, where the antenna cells of the north pins must stand
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} { continue }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $row_x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$row_x + (($x2 - $row_x + $step - 1) / $step) * $step}]
    set right_sites [expr {($row_end - $right_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $step
    }
    incr cut
    break
  }
}
utl::info FLW 721 "$cut rows cut around [llength $keep_outs] partition(s), [llength [$block getRows]] rows left"
