include = "signoff/tcam_stage.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# About 70,000 cells flat, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/results/asap7/tcam_stage/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tcam_stage/base/6_final.odb"
gds = "build/flow/results/asap7/tcam_stage/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcam_stage.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcam_stage.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched on the placed database"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp", "s_axi_bresp[0]"]
reason = "reads always respond OKAY, and a write responds OKAY or SLVERR, so these bits never change"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the byte offset within a word is ignored"
