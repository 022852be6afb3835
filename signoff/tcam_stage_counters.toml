include = "signoff/tcam_stage.limits.toml"
design = "build/eco/counters/design.json"
related_clocks = [["clk", "axi_clk"]]

# About 70,000 cells flat, so every tool gets three times its usual time
patience = 3

[vars]
synth = "build/eco/counters/synth/results/asap7/tcam_stage/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tcam_stage/counters/6_final.odb"

[files]
synth = "$synth"
odb = "$odb"
gds = "build/flow/results/asap7/tcam_stage/counters/6_final.gds"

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

# ECO ON RELEASE 1.2
# The counters are added to release 1.2's final layout, which keeps its pins, outline,
# placement and clock tree. The exceptions:
#   u_counters.*                 new clk registers: counters, count enable copies, write pulse
#   u_axi_regs.counter_write*    new axi_clk registers: the registered counter write
#   eco_counters_clock_leaf_*    new leaf buffers that clock them, on free-running branches
[frozen]
start = "build/flow/results/asap7/tcam_stage/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_counters.*", "u_axi_regs.counter_write*", "eco_counters_clock_leaf_*"]
reason = "the counter registers and the leaf buffers that clock them are added to the clock tree; no start cell moves"

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
