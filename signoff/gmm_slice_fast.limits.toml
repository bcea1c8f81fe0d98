kind = "block"
kit = "asap7"

# The 1.2 GHz speed grade of the slice, built on the updated kit from the RTL.
# Twice the planned 48,000 placed cells, as a ceiling.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Drop is judged at the slow corner, like every other target.
# Macro power scales with the core clock: the 1.06 GHz figures (2 mW a bank, 3 mW the frame macro)
# times 1.2 / 1.06, rounded up. Both 256x64 roles share one macro type, so the score macros count
# at the banks' figure.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.3
macro_mw.fakeram7_64x256 = 3.4

# crossings and resets are bounded by one core period
[timing]
max_delay_ns = 0.833

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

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

# decoder links, north edge: the same external delays as the 1.06 GHz grade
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

# throughput of the workload run, per cycle and per nanosecond of the core clock
[[goal]]
figure = "bench_frame_scores_per_cycle"
min = 0.57

[[goal]]
figure = "scoring_efficiency"
value = "bench_frame_scores_per_cycle * 5 / bench_frames_per_fetch"
min = 0.95

# 95% of 0.8 frame-scores a cycle at 1.2 GHz
[[goal]]
figure = "frame_scores_per_ns"
value = "bench_frame_scores_per_cycle / period_ns"
min = 0.912

# outline: the chip floorplan takes this grade in the 1.06 GHz grade's place,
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
