# Regions for the registers at the partitions' ports
# The token bus is one register stage that drives all four partitions and takes their tok_ready,
# and each partition's results go to its own packing registers in the skew buffer. Left to
# wirelength, the placer puts both in the west column, 250 to 350 um from the east partitions'
# pins, which is most of the 400 ps that the port budgets leave the top. So the bus stage is kept
# in the strip midway between the partition columns, and the south partitions' packing registers
# in the strip right under their result pins. The north row gets none. The channel between the
# rows has 13 rows, and a region there for all of a partition's packing registers left other
# cells nowhere to go (the legalizer keeps a region's rows for its members, DPL-0036). One for only
# the four control registers stopped the placer's buffering of scan_en (RSZ-2008).
source $::env(DWC_FLOW)/nylon_dwc/array.tcl

# Registers whose names, without escapes, start with one of the prefixes
proc ::registers_named {block prefixes} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc ::make_region {block name box insts} {
  if {![llength $insts]} {
    utl::error FLW 981 "Region $name has no registers."
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d registers in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] {*}$box]
}

set core_ly [expr {double([$core yMin]) / $dbu}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set strip [list $core_ly [expr {$array_y - $halo}]]

# Bus stage
set bus_x [expr {$array_x + ($part_width + $pitch_x) / 2}]
::make_region $block token_bus [list [expr {$bus_x - 20}] [lindex $strip 0] [expr {$bus_x + 20}] [lindex $strip 1]] \
  [::registers_named $block {u_parser.tok_ u_parser.bus_ u_parser.spare_bus_dest u_parser.spare_tok_data
    u_parser.spare_kind u_parser.spare_count u_parser.spare_lane u_parser.spare_row_last u_parser.spare_plane_last}]

# Packing registers of the south row, centred on each partition's result pins
foreach index {0 1} {
  set inst [$block findInst u_part$index]
  set xs {}
  foreach term [$inst getITerms] {
    if {[string match res_* [[$term getMTerm] getName]]} {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set prefixes {}
  foreach array {even_pixel pair pair_index pairs_written pixels pair_valid res_ready} {
    lappend prefixes "u_skew.$array\[$index\]"
  }
  ::make_region $block result_$index [list [expr {$centre - 25}] [lindex $strip 0] [expr {$centre + 25}] [lindex $strip 1]] \
    [::registers_named $block $prefixes]
}
