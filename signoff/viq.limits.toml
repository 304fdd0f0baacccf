# Coolabah-VIQ: limits of the specification

kind = "block"
kit = "asap7"
# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# functional port budgets
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cmpl*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "issue*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# reset and test ports in func, drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift: half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput and wakeup latency from the testbench
[[goal]]
figure = "bench_group_issue_rate"
min = 2.0

[[goal]]
figure = "bench_wakeup_cycles"
max = 6

# outline aspect ratio
[[goal]]
figure = "die_aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.2

# outline at the starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 18540
max = 18730
