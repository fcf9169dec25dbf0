# Outline from the partition's abstract
# The die is derived here, before the floorplan is made, so DIE_AREA and CORE_AREA are set for
# floorplan.tcl rather than in config.mk.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set partition [$db findMaster dwc_part]
set store [$db findMaster fakeram_256x128]
if {$partition eq "NULL" || $store eq "NULL"} {
  utl::error FLW 931 "The partition or store LEF is not loaded."
}
set part_width [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]
set store_width [expr {double([$store getWidth]) / $dbu}]

# Regions around the 2x2 array
# The west column holds a logic band for the stream ports, parser, skew buffer and encoder, and
# the stores and register files against the array with their halos. The south strip holds the
# AHB slave and the token bus stage, and carries the token bus and result links east (about 330
# wires against some 1,000 horizontal tracks).
set margin 1.08
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set band 22.68
set column [expr {$band + $halo + $store_width + $halo}]
set strip 24.0
set channel 8.0

# Partitions stand on a grid of 0.432 um in x (M5 tracks and sites) and 0.27 um in y (rows), so
# their pins fall on the top's tracks. Snapping only narrows the channels.
set grid_x 0.432
set grid_y 0.27
set part_x [expr {ceil(($margin + $column) / $grid_x - 1e-6) * $grid_x}]
set part_y [expr {ceil(($margin + $strip) / $grid_y - 1e-6) * $grid_y}]
set pitch_x [expr {floor(($part_width + $channel) / $grid_x + 1e-6) * $grid_x}]
set pitch_y [expr {floor(($part_height + $channel) / $grid_y + 1e-6) * $grid_y}]
set core_ux [expr {$part_x + $pitch_x + $part_width}]
set core_uy [expr {$part_y + $pitch_y + $part_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "Channels: %.3f um between columns, %.3f um between rows" \
  [expr {$pitch_x - $part_width}] [expr {$pitch_y - $part_height}]]
