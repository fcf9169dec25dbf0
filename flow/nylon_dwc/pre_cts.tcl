# Clock wires on M5, as in the partition
source $::env(DWC_FLOW)/common/pre_cts.tcl

# Macro clock pins off the clock
# The tree builder gives the partitions, stores and register files a tree of their own. With the
# stock tree it reached them 340 ps before the registers (-646 ps of hold), so they are taken off
# here and joined to the register tree's nearest leaf once it is built (post_cts.tcl).
set block [ord::get_db_block]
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
