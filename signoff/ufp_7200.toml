include = ["signoff/ufp_7200.limits.toml", "signoff/ufp_settings.toml", "signoff/ufp_replay_256x128.toml"]
design = "design_7200.json"

# The DDR5-7200 grade: the base grade's RTL at 9/8 of its functional clocks, laid out on the same footprint.

# modes of the DDR5-7200 grade
[[mode]]
name = "func"
sdc = ["constraints/ufp_7200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufp_shift.sdc"]

[files]
synth = "build/ufp_7200/synth/ufp.v"
def = "build/ufp_7200/8_final.def"
gds = "build/ufp_7200/8_final.gds"

# die, core, rows and pins of the footprint that both grades share
[frozen]
start = "floorplan/ufp_footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]

# rd_ready's return after memory and core resets, by the restart chain of the microarchitecture page
[[extra_bench]]
top = "ufp_restart_tb"
files = ["tb/ufp_tb_pkg.sv", "tests/restart/ufp_restart_tb.sv"]
plusargs = ["+reset=mem", "+reset=core"]

# power on the sustained workload at the typical corner, the base grade's budget scaled to the grade's
# clocks (specification, Speed grades)
[[goal]]
figure = "power_mw"
max = 90.0

# the footprint of the base grade (specification, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 19000

# setup held in reserve for a metal-only ECO with spare cells (specification, ECO reserve)
[[goal]]
figure = "setup_slack_ns"
min = 0.025
