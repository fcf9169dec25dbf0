# Cells out of the array's channels, after global placement
# The channels have no rows (macros.tcl), but the global placer spreads cells by density alone,
# and it put logic and its own timing buffers in the row channel under the north partitions'
# pins. The resizer then buffered the nets as placed, and legalization moved the buffers up to
# 155 um, into the column: u_parser.tok_valid[2] reached u_part2 from the strip through the column
# and back (-162 ps after the tree). Placement blockages over the channels made the placer diverge
# at its first iteration (GPL-0304), so each cell that it leaves in the array's bounds moves to the
# nearer leg of the L, straight down to the strip or straight left to the column, before the
# drop and leg buffers and the resizer see the nets.
source $::env(DWC_FLOW)/nylon_dwc/array.tcl
set leg_margin 5.0
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {$x < $array_x || $y < $array_y} continue
  lassign [$inst getLocation] lx ly
  if {$y - $array_y < $x - $array_x} {
    $inst setLocation $lx [expr {round(($array_y - $leg_margin) * $dbu)}]
  } else {
    $inst setLocation [expr {round(($array_x - $leg_margin) * $dbu) - [[$inst getMaster] getWidth]}] $ly
  }
  incr moved
}
puts "Channel cells: $moved cells moved from the array's bounds to the strip or the column"
