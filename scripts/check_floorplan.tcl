# Floorplan and scan targets of dwc_part, on the placed database
# Run through the flow's 'run' target, or with ODB_FILE set to another database.
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "Checking $odb_file"

set failures 0
proc item {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Boxes are {xmin ymin xmax ymax} lists in database units.
proc outline {inst {margin_x 0} {margin_y 0}} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Cells that pass a signal or clock straight through
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# The cell or port that drives a net, seen through repeaters
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    if {![is_repeater $driver]} {
      return [list inst $driver]
    }
    set net [input_net $driver]
  }
  return [list none ""]
}

# The scan inputs and scan_out ports that a net reaches, seen through repeaters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_repeater $inst]} {
        lappend pending [output_net $inst]
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list inst $inst]
      }
    }
  }
  return $found
}

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
item [expr {$aspect <= 1.4}] aspect [format "core %.2f x %.2f um, 1:%.3f (at most 1:1.4)" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
item [expr {abs($utilization - 56.0) <= 3.0}] utilization \
  [format "%.1f%% (cells and taps %.0f um2 without fill, macros %.0f um2, core %.0f um2; target 56 +- 3)" \
    $utilization $cell_area $macro_area $core_area]

# Bank row
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank[^0-9]{0,3}([0-9]+)} [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
item [expr {[llength $banks] == 5 && [llength $macros] == 5}] banks \
  "[llength $banks] indexed fakeram_256x128 banks, [llength $macros] macros in all"

set plan {MY R0 MY R0 MY}
set orients {}
foreach bank $banks {
  lappend orients [[lindex $bank 1] getOrient]
}
item [expr {$orients eq $plan}] orientation "B0 to B4 are $orients (plan $plan)"

# A pin edge faces a channel of at least 8 um, and the backs of B1/B2 and B3/B4 abut.
if {[llength $banks] == 5} {
  set edges {}
  set bottoms {}
  foreach bank $banks {
    set box [outline [lindex $bank 1]]
    lappend edges [um [lindex $box 0]] [um [lindex $box 2]]
    lappend bottoms [lindex $box 1]
  }
  lappend edges [um [$core xMax]]
  set gaps {}
  foreach {left right} [lrange $edges 1 end] {
    lappend gaps [format %.2f [expr {$right - $left}]]
  }
  lassign $gaps channel1 back12 channel2 back34 channel3
  set height [[[lindex $banks 0 1] getMaster] getHeight]
  set row_ok [expr {[llength [lsort -unique $bottoms]] == 1 && [um [expr {[$core yMax] - [lindex $bottoms 0] - $height}]] < 0.3}]
  item $row_ok "north row" "banks share one row against the core's north edge"
  item [expr {$channel1 >= 8 && $channel2 >= 8 && $channel3 >= 8 && $back12 <= 0.2 && $back34 <= 0.2}] channels \
    "channels $channel1, $channel2, $channel3 um; backs $back12, $back34 um"
}

# Macro legality
set legal 1
set notes {}
foreach inst $macros {
  set box [outline $inst]
  if {![$inst isFixed]} {
    set legal 0
    lappend notes "[$inst getName] not fixed"
  }
  lassign $box x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    set legal 0
    lappend notes "[$inst getName] outside the core"
  }
  if {$y1 % int(0.048 * $dbu) != 0} {
    set legal 0
    lappend notes "[$inst getName] pins off the M4 tracks"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [outline $other]]} {
      set legal 0
      lappend notes "[$inst getName] overlaps [$other getName]"
    }
  }
}
item $legal "macro legality" [expr {$legal ? "fixed, inside the core, on track, no overlap" : [join $notes "; "]}]

set cells_legal [expr {![catch {check_placement} message]}]
item $cells_legal "cell legality" [expr {$cells_legal ? "check_placement is clean" : $message}]

# Keep-outs
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst $macros {
  set keepout [outline $inst $halo_x $halo_y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlap $keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      incr intruders
    }
  }
}
item [expr {$halo_x > 0 && $halo_y > 0 && $intruders == 0}] keep-outs \
  [format "halo %.2f x %.2f um around each macro, %d rows inside one" [um $halo_x] [um $halo_y] $intruders]

# Pins
set off_south {}
set signal_pins 0
set supply_layers {}
foreach port [$block getBTerms] {
  set type [$port getSigType]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {$type eq "POWER" || $type eq "GROUND"} {
        lappend supply_layers [[$box getTechLayer] getName]
      } else {
        if {[$box yMin] != [$die yMin]} {
          lappend off_south [$port getName]
        }
      }
    }
  }
  if {$type ne "POWER" && $type ne "GROUND"} {
    incr signal_pins
    if {[llength [$port getBPins]] == 0} {
      lappend off_south [$port getName]
    }
  }
}
item [expr {[llength $off_south] == 0}] "south pins" \
  "$signal_pins signal pins, [llength $off_south] not on the south edge [lrange [lsort -unique $off_south] 0 9]"
set supply_layers [lsort -unique $supply_layers]
item [expr {$supply_layers eq "M6"}] "supply pins" "on $supply_layers (plan M6)"

# Routing layers
set top_layer $::env(MAX_ROUTING_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
item [expr {$top_layer eq "M6" && [llength $high] == 0}] "routing layers" \
  "MAX_ROUTING_LAYER $top_layer (plan M6), [llength $high] nets above it"

# Scan chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    if {[string match SDFH* [$master getName]]} {
      lappend flops $inst
    } else {
      lappend plain [$inst getName]
    }
  }
}
item [expr {[llength $plain] == 0}] "scan flops" "[llength $flops] SDFH, [llength $plain] other flops [lrange $plain 0 4]"

set lengths {}
set chain_notes {}
set seen [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      lappend chain_notes "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_notes "chain $chain ends on $target"
      }
      break
    }
    if {[dict exists $seen $target]} {
      lappend chain_notes "chain $chain meets [$target getName] twice"
      break
    }
    dict set seen $target $chain
    incr length
    set loads [scan_loads [[$target findITerm QN] getNet]]
  }
  lappend lengths $length
}
set unchained [expr {[llength $flops] - [dict size $seen]}]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
item [expr {[llength $lengths] == 4 && $spread <= 1 && $unchained == 0 && [llength $chain_notes] == 0}] "scan chains" \
  "lengths $lengths, $unchained flops on no chain [join $chain_notes {; }]"

set bad_enable 0
set domains {}
foreach inst $flops {
  if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
    incr bad_enable
  }
  set net [[$inst findITerm CLK] getNet]
  set root {}
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [source_of $net] kind root
    if {$kind ne "inst" || ![string match ICG* [[$root getMaster] getName]]} {
      break
    }
    set net [[$root findITerm CLK] getNet]
  }
  dict incr domains [expr {$kind eq "port" ? $root : "none"}]
}
item [expr {$bad_enable == 0}] "scan enable" "$bad_enable scan flops with SE not on scan_en"
item [expr {[dict keys $domains] eq "clk_core"}] "clock domain" "flops per clock source: $domains"

# Supplies
set open_supply 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supply
      }
    }
  }
}
set grids_ok 1
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [catch {check_power_grid -net $net} result] || !$result} {
    set grids_ok 0
  }
}
item [expr {$open_supply == 0 && $grids_ok}] supplies "$open_supply supply pins off their net, grid check [expr {$grids_ok ? "clean" : "failed"}]"

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
