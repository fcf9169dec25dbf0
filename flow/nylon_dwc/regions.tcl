# Regions for the registers at the partitions' ports
# The token bus is one register stage that drives all four partitions and takes their tok_ready,
# and each partition's results go to its own packing registers in the skew buffer. Left to
# wirelength, the placer puts both in the west column, 250 to 350 um from the east partitions'
# pins, which is most of the 400 ps that the port budgets leave the top. So the bus stage is kept
# in the strip midway between the partition columns, and every partition's packing registers in
# the strip under its column. The channels hold no cells (macros.tcl), so the north partitions'
# links cross the south ones on M7.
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
# Regions are kept small: the legalizer keeps a region's rows for its members, and the clock
# tree's and the resizer's buffers need the rest of the strip (DPL-0036).
set band [list [expr {[lindex $strip 1] - 12.0}] [lindex $strip 1]]
set bus_x [expr {$array_x + ($part_width + $pitch_x) / 2}]
::make_region $block token_bus [list [expr {$bus_x - 20}] [lindex $band 0] [expr {$bus_x + 20}] [lindex $band 1]] \
  [::registers_named $block {u_parser.tok_ u_parser.bus_ u_parser.spare_bus_dest u_parser.spare_tok_data
    u_parser.spare_kind u_parser.spare_count u_parser.spare_lane u_parser.spare_row_last u_parser.spare_plane_last}]

# Packing registers, in the strip under each column's result pins
# The south partition's are centred on its pins, and the north one's lie beside them, away from
# the token bus stage, since the north partition's results come down over the south one on M7.
# The written-pair counts stay out: they count the column's writes, and their one reader is the
# read sequencer's block-ready compare in the column. In the strip they put up to 300 um of wire
# into the loop from u_skew.block through that compare back to the block count's enable, both of
# whose ends lie in the column (the top's worst setup path in sign-off of the third routed
# layout, -65.0 ps).
foreach index {0 1 2 3} {
  set inst [$block findInst u_part[expr {$index % 2}]]
  set xs {}
  foreach term [$inst getITerms] {
    if {[string match res_* [[$term getMTerm] getName]]} {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 + ($index / 2) * ($index % 2 ? 35 : -35)}]
  set prefixes {}
  foreach array {even_pixel pair pair_index pixels pair_valid res_ready} {
    lappend prefixes "u_skew.$array\[$index\]"
  }
  ::make_region $block result_$index [list [expr {$centre - 15}] [lindex $band 0] [expr {$centre + 15}] [lindex $band 1]] \
    [::registers_named $block $prefixes]
}
