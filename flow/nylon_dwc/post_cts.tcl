# Macro clock pins onto the register tree
# Each goes to the nearest clock buffer that drives register clock pins of its own clock, so that
# it is clocked with the registers around it.
set block [ord::get_db_block]
set clock_of [dict create]
foreach clock {clk_core clk_ahb} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCoreAutoPlaceable] || ![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    set load [[$term getInst] getName]
    if {[[$term getMTerm] getName] eq "CLK" && [dict exists $clock_of $load]} {
      lappend leaves [list $inst $net [dict get $clock_of $load]]
      break
    }
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry name pin port
  set term [[$block findInst $name] findITerm $pin]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    lassign $leaf inst net clock
    if {$clock ne $port} continue
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net [$inst getName]]
    }
  }
  if {![llength $best]} {
    utl::error FLW 991 "No leaf of $port for $name/$pin."
  }
  $term connect [lindex $best 1]
  puts [format "%s/%s on %s, %.1f um away" $name $pin [lindex $best 2] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}

source $::env(DWC_FLOW)/common/post_cts.tcl
