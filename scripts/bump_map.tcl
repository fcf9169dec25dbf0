# Bump map of nylon_dwc, from a database with its power grid
# openroad -exit scripts/bump_map.tcl, with DWC_BUMP_ODB set to the database and DWC_BUMP_DIR to
# the folder that gets bumps.csv and power_sources.toml.
read_db $::env(DWC_BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Array
# A 50 um pitch over the whole outline, centred, with every 16 um pad inside the die. VDD and
# VSS alternate in a checkerboard, VDD at the south-west corner.
set pitch 50.0
set pad 16.0
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# M9 straps of each net, as x ranges
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "The database has no $net_name net."
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength [dict get $straps $net_name]]} {
    utl::error FLW 972 "$net_name has no M9 straps."
  }
}

# Source points
# A bump feeds the M9 straps of its net that run under its pad, through the pad's via array
# along the whole 16 um. So each such strap gets four source points on its centre line, at 2 and
# 6 um either side of the pad's centre row, leaving out any past the strap's end at the core
# edge. A bump over no strap of its net is an error.
set table [open $::env(DWC_BUMP_DIR)/bumps.csv w]
puts $table "bump,row,column,net,x_um,y_um,pad_um,straps"
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set under 0
    foreach strap [dict get $straps $net] {
      lassign $strap lx ux ly uy
      set centre [expr {($lx + $ux) / 2}]
      if {$centre < $x - $pad / 2 || $centre > $x + $pad / 2} continue
      set points 0
      foreach offset {-6.0 -2.0 2.0 6.0} {
        set point [expr {$y + $offset}]
        if {$point < $ly || $point > $uy} continue
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point]
        incr points
      }
      if {$points} {
        incr under
      }
    }
    if {$under == 0} {
      utl::error FLW 973 "Bump at ($x, $y) lies over no M9 strap of $net."
    }
    puts $table [format "B%d_%d,%d,%d,%s,%.3f,%.3f,%.1f,%d" $row $column $row $column $net $x $y $pad $under]
  }
}
close $table

set toml [open $::env(DWC_BUMP_DIR)/power_sources.toml w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $toml
puts "Bumps: $rows rows by $columns columns at $pitch um, [llength [dict get $sources VDD]] VDD and\
  [llength [dict get $sources VSS]] VSS source points"
