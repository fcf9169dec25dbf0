include = "signoff/dwc_part.limits.toml"
design = "designs/dwc_part.json"
patience = 4

[vars]
# the layout after the closing ECO stage (variants base and eco), which reads sign-off's
# parasitics of the routed layout
variant = "eco"

[files]
synth = "build/dwc_part/results/asap7/dwc_part/base/1_2_yosys.v"
odb = "build/dwc_part/results/asap7/dwc_part/$variant/6_final.odb"
gds = "build/dwc_part/results/asap7/dwc_part/$variant/6_final.gds"

# the closing ECO may only size, buffer and swap, on the routed database
[frozen]
start = "build/dwc_part/results/asap7/dwc_part/base/6_final.odb"
keep = ["logic", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/dwc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwc_part.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# the top's skew buffer, simulated around the partition in the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[allow]]
what = "constant_output"
names = ["res_data[7]", "res_data[15]", "res_data[23]", "res_data[31]"]
reason = "a requantized result lies in 0 to 127 after ReLU and saturation, so bit 7 of every lane is 0; the port keeps the int8 format of the interface"

[[allow]]
what = "unread_input"
names = ["tok_plane_last"]
reason = "the partition counts a plane's rows from cfg_rows_m1 and needs no plane tag; the bus carries it for the parser's own TLAST check"

# port budgets of the partition, from the top's floorplan
[[timing.port]]
name = ["tok_*", "res_*", "cfg_*", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["clk_core"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow on the placed database"

# Own checks on bad inputs

[[fault]]
name = "scan_link_cut"
build = "sh tests/faults/scan_link_cut.sh build/dwc_part/results/asap7/dwc_part/eco/6_final.v"
command = "make check-scan"
says = "which reaches no scan input or output port"
needs = ["build/dwc_part/results/asap7/dwc_part/eco/6_final.v", "build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"]
release = true

[[fault]]
name = "reset_input_open"
build = "sh tests/faults/reset_input_open.sh build/dwc_part/results/asap7/dwc_part/eco/6_final.v"
command = "make check-xprop"
says = "unknown in"
needs = ["build/dwc_part/results/asap7/dwc_part/eco/6_final.v", "build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"]
release = true

[[fault]]
name = "flat_parasitics_scaled"
build = "sh tests/faults/spef_cap_unit.sh build/signed/dwc_part/parasitics/SS.spef"
command = "make check-flat FLAT_MODES=func FLAT_CORNERS=SS"
says = "FLAT FAIL: mode func, corner SS"
needs = ["build/signed/dwc_part/layout/final.v", "build/signed/dwc_part/parasitics/SS.spef", "build/signed/nylon_dwc/layout/final.v", "build/signed/nylon_dwc/parasitics/SS.spef"]
release = true

[[fault]]
name = "slvt_swapped"
build = "sh tests/faults/slvt_swap.sh build/dwc_part/results/asap7/dwc_part/eco/6_final.v"
command = "make check-slvt"
says = "SLVT FAIL: dwc_part is"
needs = ["build/dwc_part/results/asap7/dwc_part/eco/6_final.v", "build/nylon_dwc/results/asap7/nylon_dwc/eco/6_final.v"]
release = true

[[fault]]
name = "partition_drop_raised"
build = "python3 tests/faults/partition_drop_raised.py"
command = "make check-ir"
says = "IR FAIL: VDD u_part0"
needs = ["build/signed/nylon_dwc/ir/VDD.voltage.csv", "build/signed/nylon_dwc/ir/VSS.voltage.csv", "build/signed/nylon_dwc/power/instances.tsv", "build/signed/dwc_part/power/instances.tsv"]
release = true

[[fault]]
name = "lane_result_late"
patch = "tests/faults/lane_result_late.patch"
command = "make check-latency LATENCY_RUNS=sparse"
says = "sparse windows over 12 cycles"
release = true

[[fault]]
name = "sdc_port_misnamed"
patch = "tests/faults/sdc_port_misnamed.patch"
command = "make dwc_part-checks"
says = "FAIL check_setup"
needs = ["build/dwc_part/results/asap7/dwc_part/base/3_place.odb"]
release = true

[[fault]]
name = "bank_turned"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/bank_turned.tcl"
command = "make dwc_part-checks"
says = "FAIL orientation"
needs = ["build/dwc_part/results/asap7/dwc_part/base/3_place.odb"]
release = true
