# Filler cells

source flow/scripts/stage.tcl
open_stage 5_3_eco.odb

# Fill every gap in the rows, so that wells and rails run through
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
close_stage 5_route.odb
