# Weight bank layout settings

# Floorplan
set die_size {104.004 103.95}
set sram_channel 12.0

# Power grid: straps closer than the partitions' default, for drop at the SRAMs (0.84% against 0.8% at 5.4 um, first
# route)
set strap_pitch 4.32

# Placement: the first route's detailed routing spent three passes on M2 end-of-line keep-outs and shorts between
# abutting cells in the southern logic (648 of 1,214 violations after pass 2), so every cell keeps one free site to
# its right
set cell_padding 1
