# Weight bank partition, placed four times

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 20,000 cells
cells = 40000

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

# Outline frozen at closure: 116.640 x 116.640 um, near square, sized for 55% as placed with the merged netlist
# (the full update-merging rule); the base shares it
[[goal]]
figure = "die_area_um2"
max = 13605
