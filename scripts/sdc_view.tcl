# Hand-off SDC views in OpenSTA, on the views' netlist and the Liberty of one corner
# Run with ::argv set to: write LEVEL CORNER EFFECTIVE VIEWS OUT, or check LEVEL CORNER SDC VIEWS

proc fail {message} {
  puts "SDC VIEW FAIL: $message"
  exit 1
}

set action [lindex $::argv 0]
if {!(($action eq "write" && [llength $::argv] == 6) || ($action eq "check" && [llength $::argv] == 5))} {
  fail "expected write LEVEL CORNER EFFECTIVE VIEWS OUT or check LEVEL CORNER SDC VIEWS, got: $::argv"
}
lassign [lrange $::argv 1 end] level corner sdc views out
if {$level ni {nylon_dwc dwc_part}} {
  fail "level $level is neither nylon_dwc nor dwc_part"
}
set roles {SS slow FF fast TT typical}
if {![dict exists $roles $corner]} {
  fail "corner $corner is not one of [dict keys $roles]"
}
set role [dict get $roles $corner]

# Libraries of the corner
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
if {$level eq "nylon_dwc"} {
  lappend libraries $views/dwc_part_$role.lib
}
foreach file [concat $libraries [list $views/$level.v $sdc]] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}
foreach library $libraries {
  read_liberty $library
}
if {[catch {read_verilog $views/$level.v; link_design $level} message]} {
  fail "cannot link $level: $message"
}

# Sign-off writes its effective SDC in ns, while the kit's Liberty and therefore a plain read
# count in ps, so the view is read in ns and written out again in ps and fF.
if {$action eq "write"} {
  set_cmd_units -time ns -capacitance fF
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
  }
  set_cmd_units -time ps -capacitance fF
  write_sdc -no_timestamp $out
  puts "SDC VIEW WRITTEN: $out"
  exit 0
}

# Plain SDC only
# OpenSTA reads an SDC file as Tcl, and sign-off's procedures are installed on this machine, so a
# view that sources them or reads variables would pass the read below: every command must be SDC.
set commands {
  create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set queries {list get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports all_clocks all_inputs all_outputs}
set stream [open $sdc]
set text [read $stream]
close $stream
set command ""
set line_number 0
set first_line 0
foreach line [split $text "\n"] {
  incr line_number
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  # Names in braces may hold $ and [ (netlist names such as set0[66]$_DFF_P_), so they are
  # left out before looking for variables and queries.
  regsub -all {\\\n\s*} $command { } joined
  regsub -all {\{[^{}]*\}} $joined {} bare
  regexp {^\s*(\S+)} $bare -> name
  if {$name ni $commands} {
    fail "$sdc line $first_line: $name is not an SDC command"
  }
  if {[string first "\$" $bare] >= 0} {
    fail "$sdc line $first_line: a variable is read"
  }
  foreach {match query} [regexp -all -inline {\[\s*([A-Za-z_]\w*)(?=[\s\]])} $bare] {
    if {$query ni $queries} {
      fail "$sdc line $first_line: \[$query is not an SDC object query"
    }
  }
  set command ""
}
if {$command ne ""} {
  fail "$sdc line $first_line: the command does not end"
}

# The view itself
# Warnings after this line fail the check in the Makefile, since a plain SDC reads without any.
puts "SDC VIEW READ $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  fail "$sdc defines no clock"
}

# Units
# Every clock of both modes has a period of 0.84 to 10 ns, so a period outside 500 to 100,000
# means that the view was not written in ps.
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {$period < 500 || $period > 100000} {
    fail "$sdc: [get_name $clock] has a period of $period ps"
  }
}
puts "SDC VIEW PASS: $level $corner [file tail $sdc], $clocks clocks"
