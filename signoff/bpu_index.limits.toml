# Index unit partition

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 19,000 cells
cells = 38000

# Share of the 3% static drop a rail left to the partition
[limits]
ir_drop_pct = 0.8

# Partitions route up to M6; M7 and above belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power assumed for every SRAM
[power.macro_mw]
fakeregfile_128x64 = 1.8

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# Outline at 53% and 3:2: the placed base's cells, taps and SRAMs (3,432 um2) over 0.53 give a core of 6,476 um2,
# which with the 1.08 um core margin is a die of about 101.3 x 67.5 um
[[goal]]
figure = "die_area_um2"
max = 6840
