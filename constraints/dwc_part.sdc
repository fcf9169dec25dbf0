# dwc_part constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without one, which is functional timing with scan_en free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set period 841.75
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The banks have a typical view only, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
# The views leave the drivers to the top, since write_timing_model counts them into every arc.
if {![info exists ::env(DWC_PART_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_core]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# Scan enable
if {$mode eq "func"} {
  # Functional mode holds scan_en low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high.
  set_case_analysis 1 [get_ports scan_en]
}

set outside [at_mean_arrival clk_core]
set data_inputs [get_ports {rst_core_n cfg_blocks_m1[*] cfg_rows_m1[*] tok_valid tok_kind[*] tok_data[*] tok_count[*] tok_lane[*] tok_row_last tok_plane_last res_ready}]
set data_outputs [get_ports {tok_ready res_valid res_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  # Every port at 100 MHz
  set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 2000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Token bus, configuration and result port
  set_input_delay {*}$outside -max 400 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 400 $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs

  # Scan ports at the functional budget, which is tighter than the shift one at both ends, so
  # that the flow repairs the chain ends as well.
  set_input_delay {*}$outside -max 400 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 400 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

if {$mode eq "func"} {
  # The chains carry nothing while scan_en is held low, so their ends are timed in shift mode only.
  set_false_path -from [get_ports {scan_in[*]}]
  # Same reason as above, for the chain outputs.
  set_false_path -to $scan_outputs
}
