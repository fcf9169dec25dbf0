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
