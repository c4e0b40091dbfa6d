# Perceptron predictor top level

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 9,000 cells of the top's own logic
cells = 18000

# Share of the 3% static drop a rail left to the top
[limits]
ir_drop_pct = 2.2

# The top routes signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Longest bound on a crossing between clk and hclk or from an asynchronous reset
[timing]
max_delay_ns = 1.25

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

# Fabric clock, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.04]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# Lookup from fetch, which abuts the south edge
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]

# Rows to fetch
[[timing.port]]
name = ["rows_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Retire, which sits across the core
[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.68]

# AHB-Lite on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports while the core runs
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained training rate with lookups idle, rows drawn at random
[[goal]]
figure = "bench_trained_per_kcycle_idle"
min = 1700

# Sustained training rate with a lookup every cycle, rows drawn at random
[[goal]]
figure = "bench_trained_per_kcycle_busy"
min = 800

# Sustained training rate with a lookup every cycle from a one-block loop
[[goal]]
figure = "bench_trained_per_kcycle_loop"
min = 900

# Outline frozen at closure: 500.256 x 250.290 um, 2:1, four banks and three channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 125210
