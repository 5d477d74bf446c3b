# the replay macros of ufp_r2: two 256x256 macros
[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib" }
model = ["sim/macros/fakeram7_256x256.sv"]
