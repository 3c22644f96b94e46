include = "signoff/spc.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/results/asap7/spc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/spc/base_eco/6_final.odb"
gds = "build/flow/results/asap7/spc/base_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_out is gated by scan_en"
