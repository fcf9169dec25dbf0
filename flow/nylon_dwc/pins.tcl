# Pin sides
# Both streams enter on the west edge beside the column that parses and encodes them, s_axis in
# the south half next to the parser and stores, m_axis in the north half next to the encoder.
# Everything else is on the south edge. The AHB ports, clk_ahb, rst_ahb_n and the AHB chain lie
# under u_part0, where the AHB slave sits in the strip. clk_core, rst_core_n, scan_en, test_mode
# and the top's core chains lie at the corner of the column and the strip, nearest to the parser,
# the reset synchronizer and the column's flops. Each partition's chains lie under its column of
# the array, since its scan pins are on its south edge.
source $::env(DWC_FLOW)/nylon_dwc/array.tcl
set die_uy [expr {double([[$block getDieArea] yMax]) / $dbu}]
set middle_y [expr {$die_uy / 2}]
set west_x $array_x
set east_x [expr {$array_x + $pitch_x}]

proc ::bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set_io_pin_constraint -region left:[format "%.2f-%.2f" 2.0 $middle_y] \
  -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region left:[format "%.2f-%.2f" $middle_y [expr {$die_uy - 2.0}]] \
  -pin_names [get_ports {m_axis_*}]

set_io_pin_constraint -region bottom:[format "%.2f-%.2f" 2.0 [expr {$west_x - 1.0}]] \
  -pin_names [get_ports [concat clk_core rst_core_n scan_en test_mode [::bits scan_in 16 18] [::bits scan_out 16 18]]]
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" $west_x [expr {$west_x + $part_width}]] \
  -pin_names [get_ports [concat {ahb_* irq clk_ahb rst_ahb_n scan_in[19] scan_out[19]} \
    [::bits scan_in 0 3] [::bits scan_out 0 3] [::bits scan_in 8 11] [::bits scan_out 8 11]]]
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" $east_x [expr {$east_x + $part_width}]] \
  -pin_names [get_ports [concat [::bits scan_in 4 7] [::bits scan_out 4 7] [::bits scan_in 12 15] [::bits scan_out 12 15]]]
