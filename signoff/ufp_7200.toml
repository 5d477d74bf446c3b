include = ["signoff/ufp_7200.limits.toml", "signoff/ufp_settings.toml"]
design = "design_7200.json"

# The DDR5-7200 grade: the base grade's RTL at 9/8 of its functional clocks. It has no layout yet and is
# judged by its design and bench checks and by the early checks of its constraints on its synthesized
# netlist (make signoff-7200). Its layout, and goals on it, come with its timing push.

# modes of the DDR5-7200 grade
[[mode]]
name = "func"
sdc = ["constraints/ufp_7200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ufp_shift.sdc"]

[files]
synth = "build/ufp_7200/synth/ufp.v"

# rd_ready's return after memory and core resets, by the restart chain of the microarchitecture page
[[extra_bench]]
top = "ufp_restart_tb"
files = ["tb/ufp_tb_pkg.sv", "tests/restart/ufp_restart_tb.sv"]
plusargs = ["+reset=mem", "+reset=core"]
