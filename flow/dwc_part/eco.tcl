# ECO on the routed partition: the last setup and slew misses that sign-off found, repaired in
# place with incremental global and detailed routing. Reads ECO_SOURCE (the routed variant's
# results folder) and writes 6_1_fill.odb of this variant, which the flow's final report and GDS
# steps then take up.
source $::env(SCRIPTS_DIR)/load.tcl

set source_dir $::env(ECO_SOURCE)
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/eco_source.sdc
file copy -force $source_dir/6_1_fill.odb $::env(RESULTS_DIR)/eco_source.odb
load_design eco_source.odb eco_source.sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, as sign-off extracted them (ECO_SPEF holds SS.spef and
# FF.spef), so that the repair sees sign-off's slack
read_spef -corner slow $::env(ECO_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SPEF)/FF.spef
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]

# Snapshot of every instance and net before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin 10

# Only new and resized cells may move in legalization, so the routed neighbours keep their pin
# access.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved or changed size are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] [$inst getLocation]]
      if {![dict exists $before_insts [$inst getName]] || [dict get $before_insts [$inst getName]] ne $now} {
        set redo 1
        break
      }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "ECO: wires of $changed nets removed for rerouting"

global_route -end_incremental

# A pin beside a new cell can lose its access point (DRT-1231) on a net that was not touched.
# The router then stops, and we route again with the wires of every net near a changed cell
# removed as well.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
  puts "ECO: detailed route stopped ($message), rerouting the neighbourhood of the changed cells"
  set near {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
      lappend near [$inst getBBox]
    }
  }
  set margin 4000
  set cleared 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach changed $near {
      if {[$box xMax] + $margin >= [$changed xMin] && [$box xMin] - $margin <= [$changed xMax] &&
          [$box yMax] + $margin >= [$changed yMin] && [$box yMin] - $margin <= [$changed yMax]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
        break
      }
    }
  }
  puts "ECO: wires of $cleared more nets removed"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file copy -force $::env(RESULTS_DIR)/eco_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
