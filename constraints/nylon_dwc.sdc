# nylon_dwc constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs without one, which is functional timing with scan_en and
# test_mode free, so that the shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set core_period 841.75
set ahb_period 3367
if {$mode eq "shift"} {
  set core_period 10000
  set ahb_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The stores and the skew buffer have a typical view only, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Drivers and loads
# The timing views leave the drivers to the chip, since write_timing_model counts them into every arc.
if {![info exists ::env(NYLON_DWC_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ahb}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_load 4 [all_outputs]
set_load 20 $ahb_outputs

# Test controls
if {$mode eq "func"} {
  # Functional mode holds scan_en and test_mode low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en and test_mode high.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

set core_side [at_mean_arrival clk_core]
set ahb_side [at_mean_arrival clk_ahb]

set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tdest[*] s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tdest[*] m_axis_tlast}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]

# Chains 0 to 18 are on clk_core, chain 19 on clk_ahb.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set test_controls [get_ports {scan_en test_mode}]

if {$mode eq "shift"} {
  # Every port at 100 MHz, on the clock of the logic behind it
  set_input_delay {*}$core_side -max 2000 [concat $stream_inputs $core_scan_inputs $test_controls]
  set_input_delay {*}$core_side -min 0 [concat $stream_inputs $core_scan_inputs $test_controls]
  set_output_delay {*}$core_side -max 2000 [concat $stream_outputs $core_scan_outputs]
  set_output_delay {*}$core_side -min 0 [concat $stream_outputs $core_scan_outputs]
  set_input_delay {*}$ahb_side -max 2000 [concat $ahb_inputs [get_ports {scan_in[19]}]]
  set_input_delay {*}$ahb_side -min 0 [concat $ahb_inputs [get_ports {scan_in[19]}]]
  set_output_delay {*}$ahb_side -max 2000 [concat $ahb_outputs [get_ports {scan_out[19]}]]
  set_output_delay {*}$ahb_side -min 0 [concat $ahb_outputs [get_ports {scan_out[19]}]]
} else {
  # Activation and result streams
  set_input_delay {*}$core_side -max 340 $stream_inputs
  set_input_delay {*}$core_side -min 0 $stream_inputs
  set_output_delay {*}$core_side -max 380 $stream_outputs
  set_output_delay {*}$core_side -min 0 $stream_outputs

  # AHB-Lite slave
  set_input_delay {*}$ahb_side -max 1600 $ahb_inputs
  set_input_delay {*}$ahb_side -min 0 $ahb_inputs
  set_output_delay {*}$ahb_side -max 1600 $ahb_outputs
  set_output_delay {*}$ahb_side -min 0 $ahb_outputs

  # Scan ports at 200 ps, well inside the functional cycle. The partitions' chains pass straight
  # from these ports to their pins.
  set_input_delay {*}$core_side -max 200 $core_scan_inputs
  set_input_delay {*}$core_side -min 0 $core_scan_inputs
  set_output_delay {*}$core_side -max 200 $core_scan_outputs
  set_output_delay {*}$core_side -min 0 $core_scan_outputs
  set_input_delay {*}$ahb_side -max 200 [get_ports {scan_in[19]}]
  set_input_delay {*}$ahb_side -min 0 [get_ports {scan_in[19]}]
  set_output_delay {*}$ahb_side -max 200 [get_ports {scan_out[19]}]
  set_output_delay {*}$ahb_side -min 0 [get_ports {scan_out[19]}]

  # Both controls reach registers of both clocks.
  if {$mode eq "flow"} {
    set_input_delay {*}$core_side -max 200 $test_controls
    set_input_delay {*}$core_side -min 0 $test_controls
    set_input_delay {*}$ahb_side -max 200 -add_delay $test_controls
    set_input_delay {*}$ahb_side -min 0 -add_delay $test_controls
  }
}

if {$mode eq "flow"} {
  # scan_en and test_mode are constant in func and change at 100 MHz in shift, where sign-off
  # times them. The flow keeps their hold checks only, so that repair does not size their trees
  # for the core clock.
  set_false_path -setup -from $test_controls
  # Each control's delay on one clock describes its timing to that clock's registers only, so the
  # flow leaves out the checks from one clock's delay to the other clock's registers.
  set_false_path -from [get_clocks clk_ahb] -through $test_controls -to [get_clocks clk_core]
  # Same reason as above, in the other direction.
  set_false_path -from [get_clocks clk_core] -through $test_controls -to [get_clocks clk_ahb]
  # The chain ends are timed at 100 MHz in shift as well, so the flow checks them for hold only.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # Same reason as above, for the chain outputs.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

if {$mode eq "func"} {
  # The chains carry nothing while scan_en is held low, so their ends are timed in shift mode only.
  set_false_path -from [get_ports {scan_in[*]}]
  # Same reason as above, for the chain outputs.
  set_false_path -to [get_ports {scan_out[*]}]
}

# Resets
if {$mode eq "shift"} {
  # test_mode bypasses the synchronizers, so the resets are plain inputs at 100 MHz.
  set_input_delay {*}$core_side -max 2000 [get_ports rst_core_n]
  set_input_delay {*}$core_side -min 0 [get_ports rst_core_n]
  set_input_delay {*}$ahb_side -max 2000 [get_ports rst_ahb_n]
  set_input_delay {*}$ahb_side -min 0 [get_ports rst_ahb_n]
} else {
  # Both resets assert asynchronously and are released through dwc_reset_sync. Bound their paths
  # to one core period.
  set_max_delay 841.75 -ignore_clock_latency -from [get_ports {rst_core_n rst_ahb_n}] -to [all_registers -cells]
  # Same reason as above: the release is synchronized, so hold has no meaning on these paths.
  set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}] -to [all_registers -cells]

  # The raw rst_core_n also drops s_axis_tready and m_axis_tvalid, which the NPU fabric samples
  # at its next core edge, so that path gets the same bound, less the output delay.
  set_max_delay 841.75 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
  # Same reason as above, for hold.
  set_false_path -hold -from [get_ports rst_core_n] -to [get_ports {s_axis_tready m_axis_tvalid}]

  # The raw rst_ahb_n holds ahb_hreadyout high and ahb_hresp and irq low, as AHB-Lite wants while
  # the bus is in reset, and the bus master is in reset over the same time. These paths are left
  # untimed, since a 1.6 ns output delay leaves no room within a core period.
}

# Registers of one clock, by their RTL names
proc clock_registers {clock patterns} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  if {![llength $found]} {
    error "No register of $clock matches $patterns."
  }
  return $found
}

