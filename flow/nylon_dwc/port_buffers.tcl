# Port buffers at their pins, after global placement
# buffer_ports puts a buffer on each signal port ahead of global placement, which then places it by
# wirelength like any other cell: with one pin on the port's net and its loads on the other, it
# went to the loads. In the clean run of 939a4fb the input buffers of ahb_hwdata stood 57 to 103 um
# from their pins on the south edge, up in the column. The top's timing model lumps such a net into
# the pin's capacitance, and the integrator's driver then sees that capacitance without the wire's
# resistance: the slow model's setup and hold at those ports were up to 12.2 ps off the routed
# top's own (make check-views). So each buffer that buffer_ports put on a port is moved to its
# pin, before the channel, drop and leg buffers and the resizer see the nets: the port's net is
# then a few um long, its pin capacitance is the buffer's own, and the resizer buffers the
# buffer's other net along the legs. Clock ports are left to the tree.
source $::env(DWC_FLOW)/nylon_dwc/array.tcl
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
# Distance from the core's edge to the buffer's centre, in um: past the edge's tap and end cells.
set port_inset 2.0

set port_moved 0
set port_far 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  # buffer_ports names its buffers inputN and outputN.
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || ![$master isCoreAutoPlaceable]} continue
  if {![string match BUF* [$master getName]]} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    utl::error FLW 986 "Port [$bterm getName] has [llength $bpins] pins."
  }
  set pbox [[lindex $bpins 0] getBBox]
  set px [expr {double([$pbox xMin] + [$pbox xMax]) / 2 / $dbu}]
  set py [expr {double([$pbox yMin] + [$pbox yMax]) / 2 / $dbu}]
  set x [expr {min(max($px, $core_lx + $port_inset), $core_ux - $port_inset)}]
  set y [expr {min(max($py, $core_ly + $port_inset), $core_uy - $port_inset)}]
  if {$x >= $array_x && $y >= $array_y} {
    utl::error FLW 987 "Port [$bterm getName] faces the partition array."
  }
  set box [$inst getBBox]
  set old_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set old_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set port_far [expr {max($port_far, abs($old_x - $x) + abs($old_y - $y))}]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  incr port_moved
}
if {!$port_moved} {
  utl::error FLW 988 "No port buffer found."
}
puts [format "Port buffers: %d moved to their pins, the farthest from %.1f um" $port_moved $port_far]
