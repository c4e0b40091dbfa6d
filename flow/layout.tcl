# Partition layout settings

# Floorplan
set core_margin 1.08
set macro_halo 2.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set min_routing_layer M2
set max_routing_layer M6

# Power grid
set power_pin_layer M6
set strap_pitch 5.4

# Placement
# The target density is the level's utilization plus an allowance for the tree and the repair buffers, and at most
# place_density. A sparse level is then spread evenly, where a fixed density packs its cells into dense rows with empty
# space between them, which crowds M2 at the cell pins.
set place_density 0.62
set place_density_allowance 0.12
# Free sites kept to the right of every cell by placement and legalization, for pin access on M2
set cell_padding 0
set routability_driven 1
set scan_enable_port scan_en

# Clock tree
set clock_tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
set memory_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair after the tree, margins in ps.
# The kit's hold buffers are barred with the other fractional-drive cells, and are freed for hold repair alone.
set setup_margin 0
set hold_margin 15
set hold_buffers {HB*_ASAP7_75t_L}
set hold_buffer_percent 30

# Routing
set min_clock_routing_layer M4
set routing_adjustment 0.25
# M2 and M3 carry the cells' pin access, so the global router leaves more of their tracks free and sends the longer
# wires to M4 and above
set routing_layer_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15}
