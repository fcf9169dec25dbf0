# Partition array
# u_part0 south-west, u_part1 south-east, u_part2 north-west, u_part3 north-east, all R0 with
# their pins facing south.
source $::env(DWC_FLOW)/nylon_dwc/array.tcl

set partitions {}
set stores {}
set skew_buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dwc_part {
      if {![regexp {u_part([0-3])$} [$inst getName] -> index]} {
        utl::error FLW 941 "Partition [$inst getName] has no index in its name."
      }
      lappend partitions [list $index $inst]
    }
    fakeram_256x128 {
      lappend stores [$inst getName]
    }
    fakeregfile_128x64 {
      lappend skew_buffers [$inst getName]
    }
  }
}
if {[llength $partitions] != 4 || [llength $stores] != 2 || [llength $skew_buffers] != 2} {
  utl::error FLW 942 "Expected 4 partitions, 2 stores and 2 register files, found\
    [llength $partitions], [llength $stores] and [llength $skew_buffers]."
}

foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set x [expr {$array_x + ($index % 2) * $pitch_x}]
  set y [expr {$array_y + ($index / 2) * $pitch_y}]
  puts [format "Partition %s: R0 at (%.3f, %.3f)" [$inst getName] $x $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Stores and skew buffer
# They stand in the west column against the array, R0, so that their pins (left edge, M4) face
# the logic band to the west. From the south: store 0 and store 1 next to the parser and the AHB
# strip, then skew buffer macros 0 and 1 beside the encoder.
lassign $::env(MACRO_PLACE_HALO) halo
set y $array_y
foreach name [concat [lsort -dictionary $stores] [lsort -dictionary $skew_buffers]] {
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  # Pin rows fall on M4 tracks when the origin is on the 48 nm grid.
  set x [expr {floor(($array_x - $halo - $width) / 0.054) * 0.054}]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  puts [format "Macro %s: R0 at (%.3f, %.3f)" $name $x $y]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {$y + $height + $halo}]
}

