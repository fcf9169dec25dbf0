# Clock wires on M5, as in the partition
source $::env(DWC_FLOW)/common/pre_cts.tcl

# Macro clock pins off the clock
# The tree builder puts every macro on a tree of its own. The stores and register files have no
# insertion delay and their tree reached them 340 ps before the registers. The partitions carry
# theirs, but the builder's balancing put the registers 600 ps after them. So every macro pin
# comes off here: the SRAMs join the register tree's nearest leaf once it is built, and each
# partition gets its own driver, tapped where its latency matches (post_cts.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::macro_clock_pins {}
foreach port {clk_core clk_ahb} {
  set net [[$block findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend ::macro_clock_pins [list [[$term getInst] getName] [[$term getMTerm] getName] $port]
    }
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry name pin port
  [[$block findInst $name] findITerm $pin] disconnect
}
puts "Macro clock pins taken off the clocks: [llength $::macro_clock_pins]"

# Core clock arms
# The registers of clk_core lie in an L: the west column and the south strip, with the clock
# port at their corner. One H-tree over the L puts its branch points over the partitions, where
# no buffer can stand. So the port drives a root buffer at the corner, which drives one arm
# buffer at the middle of each leg, and the tree builder builds an H-tree for each leg alone.
source $::env(DWC_FLOW)/nylon_dwc/array.tcl
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set column_edge [expr {round($array_x * $dbu)}]

# A driver and its net get different names: a netlist cannot hold a wire and a cell of one name.
proc ::clock_buffer {block master name net_name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set port_net [[$block findBTerm clk_core] getNet]
set sinks [$port_net getITerms]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_net [::clock_buffer $block $buffer_master clkbuf_root_clk_core clk_core_root \
  [$port_box xMin] [expr {[$port_box yMax] + 2 * $dbu}] $port_net]

set legs [dict create column {} strip {}]
foreach term $sinks {
  lassign [[$term getInst] getLocation] x y
  dict lappend legs [expr {$x < $column_edge ? "column" : "strip"}] $term
}
set ::clock_arm_nets {}
foreach leg {column strip} {
  set terms [dict get $legs $leg]
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $terms]
  set arm_net [::clock_buffer $block $buffer_master clkbuf_${leg}_clk_core clk_core_$leg \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $root_net]
  foreach term $terms {
    $term disconnect
    $term connect $arm_net
  }
  lappend ::clock_arm_nets [$arm_net getName]
  puts "Clock arm $leg: $count registers"
}
