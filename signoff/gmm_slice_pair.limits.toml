kind = "block"
kit = "asap7"

# Chip-level trial: two copies of the slice as a hardened block, abutted east-west.
# Port budgets are the slice's, counted from the mean clock arrival at the slices' registers.
# The top has no register of its own, so its constraints state them from the slices' clock pins.

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# drop is judged at the slow corner, like every other target
[power]
corner = "SS"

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

# throughput of the workload run, the lower of the two slices' figures
[[goal]]
figure = "bench_frame_scores_per_cycle"
min = 0.57

[[goal]]
figure = "scoring_efficiency"
value = "bench_frame_scores_per_cycle * 5 / bench_frames_per_fetch"
min = 0.95
