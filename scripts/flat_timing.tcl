# Flat timing of the top with every partition copy, in OpenSTA
# Run with ::argv set to: MODE CORNER SDC TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF REFERENCE
# (a SPEF given as "none" leaves wires and clocks ideal, for trials on synthesized netlists).
# PART_NETLIST given as model:FOLDER reads the partition's timing model of the corner from FOLDER
# instead (PART_SPEF is then not read), which times the top as its own sign-off does.
# With FLAT_BOUNDARY set, the worst setup and hold slack at each pin of the top that connects to a
# copy is written to that file; a model run lists the pins, and a flat run given the same file
# adds its own column, so that the two analyses can be compared at the copies' edges.

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

if {[llength $::argv] != 8} {
  fail "expected MODE CORNER SDC TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF REFERENCE, got: $::argv"
}
lassign $::argv mode corner sdc top_netlist top_spef part_netlist part_spef reference
set model ""
if {[regexp {^model:(.+)$} $part_netlist -> model]} {
  set part_spef $top_spef
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
# Sign-off's ASAP7 corners, by name or by role
set roles {SS slow FF fast TT typical slow slow fast fast typical typical}
if {![dict exists $roles $corner]} {
  fail "corner $corner is not one of [dict keys $roles]"
}
set role [dict get $roles $corner]
foreach file [list $sdc $top_netlist [expr {$model eq "" ? $part_netlist : $sdc}]] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}
set parasitics [expr {$top_spef ne "none" || $part_spef ne "none"}]
if {$parasitics} {
  foreach file [list $top_spef $part_spef] {
    if {![file isfile $file]} {
      fail "$file does not exist (give both parasitics files, or none for a trial)"
    }
  }
}

# Libraries of the corner
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $role]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
  }
}
# The macros have a typical view only, which the SDC derates.
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
foreach library $libraries {
  if {![file isfile $library]} {
    fail "$library does not exist"
  }
  read_liberty $library
}

# Netlists
proc first_module {file} {
  set stream [open $file]
  set text [read $stream 100000]
  close $stream
  if {![regexp {(?:^|\n)\s*module\s+(\S+?)\s*[(;]} $text -> name]} {
    fail "$file holds no module"
  }
  return $name
}
set top [first_module $top_netlist]
if {$model ne ""} {
  set model_lib $model/dwc_part_$role.lib
  if {![file isfile $model_lib]} {
    fail "$model_lib does not exist"
  }
  read_liberty $model_lib
  set part dwc_part
} else {
  set part [first_module $part_netlist]
}
if {[catch {
  read_verilog $top_netlist
  if {$model eq ""} {
    read_verilog $part_netlist
  }
  link_design $top
} message]} {
  fail "cannot link $top: $message"
}

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $part} {
    lappend copies [get_full_name $cell]
  }
}
if {![llength $copies]} {
  fail "$top holds no copy of $part"
}
puts "$top with [llength $copies] copies of $part ([join [lsort $copies] {, }]), mode $mode, corner $corner"

# Parasitics, the partition's once for each copy
if {$parasitics} {
  read_spef $top_spef
  if {$model eq ""} {
    foreach copy $copies {
      read_spef -path $copy $part_spef
    }
  }
} else {
  puts "no parasitics: ideal wires and clocks"
}

# Port budgets
# Sign-off times the top with the partitions as blocks, which take no part in the mean clock
# arrival that the port budgets count from. Flat, the partitions' registers would move that mean
# by about 30 ps, so the budgets count from the register that sign-off chose at this mode and
# corner, read from its effective SDC (REFERENCE). With "none" the mean is taken flat.
set ::flat_references {}
if {$reference ne "none"} {
  if {![file isfile $reference]} {
    fail "$reference does not exist"
  }
  set stream [open $reference]
  set text [read $stream]
  close $stream
  set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach {line clock pin} [regexp -all -inline -- $pattern $text] {
    if {[dict exists $::flat_references $clock] && [dict get $::flat_references $clock] ne $pin} {
      fail "$reference names two reference registers for $clock"
    }
    dict set ::flat_references $clock $pin
  }
  if {![dict size $::flat_references]} {
    fail "$reference names no reference register"
  }
  puts "port budgets count from [join [lmap {clock pin} $::flat_references {string cat "$pin ($clock)"}] {, }]"

  # The SDC sources sign-off's helper and then asks it for the reference.
  proc flat_reference {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl"} {
      return
    }
    proc ::at_mean_arrival {clock} {
      if {![dict exists $::flat_references $clock]} {
        fail "sign-off's effective SDC names no reference register for $clock"
      }
      return [list -clock $clock -reference_pin [get_pins [dict get $::flat_references $clock]]]
    }
  }
  trace add execution source leave flat_reference
}

