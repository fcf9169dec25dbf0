# Scan chains by location
# The flops are cut into one vertical strip per chain with equal counts. Each chain climbs the
# west half of its strip and comes down the east half in rows of bands, so that both of its
# ends lie near the south edge, where the pins are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(2.7 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < 2 * $chains} {
  utl::error FLW 921 "Found $chains scan inputs for [llength $flops] scan flops."
}

# Serpentine through bands of ten rows. lsort is stable, so sorting by the position along the band
# and then by the band gives band order.
proc ::band_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set half [expr {([llength $strip] + 1) / 2}]
  set up [::band_order [lrange $strip 0 [expr {$half - 1}]] $band]
  set down [lreverse [::band_order [lrange $strip $half end] $band]]
  set start $end

  set in [$block findBTerm "scan_in\[$chain\]"]
  set net [$in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in getName]]
    $in connect $net
  }
  foreach inst [concat $up $down] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL, and the tie cell goes with the old net.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    foreach term [$old getITerms] {
      if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$term getInst]
      }
    }
    odb::dbNet_destroy $old
  }
  puts "Scan chain $chain: [expr {[llength $up] + [llength $down]}] flops"
}
