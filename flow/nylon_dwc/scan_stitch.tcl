# Scan chains of the top, by location
# Three core chains on scan_in[18:16] and one AHB chain on scan_in[19], each within one clock
# domain. The top's logic is an L (the west column and the south strip), so each flop gets a
# coordinate along the L, negative in the strip and positive in the column, zero at the corner
# where the core chains' pins are. Each chain takes an equal share of its domain's flops along the
# L, goes out on one side of the region and comes back on the other, so that both of its ends
# lie at the end nearer the corner.
source $::env(DWC_FLOW)/nylon_dwc/array.tcl

set chains {
  clk_core {16 17 18}
  clk_ahb {19}
}

# The flop that a synchronizer's first stage feeds, through inverters or buffers
proc ::second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
          return $load
        }
        if {[regexp {^(INV|BUF)} $master]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  utl::error FLW 961 "Synchronizer stage [$inst getName] feeds no second stage."
}

# A synchronizer's second stage follows its first stage directly, so that the first stage feeds
# nothing but the second and no chain ends on it.
proc ::scan_units {names block array_x array_y} {
  set dbu [$block getDbUnitsPerMicron]
  set seconds {}
  foreach name $names {
    if {[string match *u_sync_*.stage1* $name]} {
      dict set seconds $name [::second_stage [$block findInst $name]]
    }
  }
  set paired [lmap second [dict values $seconds] {$second getName}]
  set units {}
  foreach name $names {
    if {[lsearch -exact $paired $name] >= 0} continue
    set inst [$block findInst $name]
    set members [list $inst]
    if {[dict exists $seconds $name]} {
      lappend members [dict get $seconds $name]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $array_x} {
      set along [expr {$y - $array_y}]
      set across $x
    } else {
      set along [expr {-($x - $array_x) - max(0, $y - $array_y)}]
      set across $y
    }
    lappend units [list $along $across $members]
  }
  return $units
}

# Replaces the tie cell behind scan_out, directly or through a port buffer, by the chain's end.
proc ::connect_scan_out {block port net} {
  set out [$block findBTerm $port]
  set port_net [$out getNet]
  set target $out
  set tie_net $port_net
  if {$port_net ne "NULL"} {
    foreach term [$port_net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set target [$driver findITerm A]
        set tie_net [$target getNet]
      }
    }
  }
  if {$tie_net ne "NULL"} {
    foreach term [$tie_net getITerms] {
      if {[$term isOutputSignal] && ![string match TIE* [[[$term getInst] getMaster] getName]]} {
        utl::error FLW 962 "$port is driven by [[$term getInst] getName], not by a tie cell."
      }
    }
  }
  $target disconnect
  $target connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach term [$tie_net getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

foreach {clock indices} $chains {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  set units [lsort -real -index 0 [::scan_units $names $block $array_x $array_y]]
  set total [llength $units]
  set count [llength $indices]
  if {$total < 2 * $count} {
    utl::error FLW 963 "Found $total scan flops on $clock for $count chains."
  }

  set start 0
  foreach index $indices {
    set end [expr {([lsearch -exact $indices $index] + 1) * $total / $count}]
    set share [lrange $units $start [expr {$end - 1}]]
    set start $end

    # Out on the lower half of the cross coordinate, back on the upper half
    set middle [lindex [lsort -real -index 1 $share] [expr {[llength $share] / 2}] 1]
    set out {}
    set back {}
    foreach unit $share {
      if {[lindex $unit 1] < $middle} {
        lappend out $unit
      } else {
        lappend back $unit
      }
    }
    if {abs([lindex $share 0 0]) <= abs([lindex $share end 0])} {
      set out [lsort -real -index 0 $out]
      set back [lsort -real -decreasing -index 0 $back]
    } else {
      set out [lsort -real -decreasing -index 0 $out]
      set back [lsort -real -index 0 $back]
    }

    set in [$block findBTerm "scan_in\[$index\]"]
    set net [$in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in connect $net
    }
    set length 0
    foreach unit [concat $out $back] {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $net
        }
        incr length
      }
    }
    ::connect_scan_out $block "scan_out\[$index\]" $net
    puts "Scan chain $index ($clock): $length flops"
  }
}
