# The top's edits for the misses that only flat timing sees, on the routed top before the ECO's
# repair. The top's own timing reads the partitions through their views, in which both paths
# below have margin; the flat timing of the second round's layout with the partition's clock
# entry buffer (make check-flat) read them as follows.
#
# 1. func setup -2.6 ps at SS from the core reset synchronizer to u_part3's reset register. The
#    entry buffer drives the partition's 140 um clock root wire, which the top's 164 um link to
#    the north-east copy drove before, so that copy's clock arrives 13 ps earlier than it did.
#    The four buffers that carry the reset from the strip to u_part3's pin are sized up; the flat
#    timing with these sizes read +14.3 ps.
# 2. shift hold +0.4 ps at FF from scan_in[7] to the first register of u_part1's chain, where the
#    south copies' clock now arrives about 6 ps later. A BUFx2 beside the chain's input buffer
#    adds about 10 ps.
set block [ord::get_db_block]

proc flat_edit_driver {pin_name} {
  set term [sta::sta_to_db_pin [get_pins $pin_name]]
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 981 "$pin_name has no driver."
  }
  return $driver
}

# 1. The reset chain into u_part3, from the pin back: each buffer's expected master and new size
set sizes {
  BUFx10_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
}
set pin_name u_part3/rst_core_n
foreach {expected new} $sizes {
  set driver [flat_edit_driver $pin_name]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master ne $expected} {
    utl::error FLW 982 "[$inst getName] drives $pin_name as $master, where the flat timing read $expected."
  }
  set new_master [[ord::get_db] findMaster $new]
  if {$new_master eq "NULL"} {
    utl::error FLW 983 "$new is not in the libraries."
  }
  $inst swapMaster $new_master
  puts "Flat edits: [$inst getName] $master -> $new"
  set pin_name "[$inst getName]/A"
}

# 2. A hold buffer between the chain's input buffer and u_part1, once that buffer is seen to take
# scan_in[7] through the port's hold buffers
set load_name u_part1/scan_in\[3\]
set driver [flat_edit_driver $load_name]
set driver_inst [$driver getInst]
set from_port ""
set inst $driver_inst
for {set level 0} {$level < 4 && $from_port eq ""} {incr level} {
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]]} {
    set from_port [[lindex [$net getBTerms] 0] getName]
  } else {
    set inst [[$net getFirstOutput] getInst]
  }
}
if {$from_port ne "scan_in\[7\]"} {
  utl::error FLW 984 "[$driver_inst getName] drives $load_name, but not from scan_in\[7\] through buffers."
}
lassign [$driver_inst getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set net [$driver getNet]
set loads [list [get_pins $load_name]]
# With one load, insert_buffer takes the net from the pin and names the new net itself.
set net_args [expr {[llength [$net getITerms]] > 2 ? [list -net [get_nets [$net getName]]] : {}}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L {*}$net_args -load_pins $loads \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name flat_hold_scan_in_7
set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
set new_driver [[$new_net getFirstOutput] getInst]
if {[[$new_driver getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
  utl::error FLW 985 "No BUFx2 drives $load_name after insert_buffer."
}
puts "Flat edits: [$new_driver getName] (BUFx2_ASAP7_75t_L) between [$driver_inst getName] and $load_name"