# Constraints of the mode. Port budgets count from the built tree once parasitics are in.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
if {$parasitics} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# Worst endpoint of each region pair
# A path is placed by the copy that holds its startpoint and its endpoint, so "top -> u_part0"
# crosses into that copy and "u_part0" stays inside it.
proc region {pin copies} {
  set name [get_full_name $pin]
  foreach copy $copies {
    if {[string match "$copy/*" $name]} {
      return $copy
    }
  }
  return top
}

# Clock tree of each level: insertion delay (rising clock arrival at the register clock pins,
# late at the slow corner and early at the fast one) and skew, the spread of those arrivals
set side [expr {$role eq "fast" ? "min" : "max"}]
sta::find_timing_cmd 1
set arrivals {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} continue
    dict lappend arrivals "[region $pin $copies] [get_name $clock]" [expr {[$path arrival] * 1e12}]
  }
}
if {![dict size $arrivals]} {
  fail "no register clock pin has an arrival"
}
puts ""
puts "clock tree ($side arrival at the register clock pins)"
puts [format "  %-22s %10s %10s %10s %10s %10s" "level, clock" registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "  %-22s %10d %10.1f %10.1f %10.1f %10.1f" $key [llength $values] $low \
    [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set verdict PASS
set worst_paths {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts ""
  puts "$check: WNS [sta::format_time $worst 1] ps, TNS [sta::format_time $total 1] ps"
  if {$worst < 0} {
    set verdict FAIL
  }

  set regions {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set from [region [get_property $path_end startpoint] $copies]
    set to [region [get_property $path_end endpoint] $copies]
    set key [expr {$from eq $to ? $from : "$from -> $to"}]
    set slack [$path_end slack]
    if {![dict exists $regions $key]} {
      dict set regions $key [list 0 0 $slack $path_end]
    }
    lassign [dict get $regions $key] count failing least worst_end
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $least} {
      set least $slack
      set worst_end $path_end
    }
    dict set regions $key [list $count $failing $least $worst_end]
  }

  puts [format "  %-22s %10s %10s %12s" region endpoints failing "worst (ps)"]
  foreach key [lsort [dict keys $regions]] {
    lassign [dict get $regions $key] count failing least worst_end
    puts [format "  %-22s %10d %10d %12s" $key $count $failing [sta::format_time $least 1]]
    # Path ends last only until the next search, so the report is kept as text.
    sta::redirect_string_begin
    sta::report_path_end $worst_end
    lappend worst_paths "$check, $key" [sta::redirect_string_end]
  }
}

# Slack at the copies' edges: the top's pins on each net to or from a copy, found in a model run
if {[info exists ::env(FLAT_BOUNDARY)]} {
  set boundary $::env(FLAT_BOUNDARY)
  set column [expr {$model eq "" ? "flat" : "model"}]
  if {$model ne ""} {
    set pins {}
    foreach copy $copies {
      foreach copy_pin [get_pins $copy/*] {
        set net [get_nets -quiet -of_objects $copy_pin]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net] {
          set name [get_full_name $pin]
          if {[region $pin $copies] eq "top" && ![dict exists $pins $name]} {
            dict set pins $name [get_full_name $copy_pin]
          }
        }
      }
    }
    set rows {}
    dict for {name copy_pin} $pins {
      lappend rows [list $name $copy_pin]
    }
  } else {
    if {![file isfile $boundary]} {
      fail "$boundary does not exist (run the model first)"
    }
    set stream [open $boundary]
    set rows {}
    foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
      lappend rows [lrange [split $line \t] 0 3]
    }
    close $stream
  }
  if {![llength $rows]} {
    fail "no pin of the top connects to a copy"
  }
  set out [open $boundary.tmp w]
  set header {pin copy_pin model_setup_ps model_hold_ps}
  if {$model eq ""} {
    lappend header flat_setup_ps flat_hold_ps
  }
  puts $out [join $header \t]
  foreach row $rows {
    set pin [get_pins -quiet [lindex $row 0]]
    if {$pin eq ""} {
      fail "[lindex $row 0] is not in $top"
    }
    set values {}
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e29 ? [format %.2f $slack] : "-"}]
    }
    puts $out [join [concat $row $values] \t]
  }
  close $out
  file rename -force $boundary.tmp $boundary
  puts "boundary: [llength $rows] pins of the top, $column slacks in $boundary"
}

puts ""
puts "FLAT $verdict: mode $mode, corner $corner"

puts ""
puts "Worst paths"
foreach {title report} $worst_paths {
  puts ""
  puts "Worst $title"
  puts $report
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
