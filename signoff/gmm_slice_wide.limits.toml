kind = "block"
kit = "asap7"

# The derivative of the slice with one 256x128 parameter macro per bank pair, built on the updated kit from the RTL.
# Twice the planned 48,000 placed cells, as a ceiling.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Drop is judged at the slow corner, like every other target.
# A 256x128 holds the rows of the two 2 mW banks that it replaces. The 256x64 type is left to the two
# score macros alone, so it takes their 1 mW.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_64x256 = 3.0

# crossings and resets are bounded by one core period
[timing]
max_delay_ns = 0.943

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# decoder links, north edge
[[timing.port]]
name = ["frm_*", "req_*", "scr_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# parameter stream, south edge
[[timing.port]]
name = ["prm_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

# pass-through bus, west in and east out
[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# throughput of the workload run
[[goal]]
figure = "bench_frame_scores_per_cycle"
min = 0.57

[[goal]]
figure = "scoring_efficiency"
value = "bench_frame_scores_per_cycle * 5 / bench_frames_per_fetch"
min = 0.95

# outline: the chip floorplan takes the derivative in the slice's place,
# so the die is release 1.0's (259.20 x 130.68 um, 33,872 um2)
[[goal]]
figure = "die_area_um2"
min = 33800
max = 33950

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.98
max = 2.02

# power at the workload, at SS and the signed-off period
# The macros' figures rest on their views.
[[goal]]
figure = "power_mw"
max = 64.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.4

[[goal]]
figure = "leakage_power_mw"
max = 1.20

# setup margin kept for later metal-only ECOs
[[goal]]
figure = "setup_slack_ns"
min = 0.020
