# Cells out of the array's channels, after global placement
# The channels have no rows (macros.tcl), but the global placer spreads cells by density alone,
# and it put logic and its own timing buffers in the row channel under the north partitions'
# pins. The resizer then buffered the nets as placed, and legalization moved the buffers up to
# 155 um, into the column: u_parser.tok_valid[2] reached u_part2 from the strip through the column
# and back (-162 ps after the tree). Placement blockages over the channels made the placer diverge
# at its first iteration (GPL-0304), so each cell that it leaves in the array's bounds moves to
# the L before the drop and leg buffers and the resizer see the nets.
#
# A cell goes where its nets lead, not where it lies. Moved straight left from the row channel,
# the AO22 that joins the north partitions' tok_ready with the bus selects landed at the top of
# the column, 160 um from every net it has, and the tok_ready of u_part3 then ran west along the
# strip, up the column and back to the token bus (-413 ps after the tree). A north partition's
# pin is reached through its drop buffer in the strip under it (drop_buffers.tcl), so it counts
# there. Each net counts once, at the mean of its other pins; nets of more than 32 pins, clocks
# and supplies are left out. The mean of the nets is then taken to the nearer leg of the L.
source $::env(DWC_FLOW)/nylon_dwc/array.tcl
set leg_margin 5.0
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set column_right [expr {$array_x - $leg_margin}]
set strip_top [expr {$array_y - $leg_margin}]
set drop_point_y [expr {$array_y - 3.0}]

proc ::channel_pin_point {iterm drop_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$iterm getInst] getName] in {u_part2 u_part3}} {
    set y $drop_y
  }
  return [list $x $y]
}

set moved 0
set by_nets 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {$x < $array_x || $y < $array_y} continue

  # Mean of the nets' means
  set sum_x 0.0
  set sum_y 0.0
  set nets 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [::channel_pin_point $other $drop_point_y]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pbox [$bpin getBBox]
        lappend others [list [expr {([$pbox xMin] + [$pbox xMax]) / 2.0 / $dbu}] \
          [expr {([$pbox yMin] + [$pbox yMax]) / 2.0 / $dbu}]]
        break
      }
    }
    if {![llength $others] || [llength $others] > 32} continue
    set net_x 0.0
    set net_y 0.0
    foreach point $others {
      set net_x [expr {$net_x + [lindex $point 0]}]
      set net_y [expr {$net_y + [lindex $point 1]}]
    }
    set sum_x [expr {$sum_x + $net_x / [llength $others]}]
    set sum_y [expr {$sum_y + $net_y / [llength $others]}]
    incr nets
  }
  if {$nets} {
    set x [expr {$sum_x / $nets}]
    set y [expr {$sum_y / $nets}]
    incr by_nets
  }

  # Onto the nearer leg
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  if {$x >= $array_x - $leg_margin && $y >= $array_y - $leg_margin} {
    if {$y - $array_y < $x - $array_x} {
      set y $strip_top
    } else {
      set x $column_right
    }
  }
  if {$x > $column_right} {
    set y [expr {min($y, $strip_top)}]
  }
  set x [expr {max($core_lx, $x - $width / 2)}]
  set y [expr {max($core_ly, $y - $height / 2)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
}
puts "Channel cells: $moved cells moved from the array's bounds to the strip or the column, $by_nets of them by their nets"
