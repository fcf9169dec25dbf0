# Clock entry buffer at the partition's clock pin, on the built tree
# The tree builder leaves clk_core with more than one load, such as the root buffer about 140 um
# into the core and the first delay buffer of a balancing chain near the pin. Their branches part
# at the pin, so in the top the clock link to the pin lies past the last point that the branches
# share, and its on-chip variation derate gets no reconvergence credit. The flat timing of a routed
# top read func setup -1.6 ps at SS inside the north-east copy, whose link from the strip is 164 um
# long, where the partition alone read +9.1 ps. One BUFx12f at the pin that drives every branch
# makes the link common to every path in the partition, whatever the top's wire. It is inserted
# right after the tree, ahead of the tree's repair and legalization (post_cts.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set entry_master BUFx12f_ASAP7_75t_L
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  utl::error FLW 971 "The partition has no clk_core port."
}
set port_net [$port getNet]
set loads {}
foreach term [$port_net getITerms] {
  lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}
if {![llength $loads]} {
  utl::error FLW 972 "clk_core drives no pin after the tree."
}

# At the pin, on the core's first row
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {[$core yMin] / double($dbu)}]
insert_buffer -buffer_cell $entry_master -net [get_nets [$port_net getName]] -load_pins $loads \
  -location [list $x $y] -buffer_name clkbuf_entry_clk_core -net_name clknet_entry_clk_core

# insert_buffer may number the names that it is given, so the new net is found from a load.
set entry_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
set entry_driver ""
foreach term [$entry_net getITerms] {
  if {[$term isOutputSignal]} {
    set entry_driver [$term getInst]
  }
}
if {$entry_driver eq "" || [[$entry_driver getMaster] getName] ne $entry_master} {
  utl::error FLW 973 "No $entry_master drives the clock branches after insert_buffer."
}
# The new net is the tree's root now and keeps its wire rule.
$entry_net setSigType CLOCK
$entry_net setNonDefaultRule [$port_net getNonDefaultRule]
puts [format "Clock entry: %s (%s) at (%.2f, %.2f) drives %s on %s" [$entry_driver getName] $entry_master \
  $x $y [join [lmap pin $loads { get_full_name $pin }] " and "] [$entry_net getName]]
