include = ["signoff/ufp.limits.toml", "signoff/ufp_settings.toml"]
name = "ufp_eco2"
design = "build/ufp/eco2/src/design.json"

[files]
synth = "build/ufp/eco2/synth/ufp.v"
def = "build/ufp/eco2/8_final.def"
gds = "build/ufp/eco2/8_final.gds"

# rd_ready's return after memory and core resets, by the restart chain of the microarchitecture page
[[extra_bench]]
top = "ufp_restart_tb"
files = ["build/ufp/eco2/src/tb/ufp_tb_pkg.sv", "tests/restart/ufp_restart_tb.sv"]
plusargs = ["+reset=mem", "+reset=core"]

# a metal-only change of release 1.3's final layout (specification, ECO 2)
[frozen]
start = "build/ufp/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# four nets for each of the six registers: its old next state, its new one, the reset that the spare
# cell also reads and the tie net that the spare leaves (specification, ECO 2)
[[goal]]
figure = "nets_rerouted"
max = 24

# as for release 1.3
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "die_area_um2"
max = 19000

[[goal]]
figure = "setup_slack_ns"
min = 0.025
