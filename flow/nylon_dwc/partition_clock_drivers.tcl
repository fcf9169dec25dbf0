# Partition clock drivers
# u_part3's clock driver sits in the strip and u_part2's at the column's end of the row channel,
# so their links (164 and 44 um) ran from the driver's output to the partition's pin, past the
# point where the copy's own tree branches. Flat timing derates that wire late on a launching
# branch and early on a capturing one with no common-path credit, and paths inside u_part3 lost
# 10 ps that way. A driver over 20 um from its partition's clock pin moves to the row under the
# pin, so the link comes ahead of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk_core]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set driver [[[$term getNet] getFirstOutput] getInst]
  set pin [$term getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  lassign [$driver getLocation] x y
  set distance [expr {double(abs($x - $pin_x) + abs($y - [$pin yMin])) / $dbu}]
  if {$distance <= 20.0} continue

  if {[$pin yMin] != [[$inst getBBox] yMin]} {
    utl::error FLW 995 "[$inst getName]/clk_core is not on the partition's lower edge."
  }
  set width [[$driver getMaster] getWidth]
  $driver setLocation [expr {$pin_x - $width / 2}] [expr {[$pin yMin] - 4 * $dbu}]
  puts [format "Partition clock: %s moved %.1f um, under %s/clk_core" [$driver getName] $distance [$inst getName]]
}
