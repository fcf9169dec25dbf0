# Scan flop swap at the top
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en. SI stays open until
# the chains are stitched after placement. The partitions bring their own chains.
# swapMaster refuses masters with more pins (ODB-0045), so each flop is made again under its name.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  utl::error FLW 951 "The design has no scan_en port."
}
set enable_net [$enable_term getNet]

# Reset port nets, and the nets that single-input cells (buffers, inverters) drive from them
set reset_nets {}
foreach port {rst_core_n rst_ahb_n} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 952 "The design has no $port port."
  }
  lappend reset_nets [$term getNet]
}
for {set level 0} {$level < 4} {incr level} {
  foreach net $reset_nets {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set outputs {}
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL"} continue
        if {[$pin isOutputSignal]} {
          lappend outputs [$pin getNet]
        } elseif {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [lindex $outputs 0] ne "NULL" && [lsearch -exact $reset_nets [lindex $outputs 0]] < 0} {
        lappend reset_nets [lindex $outputs 0]
      }
    }
  }
}

# The flops of dwc_reset_sync are the only ones with an asynchronous clear, and it comes from a
# reset port. They keep their cells and stay off the chains.
set swapped 0
set synchronizers {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 953 "No scan twin SDFHx${drive}_ASAP7_75t_$vt for $name."
    }
    set instance_name [$inst getName]
    set pins {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend pins [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  } elseif {[string match DFFASRHQN* $name]} {
    set clear [$inst findITerm RESETN]
    if {$clear ne "NULL" && [lsearch -exact $reset_nets [$clear getNet]] >= 0} {
      lappend synchronizers [$inst getName]
    } else {
      lappend others "[$inst getName] ($name)"
    }
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![string match SDFH* $name]} {
    lappend others "[$inst getName] ($name)"
  }
}

if {[llength $others]} {
  foreach other [lrange $others 0 19] {
    puts "No scan twin: $other"
  }
  utl::error FLW 954 "[llength $others] sequential cells have no scan twin."
}
if {[llength $synchronizers] != 4} {
  utl::error FLW 955 "Expected the 4 flops of two reset synchronizers, found [llength $synchronizers]."
}

# Constraints again
# The crossing exceptions name registers, and they lost them with the old instances. Left so,
# write_sdc would give the next step a bound from a whole clock. So the timer's constraints are
# cleared and the SDC is read again on the new flops.
sta::clear_sta
read_sdc $::env(DWC_SDC_FILE)

puts "Scan swap: $swapped flops to SDFH, reset synchronizers left as they are: [join $synchronizers {, }]"
