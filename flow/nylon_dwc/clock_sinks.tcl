# Far clock sinks, after the tree's repair and legalization
# The legalization after the tree's hold repair moved registers up to 84 um from the leaf that
# clocks them, and the store's clock pin joined a leaf 80 um away. With sign-off's parasitics of
# the fourth routed layout, such leaves read 62 to 83 ps of slew at their registers at SS, and
# 175 ps at u_store.u_store0's clock pin. The leaves' clusters are at most 30 um across, so a sink
# more than 40 um from its leaf's buffer was moved there after the tree. Each such group of sinks
# gets a BUFx12f of its own at its mean position: the leaf then drives one short load instead of
# them, and they get a driver beside them. The global route's repair then times them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_distance 40.0
set far_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] dx dy
  set worst 0.0
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach term [$net getITerms] {
    if {$term eq $output} continue
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {(abs($x - $dx) + abs($y - $dy)) / $dbu > $far_distance} {
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} continue
  set count [llength $far]
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]
  # With one load, insert_buffer takes the net from the pin and names the new net itself.
  set net_args [expr {$count > 1 ? [list -net [get_nets [$net getName]]] : {}}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L {*}$net_args -load_pins $far \
    -location [list $x $y] -buffer_name clkbuf_far_$far_buffers -net_name clknet_far_$far_buffers
  # insert_buffer may number the names that it is given, so the new buffer is found from a load.
  set new_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
  $new_net setSigType CLOCK
  set new_buffer ""
  foreach term [$new_net getITerms] {
    if {[$term isOutputSignal]} {
      set new_buffer [[$term getInst] getName]
    }
  }
  puts [format "Clock sinks: %s (%.1f ps at SS, estimated), %d sinks over %.0f um away get %s at (%.1f, %.1f)" \
    [$inst getName] $worst $count $far_distance $new_buffer $x $y]
  incr far_buffers
}
puts "Clock sinks: $far_buffers far-sink buffers"
