# ECO on a routed level: the last setup and slew misses that sign-off found, repaired in place
# with incremental global and detailed routing. Reads ECO_SOURCE (the routed variant's results
# folder) and writes 6_1_fill.odb of this variant, which the flow's final report and GDS steps
# then take up. ECO_ROUTE_LAYERS_TCL, ECO_PRE_PLACE_TCL and ECO_PRE_DETAIL_ROUTE_TCL, where set,
# hold a level's own steps.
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

if {[info exists ::env(ECO_ROUTE_LAYERS_TCL)]} {
  source $::env(ECO_ROUTE_LAYERS_TCL)
}

# Slew, setup and hold repair
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
# A net whose pins the repair connects or disconnects loses the parasitics read from sign-off's
# SPEF, and the resizer then times it without wires (EST-0027). Every net is first estimated from
# its global route and the SPEF read again over it, so that untouched nets keep sign-off's
# parasitics and changed or new nets get their global route's.
# A second round reads global routes that the first round left in the database, and a cell that the
# first round resized or a net that it buffered can keep its old route: in the clean run of 562f4d6
# the top's second round found no route to _18947_/C (EST-0026), and repair_design then stopped
# (RSZ-0074). In the run of 19c1d19 the route of _00928_ reached 2 of its 3 pins with no EST-0026
# at all, and repair_design stopped the same way. So a second round (ECO_ESTIMATE = placement)
# estimates every net from placement, as does any round where a pin has no global route, and
# sign-off's SPEF read over it still gives the untouched nets their extracted parasitics.
set estimate global_routing
if {[info exists ::env(ECO_ESTIMATE)]} {
  set estimate $::env(ECO_ESTIMATE)
}
tee -variable estimate_log {estimate_parasitics -global_routing}
set unrouted {}
foreach {line pin} [regexp -all -inline {EST-0026\] Missing route to pin (\S+) in net} $estimate_log] {
  lappend unrouted $pin
}
if {$estimate eq "placement"} {
  puts "ECO: nets are estimated from placement"
  estimate_parasitics -placement
} elseif {[llength $unrouted]} {
  set unrouted [lsort -unique $unrouted]
  puts "ECO: [llength $unrouted] pins without a global route ([join $unrouted {, }]); nets are estimated from placement"
  estimate_parasitics -placement
}
read_spef -corner slow $::env(ECO_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SPEF)/FF.spef
repair_design -slew_margin 10
set setup_margin 5
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
# No pin swaps: a swap reconnects two pins of a net, which then loses sign-off's parasitics. In the
# run of 87a080e and 4c40eb9 the second round read +6.3 ps after fifteen swaps, and sign-off -18.4 ps.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,buffer"

# Hold is repaired only if the fast corner falls under ECO_HOLD_MARGIN (5 ps unless set). Inside a
# partition copy flat timing reads hold 4 to 6 ps worse than the partition alone, so the partition
# sets 10.
set hold_margin 5
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
report_worst_slack -min -digits 2
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# New, resized and moved cells
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before_insts $name]} {
    set change added
  } elseif {[lindex [dict get $before_insts $name] 0] ne $master} {
    set change resized
  } elseif {[lindex [dict get $before_insts $name] 1] ne [$inst getLocation]} {
    set change moved
  } else {
    continue
  }
  lappend changed_insts $inst
  puts "ECO: $change $name ($master)"
}

# Only new, resized and moved cells may move in legalization, so the routed neighbours keep their pin
# access. Two sites of padding (ECO_PADDING_SITES) keep the changed cells off the neighbours' pins.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padding 2
if {[info exists ::env(ECO_PADDING_SITES)]} {
  set padding $::env(ECO_PADDING_SITES)
}
foreach inst $changed_insts {
  dpl::set_padding_inst $inst $padding $padding
}
if {[info exists ::env(ECO_PRE_PLACE_TCL)]} {
  source $::env(ECO_PRE_PLACE_TCL)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed_insts {
  dpl::set_padding_inst $inst 0 0
}
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved or changed size are routed again,
# and those of the nets that earlier sessions of this stage listed in eco_access_nets.txt. With
# ECO_REROUTE_ALL set, every signal wire is removed and the nets are routed again on their guides.
set access_file $::env(RESULTS_DIR)/eco_access_nets.txt
set access_nets {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_nets [split [string trim [read $channel]] \n]
  close $channel
}

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set redo [expr {[info exists ::env(ECO_REROUTE_ALL)] || $name in $access_nets || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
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

# Nothing to repair
# A detailed route costs over half an hour here however small the change, so a round that changed
# no cell and no net writes the routed layout back with its fill.
if {![llength $changed_insts] && !$changed && ![llength $access_nets]} {
  puts "ECO: no cell or net changed, the routed layout is kept"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  file copy -force $::env(RESULTS_DIR)/eco_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# A pin of an untouched net can lose its access point (DRT-1231), and the router stops. A second
# detailed_route in the same session keeps the stopped route's markers and never clears them, so
# we add the nets named in the errors to the list and stop. make then runs the stage again, with
# the wires of the listed nets removed as well. A net that is listed already stops the stage.
if {[info exists ::env(ECO_PRE_DETAIL_ROUTE_TCL)]} {
  source $::env(ECO_PRE_DETAIL_ROUTE_TCL)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || [info exists ::env(ECO_REROUTE_ALL)]} {
    error $message
  }
  set channel [open $access_file a]
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {[$net getName] in $access_nets} {
      close $channel
      error "ECO: $pin has no access point again, on listed net [$net getName]"
    }
    puts "ECO: $pin has no access point, net [$net getName] is listed"
    puts $channel [$net getName]
  }
  close $channel
  error "ECO: pins without access point, their nets are listed in $access_file"
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "ECO: [drt::detailed_route_num_drvs] routing violations left"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file copy -force $::env(RESULTS_DIR)/eco_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
