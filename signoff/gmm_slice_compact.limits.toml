kind = "block"
kit = "asap7"

# The slice in a compact outline, built on the updated kit from the revised RTL.
# Twice the planned 48,000 placed cells, as a ceiling.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Drop is judged at the slow corner, like every other target.
# Both 256x64 roles share one macro type, so the score macros are counted at the banks' 2 mW.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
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

# outline: the cost-reduced chip's slice place, 2:1, long side east-west,
# 65% starting utilization (about 232.2 x 117.2 um, 27,210 um2), one point either way
[[goal]]
figure = "die_area_um2"
min = 26700
max = 27600

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.98
max = 2.02

# power at the workload, at SS and the signed-off period
# The macros' figures rest on their views.
# Cell power has 0.53 mW over the kit-update ECO's 20.97 mW, for the repair of a denser layout.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 21.5

[[goal]]
figure = "leakage_power_mw"
max = 1.80

# setup margin kept for later metal-only ECOs
[[goal]]
figure = "setup_slack_ns"
min = 0.020
