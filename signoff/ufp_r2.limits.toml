kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# macro power for ir analysis; a 256x256 replay macro holds the bits of two 256x128 macros at 5 mW each
[power]
macro_mw.fakeram7_256x256 = 10.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_64x28 = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port drive and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# south edge
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# north edge
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "err_*"
modes = ["func"]
input_pct = [0, 50]

# west edge
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "crd_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_pct = [0, 40]

# east edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# sustained workload
[[goal]]
figure = "bench_port_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_read_beats_per_kcycle"
min = 990

# outline of the base grade's footprint
[[goal]]
figure = "die_area_um2"
max = 19000

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.49
max = 1.51
