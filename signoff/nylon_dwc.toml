include = "signoff/nylon_dwc.limits.toml"
design = "design.json"
patience = 6

[vars]
# the partition's views: the routed partition after its ECO; CI points this at the placed one
part = "build/dwc_part/results/asap7/dwc_part/eco"

[files]
synth = "build/nylon_dwc/results/asap7/nylon_dwc/base/1_2_yosys.v"
odb = "build/nylon_dwc/results/asap7/nylon_dwc/base/6_final.odb"
gds = "build/nylon_dwc/results/asap7/nylon_dwc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nylon_dwc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nylon_dwc.sdc"]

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
