# Drivers of the partition's result, token-ready and scan outputs
# The north copies reach the strip over the south ones on M7, about 170 um with no row under the
# wire, so that only the partition's own port driver can drive it. The top's sign-off of the
# routed layout with the BUFx2 drivers that buffer_ports inserted read up to 490 ps of slew at the
# far end (limit 320), and the north copy's tok_ready missed setup by 10.7 ps. The scan outputs
# cross in the same way, and the top's sign-off of its second routed layout read 346 ps at the far
# end of a north copy's scan_out[2] with its BUFx2 driver. So the drivers of these ports become
# BUFx12f on the placed design, ahead of the placement's setup repair, which then sizes what
# drives them (post_place.tcl).
set port_driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$port_driver_master eq "NULL"} {
  utl::error FLW 961 "BUFx12f_ASAP7_75t_L is not in the libraries."
}
set resized_port_drivers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || !([string match res_* $name] || [string match scan_out* $name] || $name eq "tok_ready")} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 962 "Output $name has no driving cell."
  }
  set inst [$driver getInst]
  # Bit 7 of each result byte is always zero, and a tie cell drives it.
  if {[string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    utl::error FLW 963 "Output $name is driven by [$inst getName] ([[$inst getMaster] getName]), not by a buffer."
  }
  $inst swapMaster $port_driver_master
  incr resized_port_drivers
}
puts "Port drivers: $resized_port_drivers output port drivers are [$port_driver_master getName]"
if {$resized_port_drivers != 34} {
  utl::error FLW 964 "Expected 34 buffered outputs (28 result bits, res_valid, tok_ready, 4 scan outputs), found $resized_port_drivers."
}
