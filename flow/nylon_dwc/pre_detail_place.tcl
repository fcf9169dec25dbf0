# Cells off the rows
# The resizer buffers long wires where they run, over the partitions and the channels, where no
# row lies. The legalizer's search for a site 75 um or more away took over ten minutes, so each
# such cell is first moved to the nearest point of a row.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::on_row {rows x y} {
  foreach row $rows {
    lassign $row lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}

# A cell stops 1 um short of a row's end, where the legalizer's padding would reach past it.
set margin [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCoreAutoPlaceable]} continue
  lassign [$inst getLocation] x y
  if {[::on_row $rows $x $y]} continue
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row lx ly ux uy
    set row_x [expr {min(max($x, $lx + $margin), $ux - $width - $margin)}]
    set distance [expr {abs($row_x - $x) + abs($ly - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $ly]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "Cells moved onto the rows: $moved"
