# Constraints of dwc_part against the placed database
# SIGNOFF_MODE picks the mode as in sign-off, and none is the flow's own. Every mode must name
# only objects that exist, and the flow's timing must leave no endpoint unconstrained.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
puts "Checking $::env(DWC_SDC_FILE) in mode $mode on $odb_file"

set failures 0

sta::redirect_string_begin
set read_error [catch {read_sdc $::env(DWC_SDC_FILE)} message]
set output [sta::redirect_string_end]
puts -nonewline $output
set unmatched [regexp -all -line {^(Warning: |\[WARNING STA-[0-9]+\] ).*not found} $output]
if {$read_error} {
  puts "FAIL constraints: $message"
  incr failures
} elseif {$unmatched} {
  puts "FAIL constraints: $unmatched names match nothing"
  incr failures
} else {
  puts "PASS constraints: every name matches"
}

# Scan ends are false paths in func and unused in shift, so only the flow is judged here.
if {$mode eq "flow"} {
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$clean} {
    puts "PASS check_setup: no unconstrained endpoint, unclocked register or loop"
  } else {
    puts "FAIL check_setup"
    incr failures
  }
}

if {$failures} {
  exit 1
}
