# The footprint, the frozen check's start, holds the two grades' four 256x128 replay macros, so their
# views are read too; no instance of them is placed in the derivative.
include = ["signoff/ufp_r2.limits.toml", "signoff/ufp_settings.toml", "signoff/ufp_replay_256x256.toml",
  "signoff/ufp_replay_256x128.toml"]
design = "design_r2.json"

# The derivative with the replay buffer in two 256x256 macros: the base grade's clocks, ports and
# footprint, its own macros, rows and macro plan.

# modes of the derivative, the base grade's
[[mode]]
name = "func"
sdc = ["constraints/ufp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufp_shift.sdc"]

[files]
synth = "build/ufp_r2/synth/ufp.v"
def = "build/ufp_r2/8_final.def"
gds = "build/ufp_r2/8_final.gds"

# die, core and pins of the footprint that every configuration shares; the rows are the derivative's own
[frozen]
start = "floorplan/ufp_footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]

# rd_ready's return after memory and core resets, by the restart chain of the microarchitecture page
[[extra_bench]]
top = "ufp_restart_tb"
files = ["tb/ufp_tb_pkg.sv", "tests/restart/ufp_restart_tb.sv"]
plusargs = ["+reset=mem", "+reset=core"]

# power on the sustained workload at the typical corner: the base budget less two replay clock pins and
# two macros' leakage (specification, Targets)
[[goal]]
figure = "power_mw"
max = 76.9

# the base grade's outline, the footprint's (specification, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 19000

# setup held in reserve for a metal-only ECO with spare cells (specification, ECO reserve)
[[goal]]
figure = "setup_slack_ns"
min = 0.025
