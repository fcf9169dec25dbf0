include = ["signoff/nylon_dwc.limits.toml", "signoff/nylon_dwc_bumps.toml"]
design = "design.json"
patience = 6

[vars]
# the partition's views: the routed partition after its closing ECO; CI points this at the placed
# one
part = "build/dwc_part/results/asap7/dwc_part/eco"
# the layout after the closing ECO stage (variants base and eco), built on the partition's final
# views
variant = "eco"

[files]
synth = "build/nylon_dwc/results/asap7/nylon_dwc/base/1_2_yosys.v"
odb = "build/nylon_dwc/results/asap7/nylon_dwc/$variant/6_final.odb"
gds = "build/nylon_dwc/results/asap7/nylon_dwc/$variant/6_final.gds"

# the closing ECO only sizes, buffers and reroutes the routed layout
[frozen]
start = "build/nylon_dwc/results/asap7/nylon_dwc/base/6_final.odb"
keep = ["logic", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/nylon_dwc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nylon_dwc.sdc"]

# the bump map and its IR sources, written by scripts/bump_map.tcl (make nylon_dwc-bumps)
[[rebuilt]]
committed = "signoff/nylon_dwc_bumps.toml"
built = "build/nylon_dwc/power_sources.toml"

[[rebuilt]]
committed = "signoff/nylon_dwc_bumps.csv"
built = "build/nylon_dwc/bumps.csv"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chains are added by the flow on the placed database"

[[macro]]
name = "dwc_part"
lef = "$part/dwc_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/dwc_part_slow.lib", typical = "$part/dwc_part_typical.lib", fast = "$part/dwc_part_fast.lib" }

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the widest readable field of the register map is 11 bits (WIDTH and HEIGHT), and bits not listed read 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an address phase is taken on HTRANS[1] alone, since the slave treats SEQ as NONSEQ and BUSY as IDLE, as AHB-Lite allows"

# crossings between clk_ahb and clk_core, as the plan lists them under clocks, resets and crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cmd_req", "u_ahb.cmd_pending", "u_ahb.done_ack", "u_ctrl.busy", "u_ctrl.cmd_ack", "u_ctrl.done_req", "u_ctrl.format_err", "u_store.active"]
reason = "the four-phase requests and acknowledges, the request's pending flag and the core's status levels, each through a two-flop dwc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cmd_start", "u_ahb.cmd_channel", "u_ahb.cmd_data"]
reason = "the request's payload, held from before the request rises until its acknowledge is seen, so the core reads it after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.cmd_refused"]
reason = "the refused flag, held while the acknowledge is high, so the AHB side reads it after the acknowledge's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ahb_n"]
to = ["u_ahb_reset.stage1", "u_ahb_reset.stage2"]
modes = ["func"]
reason = "the AHB reset asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset also reaches the AHB side's core-reset status synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_ahb_n"]
to = ["u_ahb.early_q"]
modes = ["func"]
reason = "the flop that records an address phase taken while the AHB domain is in reset; its input is 0 while rst_ahb_n is low, and an address phase can only come from a bus master that left the same reset, so the input does not change at the release edge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so the partitions' chains do not sample their scan inputs"

# Own checks on bad inputs

[[fault]]
name = "scan_link_cut"
build = "sh tests/faults/scan_link_cut.sh build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"
command = "make check-scan"
says = "which reaches no scan input or output port"
needs = ["build/dwc_part/results/asap7/dwc_part/eco/6_final.v", "build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"]
release = true

[[fault]]
name = "reset_input_open"
build = "sh tests/faults/reset_input_open.sh build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"
command = "make check-xprop"
says = "unknown in"
needs = ["build/dwc_part/results/asap7/dwc_part/eco/6_final.v", "build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"]
release = true

[[fault]]
name = "flat_parasitics_scaled"
build = "sh tests/faults/spef_cap_unit.sh build/signed/nylon_dwc/parasitics/SS.spef"
command = "make check-flat FLAT_MODES=func FLAT_CORNERS=SS"
says = "FLAT FAIL: mode func, corner SS"
needs = ["build/signed/dwc_part/layout/final.v", "build/signed/dwc_part/parasitics/SS.spef", "build/signed/nylon_dwc/layout/final.v", "build/signed/nylon_dwc/parasitics/SS.spef"]
release = true

[[fault]]
name = "slvt_swapped"
build = "sh tests/faults/slvt_swap.sh build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"
command = "make check-slvt"
says = "SLVT FAIL: nylon_dwc is"
needs = ["build/dwc_part/results/asap7/dwc_part/eco/6_final.v", "build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"]
release = true

# the committed bad case, in which the top's drop at u_part2's pins is too large
[[fault]]
name = "copy_drop_over_limit"
build = "cp -r tests/cases/ir_copy_over_limit/nylon_dwc/. build/signed/nylon_dwc/"
command = "make check-ir"
says = "IR FAIL: VDD u_part2"
# the release's copy leaves out built files over 1 MB, and the check reads the power reports and
# the top's voltage maps
needs = ["build/signed/nylon_dwc/ir/VDD.voltage.csv", "build/signed/nylon_dwc/ir/VSS.voltage.csv", "build/signed/nylon_dwc/power/instances.tsv", "build/signed/dwc_part/power/instances.tsv"]
release = true

[[fault]]
name = "bump_map_thinned"
build = "python3 tests/faults/bump_map_thinned.py"
command = "make check-power"
says = "times the power of test=sparse, at or over 3%"
needs = ["build/dwc_part/results/asap7/dwc_part/eco/6_final.odb", "build/dwc_part/results/asap7/dwc_part/base/1_2_yosys.v", "build/signed/nylon_dwc/power/instances.tsv", "build/signed/dwc_part/power/instances.tsv"]
release = true

[[fault]]
name = "model_output_fast"
build = "python3 tests/faults/model_output_fast.py"
command = "make check-views VIEWS_CHECK_CORNERS=SS:slow"
says = "port checks differ by more than 6 ps, first m_axis_tvalid setup"
needs = ["build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.odb", "build/signed/nylon_dwc/parasitics/SS.spef"]
release = true

[[fault]]
name = "sdc_view_sourced"
build = "sh tests/faults/sdc_view_sourced.sh build/views/nylon_dwc_func_SS.sdc"
command = "make check-sdc-views"
says = "SDC VIEW FAIL: build/views/nylon_dwc_func_SS.sdc line 1: set is not an SDC command"
needs = ["build/views/*.sdc", "build/views/nylon_dwc.v", "build/views/dwc_part.v", "build/views/dwc_part_slow.lib", "build/views/dwc_part_fast.lib"]
release = true
