# SRAM clock pins onto the register tree
# Each goes to the nearest clock buffer that drives register clock pins of its own clock, so that
# it is clocked with the registers around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

set partition_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin port
  set term [[$block findInst $name] findITerm $pin]
  if {[[[$term getInst] getMaster] getName] eq "dwc_part"} {
    lappend partition_pins $term
    continue
  }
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
  puts [format "%s/%s on %s, %.1f um away" $name $pin [lindex $best 2] [expr {[lindex $best 0] / double($dbu)}]]
}

# Clock arrivals
# Latest rising arrival in ps, which is the slow corner's, with the late derate.
proc ::rise_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    sta::find_timing_cmd 0
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL"} {
    utl::error FLW 992 "No clock arrival at $pin."
  }
  return [expr {[$path arrival] * 1e12}]
}

proc ::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [::rise_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set buffer_cell BUFx12f_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $buffer_cell]
# Delay stages drive one buffer each. As BUFx12f, stacked beside their arm buffer, twelve of them
# made the top's worst drop (1.28% of VDD, at the workload's power, in the second routed layout).
# BUFx4f gives about the same delay for a third of the current (SS Liberty, into 2.88 fF from a
# 10 ps edge: 19.6 ps against 18.0, 0.82 fJ of internal energy a cycle against 2.30, and 0.98 fF
# of input against 2.26). Each stage stands 1.08 um (four rows, or along the strip) further from
# the buffer that it feeds than the last.
set delay_cell BUFx4f_ASAP7_75t_L
set delay_step 1.08
source $::env(DWC_FLOW)/nylon_dwc/array.tcl
set column_edge $array_x
set register_pins {}
set leg_pins [dict create column {} strip {}]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  lappend register_pins $name
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  dict lappend leg_pins [expr {$x < $column_edge * $dbu ? "column" : "strip"}] $name
}
estimate_parasitics -placement

# Arms balanced
# The later leg sets the latency. The earlier one gets buffers ahead of its arm buffer, each
# placed beside it.
for {set round 0} {$round < 6} {incr round} {
  set column [::mean_arrival [dict get $leg_pins column]]
  set strip [::mean_arrival [dict get $leg_pins strip]]
  puts [format "Clock arms: column %.1f ps, strip %.1f ps" $column $strip]
  if {abs($column - $strip) < 10.0} break
  set early [expr {$column < $strip ? "column" : "strip"}]
  set arm [$block findInst clkbuf_${early}_clk_core]
  lassign [$arm getLocation] x y
  set input [get_pins clkbuf_${early}_clk_core/A]
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $input] -load_pins $input \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0 + $round * $delay_step}]] \
    -buffer_name clkbuf_delay_${early}_$round
  estimate_parasitics -placement
}

# Partition clock drivers
# A partition's own tree delays its registers by the mean of the clock tree paths in its
# Liberty. Each partition gets a buffer beside its clock pin, fed from the root. The register
# arms are then delayed until they are no earlier than the latest partition's registers, and
# each earlier partition gets buffers ahead of its own until it matches them.
proc ::internal_latency {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 993 "No $type in $lib."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set internal [::internal_latency $::env(DWC_PART_VIEWS)/dwc_part_slow.lib]
set file [open $::env(DWC_PART_VIEWS)/dwc_part_slow.lib]
if {![regexp {pin\("clk_core"\) \{[^\}]*capacitance : ([0-9.]+);} [read $file] -> ::partition_clock_capacitance]} {
  utl::error FLW 994 "No capacitance of clk_core in the partition's slow view."
}
close $file

set root_net [$block findNet clk_core_root]
set band_x [expr {$column_edge - 20.0}]
set partition_buffers {}
foreach term $partition_pins {
  set part [[$term getInst] getName]
  set box [$term getBBox]
  set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$box yMin]) / $dbu}]
  # South row: in the strip under the pin. North row: in the strip under the south partition's
  # pin or at the band's end of the row channel, whichever is nearer.
  set x $pin_x
  set y [expr {$array_y - 6.0}]
  if {$pin_y > $array_y + 1.0 && abs($pin_x - $band_x) < $pin_y - $array_y} {
    set x $band_x
    set y [expr {$pin_y - 4.0}]
  }
  set output [::clock_buffer $block $buffer_master clkbuf_$part clk_core_$part [expr {$x * $dbu}] [expr {$y * $dbu}] $root_net]
  $term connect $output
  lappend partition_buffers [list $part $x $y]
}

# The links from the root run 160 to 200 um, which on ASAP7's wires is over 100 ps unbuffered,
# so they get repeaters where rows allow.
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# With DWC_NORTH_LINK_RULE = 1, the north partitions' clock and output links are routed on a wide
# rule (below), which the placement estimate does not see: it times them at the clock wires' M5
# resistance, about 100 ps slower over 160 um. Their latency is then taken from the link's driver
# with the wire's Elmore delay at the wide rule: 2.5 ohm and 0.2 fF per um, and the pin's
# capacitance. The rule is off by default: with it, the global route needed all 30 extra
# iterations, and its incremental route after the repair ran for over 40 minutes, dropping the
# rule from nets (GRT-0273); without it the same layout routed globally in 32 s with no overflow
# (runs/nylon_dwc_closure.rst).
set ::north_link_rule [expr {[info exists ::env(DWC_NORTH_LINK_RULE)] && $::env(DWC_NORTH_LINK_RULE)}]
proc ::is_north_partition {part} {
  return [expr {$::north_link_rule && [lsearch -exact {u_part2 u_part3} $part] >= 0}]
}

