# Partition array position
# The array fills the north-east of the core, as outline.tcl sized it. Pitches snap to 0.432 um in
# x and 0.27 um in y, with channels of at most 8 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition [[ord::get_db] findMaster dwc_part]
set part_width [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]
set pitch_x [expr {floor(($part_width + 8.0) / 0.432 + 1e-6) * 0.432}]
set pitch_y [expr {floor(($part_height + 8.0) / 0.27 + 1e-6) * 0.27}]
set array_x [expr {double([$core xMax]) / $dbu - $part_width - $pitch_x}]
set array_y [expr {double([$core yMax]) / $dbu - $part_height - $pitch_y}]
