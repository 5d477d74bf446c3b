include = ["signoff/ufp.limits.toml", "signoff/ufp_settings.toml", "signoff/ufp_replay_256x128.toml"]
design = "design.json"

# modes of the DDR5-6400 grade
[[mode]]
name = "func"
sdc = ["constraints/ufp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufp_shift.sdc"]

[files]
synth = "build/ufp/synth/ufp.v"
def = "build/ufp/8_final.def"
gds = "build/ufp/8_final.gds"

# die, core, rows and pins of the footprint that both grades share
[frozen]
start = "floorplan/ufp_footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]

# rd_ready's return after memory and core resets, by the restart chain of the microarchitecture page
[[extra_bench]]
top = "ufp_restart_tb"
files = ["tb/ufp_tb_pkg.sv", "tests/restart/ufp_restart_tb.sv"]
plusargs = ["+reset=mem", "+reset=core"]

# power on the sustained workload at the typical corner, from the budget in the specification (Power)
[[goal]]
figure = "power_mw"
max = 80.0

# outline of the area recovery, from a starting utilization of 65% (specification, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 19000

# setup held in reserve for a metal-only ECO with spare cells (specification, ECO reserve)
[[goal]]
figure = "setup_slack_ns"
min = 0.025
