include = "signoff/dwc_part.limits.toml"
design = "designs/dwc_part.json"
patience = 4

[files]
synth = "build/dwc_part/results/asap7/dwc_part/base/1_2_yosys.v"
odb = "build/dwc_part/results/asap7/dwc_part/base/6_final.odb"
gds = "build/dwc_part/results/asap7/dwc_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwc_part.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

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
