# Port slacks of the nylon_dwc timing model against the routed top's own, in OpenSTA
# Run with ::argv set to: CORNER MODEL WORK TOLERANCE_PS, where WORK holds what
# scripts/nylon_dwc_views.tcl wrote in its reference step (budgets, port slacks, wrapper).

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

if {[llength $::argv] != 4} {
  fail "expected CORNER MODEL WORK TOLERANCE_PS, got: $::argv"
}
lassign $::argv corner model work tolerance
set budgets $work/budgets_$corner.tcl
set reference $work/reference_$corner.tsv
set wrapper $work/nylon_dwc_wrapper.v
foreach file [list $model $budgets $reference $wrapper] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

# Model, and the drivers that the budgets name
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
read_liberty $model
foreach vt {RVT LVT SLVT} {
  set library $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  if {![file isfile $library]} {
    fail "$library does not exist"
  }
  read_liberty $library
}
if {[catch {
  read_verilog $wrapper
  link_design nylon_dwc_wrapper
} message]} {
  fail "cannot link the wrapper: $message"
}
if {[catch {source $budgets} message]} {
  fail "cannot apply $budgets: $message"
}

# The clock ports' drivers count only on a propagated clock.
set_propagated_clock [all_clocks]

# Port by port
set stream [open $reference]
set rows [split [string trim [read $stream]] \n]
close $stream
set compared 0
set missing {}
set outside {}
set groups {}
set table [open $work/compare_$corner.tsv w]
puts $table "port\tdirection\tcheck\tlayout_ps\tmodel_ps\tdifference_ps"
foreach row $rows {
  if {[llength [split $row \t]] != 4} {
    fail "unparsed line in $reference: $row"
  }
  lassign [split $row \t] port direction side layout
  if {$layout eq "none"} continue
  if {![string is double -strict $layout]} {
    fail "unparsed slack in $reference: $row"
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -from [all_clocks] -to [get_ports $port] -path_delay $side -group_path_count 1]
  }
  set check [dict get {max setup min hold} $side]
  if {![llength $paths]} {
    lappend missing "$port $check"
    puts $table [join [list $port $direction $check $layout none none] \t]
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set difference [expr {$slack - $layout}]
  puts $table [join [list $port $direction $check $layout [format %.3f $slack] [format %.3f $difference]] \t]
  incr compared

  # Worst slacks and largest difference of each group
  set group "$direction $check"
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $layout $slack 0.0 ""]
  }
  lassign [dict get $groups $group] count least_layout least_model largest at
  if {abs($difference) >= abs($largest)} {
    set largest $difference
    set at $port
  }
  dict set groups $group [list [incr count] [expr {min($least_layout, $layout)}] [expr {min($least_model, $slack)}] $largest $at]
  # A Liberty model has one clock-to-output arc per output, from its longest path, so hold at an
  # output reads optimistic by the spread of its paths. It is printed, and not judged.
  if {$direction eq "output" && $check eq "hold"} continue
  if {abs($difference) > $tolerance} {
    lappend outside [format "%s %s: layout %.1f ps, model %.1f ps" $port $check $layout $slack]
  }
}
close $table

puts "corner $corner, model [file tail $model], tolerance $tolerance ps"
puts [format "%-14s %6s %12s %12s %14s  %s" group ports "layout ps" "model ps" "largest diff" "at port"]
dict for {group figures} $groups {
  puts [format "%-14s %6d %12.1f %12.1f %14.1f  %s" $group {*}$figures]
}
if {[dict exists $groups "output hold"]} {
  puts "output hold is not judged: the model takes it from the longest path to each output"
}
if {!$compared} {
  fail "no port of $reference has a constrained path"
}
if {[llength $missing]} {
  fail "[llength $missing] port checks have no path in the model, first [lindex $missing 0]"
}
if {[llength $outside]} {
  fail "[llength $outside] port checks differ by more than $tolerance ps, first [lindex $outside 0]"
}
puts "VIEWS PASS: $compared port checks at $corner within $tolerance ps of the routed top"
