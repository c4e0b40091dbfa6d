# Index unit layout settings

# Floorplan: 53% at 3:2 for the placed unit (3,432 um2 of cells, taps and SRAMs at the first route's placement) gives a
# core of about 98.9 x 65.4 um. On the site and row grid that is 1,832 sites by 242 rows (98.928 x 65.340 um), and with
# the 1.08 um core margin a die of 101.088 x 67.500 um (6,823 um2). The core is shorter than two stacked SRAMs (67.2 um),
# so the six stand in one row (macros.tcl).
set die_size {101.088 67.5}

# Channel between the two halves of each pair: 10.5 um, so that the rows left between the keep-outs always hold a VDD
# and a VSS strap of the M5 pitch
set sram_channel 10.5

# Power grid: straps as close as the bank's, since the shrunken unit draws more current for its area than a bank
set strap_pitch 4.32
