# Weight bank layout settings

# Floorplan
# The full merge rule placed at 69.5% in the first outline (104.004 x 103.950 um), 35,764 cells against the base's
# 20,396. A core of 114.48 um square (2,120 sites by 424 rows) holds the merged bank at 55%, and the base at about 39%.
set die_size {116.64 116.64}
set sram_channel 12.0

# Power grid: straps closer than the partitions' default, for drop at the SRAMs (0.84% against 0.8% at 5.4 um, first
# route)
set strap_pitch 4.32

# Placement: the first route's detailed routing spent three passes on M2 end-of-line keep-outs and shorts between
# abutting cells in the southern logic (648 of 1,214 violations after pass 2), so every cell keeps one free site to
# its right
set cell_padding 1
