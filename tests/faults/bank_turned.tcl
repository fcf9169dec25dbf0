# A deliberate test bug: the first bank of the placed partition that the plan mirrors (MY) is turned
# back to R0, in place. Run from the repository root: openroad -exit tests/faults/bank_turned.tcl
set odb build/dwc_part/results/asap7/dwc_part/base/3_place.odb
read_db $odb
set turned ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    set turned [$inst getName]
    break
  }
}
if {$turned eq ""} {
  puts "no mirrored bank in $odb"
  exit 1
}
puts "turned $turned to R0"
write_db $odb