# Reset synchronizers in shift mode
if {$mode eq "shift"} {
  # test_mode passes each reset port straight to its domain and leaves the synchronizer's flops
  # unobserved (dwc_reset_sync's output mux), so their recovery and removal from the ports do not apply.
  set_false_path -from [get_ports {rst_core_n rst_ahb_n}] -to [get_cells {u_core_reset.stage* u_ahb_reset.stage*}]
}

# Crossings between clk_ahb and clk_core
# The bounds start at registers rather than at clocks, because in shift mode the core reset
# reaches an AHB synchronizer straight from its port, which is timed as an input there.

# The request and the frame-done acknowledge reach clk_core through the first stage of a
# dwc_sync (instances u_sync_*). Bound them to one core period.
set core_first_stages [clock_registers clk_core {*u_sync_*.stage1*}]
set_max_delay 841.75 -ignore_clock_latency -from [all_registers -clock clk_ahb -cells] -to $core_first_stages
# Same reason as above, for hold.
set_false_path -hold -from [all_registers -clock clk_ahb -cells] -to $core_first_stages

# The acknowledge, the frame-done request and the status levels reach clk_ahb through the first
# stage of a dwc_sync. Bound them to one core period.
set ahb_first_stages [clock_registers clk_ahb {*u_sync_*.stage1*}]
set_max_delay 841.75 -ignore_clock_latency -from [all_registers -clock clk_core -cells] -to $ahb_first_stages
# Same reason as above, for hold.
set_false_path -hold -from [all_registers -clock clk_core -cells] -to $ahb_first_stages

# The request's payload is held from before the request rises until the acknowledge is seen, so
# the core reads it two synchronizer stages after it settled. Bound it to one core period.
set payload [clock_registers clk_ahb {*u_ahb.cmd_start* *u_ahb.cmd_channel* *u_ahb.cmd_data*}]
set_max_delay 841.75 -ignore_clock_latency -from $payload -to [get_clocks clk_core]
# Same reason as above, for hold.
set_false_path -hold -from $payload -to [get_clocks clk_core]

# The refused flag is held while the acknowledge is high, so the AHB side reads it after the
# acknowledge's synchronizer. Bound it to one core period.
set refused [clock_registers clk_core {*u_ctrl.cmd_refused*}]
set_max_delay 841.75 -ignore_clock_latency -from $refused -to [get_clocks clk_ahb]
# Same reason as above, for hold.
set_false_path -hold -from $refused -to [get_clocks clk_ahb]
