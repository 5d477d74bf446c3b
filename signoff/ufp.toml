include = "signoff/ufp.limits.toml"
design = "design.json"

[files]
synth = "build/ufp/synth/ufp.v"
def = "build/ufp/8_final.def"
gds = "build/ufp/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ufp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["sim/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in by the layout flow after synthesis, and scan_en is low in functional operation"

# scan ports, timed against the clock of their chain in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# functional ports in shift keep their functional shares of the 10 ns clocks
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
