# Placed timing at both corners, for judging a run
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
