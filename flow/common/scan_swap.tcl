# Scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en. SI stays open until
# the chains are stitched after placement. swapMaster refuses masters with more pins, so each
# flop is replaced by a new instance of the same name.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  utl::error FLW 911 "The design has no scan_en port."
}
set enable_net [$enable_term getNet]

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $master -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 912 "No scan twin SDFHx${drive}_ASAP7_75t_$vt for $master."
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master] && ![string match SDFH* $master]} {
    lappend others "[$inst getName] ($master)"
  }
}

# A flop of another kind (negative edge, asynchronous reset, latch) has no twin here.
if {[llength $others]} {
  foreach other [lrange $others 0 19] {
    puts "No scan twin: $other"
  }
  utl::error FLW 913 "[llength $others] sequential cells have no scan twin."
}
puts "Scan swap: $swapped flops to SDFH"