proc ::clock_pin_arrival {part} {
  if {![::is_north_partition $part]} {
    return [::rise_arrival $part/clk_core]
  }
  set pin [get_pins $part/clk_core]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set a [[sta::sta_to_db_pin $pin] getBBox]
  set b [[sta::sta_to_db_pin $driver] getBBox]
  set length [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
  set resistance [expr {2.5 * $length}]
  set wire [expr {0.2 * $length}]
  set load $::partition_clock_capacitance
  set elmore [expr {1.05 * 1e-3 * $resistance * ($wire / 2 + $load)}]
  return [expr {[::rise_arrival [get_full_name $driver]] + $elmore}]
}

proc ::partition_latencies {partition_buffers internal} {
  set latencies {}
  foreach entry $partition_buffers {
    lappend latencies [expr {[::clock_pin_arrival [lindex $entry 0]] + $internal}]
  }
  return $latencies
}

for {set round 0} {$round < 24} {incr round} {
  set registers [::mean_arrival $register_pins]
  set latencies [::partition_latencies $partition_buffers $internal]
  set latest [tcl::mathfunc::max {*}$latencies]
  puts [format "Registers %.1f ps, partitions %s ps" $registers [lmap value $latencies {format %.1f $value}]]
  if {$registers >= $latest - 5.0} break
  foreach leg {column strip} {
    set arm [$block findInst clkbuf_${leg}_clk_core]
    lassign [$arm getLocation] x y
    set input [get_pins clkbuf_${leg}_clk_core/A]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0 + $round * $delay_step}]] \
      -buffer_name clkbuf_delay_${leg}_registers_$round
  }
  estimate_parasitics -placement
}

set registers [::mean_arrival $register_pins]
foreach entry $partition_buffers {
  lassign $entry part x y
  for {set round 0} {$round < 18} {incr round} {
    set latency [expr {[::clock_pin_arrival $part] + $internal}]
    if {$latency >= $registers - 10.0} break
    set input [get_pins clkbuf_$part/A]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [expr {$x - $round * $delay_step}] [expr {$y - 1.0}]] -buffer_name clkbuf_delay_${part}_$round
    estimate_parasitics -placement
  }
  puts [format "%s/clk_core: buffer at (%.1f, %.1f), %d delay buffers, registers at %.1f ps" \
    $part $x $y $round [expr {[::clock_pin_arrival $part] + $internal}]]
}
puts [format "Clock latency: top registers %.1f ps mean" [::mean_arrival $register_pins]]

# Register files' write clock
# Their write pins are reached from the strip's packing registers, 200 to 300 um away, and the
# routed top missed setup there by 33.8 ps with the write clock 74 ps ahead of the launching
# register's. Their read data leaves with over 400 ps to spare and their write inputs come over
# long buffered wires, so each wclk gets delay buffers until it is 50 ps after the registers' mean
# arrival. rclk stays on its leaf.
set registers [::mean_arrival $register_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  set short [lindex [split $name .] end-1]
  set box [[$inst findITerm wclk] getBBox]
  set x [expr {double([$box xMin]) / $dbu - 4.0}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  for {set round 0} {$round < 12} {incr round} {
    set arrival [::rise_arrival $name/wclk]
    if {$arrival >= $registers + 50.0} break
    set pin [get_pins $name/wclk]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x - $round * $delay_step}] $y] -buffer_name clkbuf_delay_${short}_wclk_$round \
      -net_name clk_core_${short}_wclk_$round
    estimate_parasitics -placement
  }
  puts [format "%s/wclk: %d delay buffers, at %.1f ps against the registers' %.1f" $name $round \
    [::rise_arrival $name/wclk] $registers]
}

# Chain outputs get their port buffers before the repair.
source $::env(DWC_FLOW)/nylon_dwc/scan_out_buffers.tcl

# Nets between the column and the strip, again
# The resizer's buffers since global placement left new ones: the register files' write data ran
# from buffers in the strip straight to the north end of the column, and the repair after global
# routing put long-wire buffers for them over u_part0 that the legalizer could not place
# (DPL-0036). So they get buffers at their turn again, before the repair and its legalization.
set ::leg_buffer_prefix turn
source $::env(DWC_FLOW)/nylon_dwc/leg_buffers.tcl

source $::env(DWC_FLOW)/common/post_cts.tcl

# Far clock sinks
source $::env(DWC_FLOW)/nylon_dwc/clock_sinks.tcl
source $::env(DWC_FLOW)/nylon_dwc/pre_detail_place.tcl
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Links of the north partitions
# The north partitions' clock and outputs reach them over the south ones on M7, about 160 um
# with no row for a repeater. At the minimum width of 32 nm such a wire has about 2 kilohm, and
# the first routed top read 430 ps of slew at u_part3's clock pin and up to 490 ps at the loads of
# its outputs. With DWC_NORTH_LINK_RULE = 1 these nets get 160 nm on M7 (the next width in the
# layer's width table), a fifth of the resistance; by default the partition's BUFx12f output
# drivers and the drop buffers in the strip carry them instead.
create_ndr -name north_links -width {M7 0.16} -spacing {M7 0.064}
set north_links [$block findNonDefaultRule north_links]
set wide 0
foreach part [expr {$::north_link_rule ? {u_part2 u_part3} : {}}] {
  foreach term [[$block findInst $part] getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$term getMTerm] getName] eq "clk_core" || [$term isOutputSignal]} {
      $net setNonDefaultRule $north_links
      incr wide
    }
  }
}
puts "North partition links on the wide rule: $wide nets"
