# Detailed routing

source flow/scripts/stage.tcl
open_corner_stage 5_1_global_route.odb

# Route along the guides within the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set route_arguments [list -droute_end_iter 64 -verbose 1 -output_drc $report_dir/5_2_detail_route.drc.rpt]
if {[file exists flow/$level/detail_route.tcl]} {
  source flow/$level/detail_route.tcl
}
detailed_route {*}$route_arguments

# Repair antennas with diodes and reroute, until none is left or five rounds have run
set round 0
while {[check_antennas] && $round < 5} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $report_dir/5_2_detail_route.antenna.rpt

# The router runs up to 64 passes, and a level that still has violations after its last run stops here; the ECO
# stage routes its own edits again. The count is the router's own, from its last run.
set report $report_dir/5_2_detail_route.drc.rpt
set violations [detailed_route_num_drvs]

# Stop on an unrouted net or a rule violation
if {![design_is_routed]} {
  error "$level has unrouted nets"
}
puts "Routing violations: $violations"
if {$violations > 0} {
  error "$level has $violations routing violations, listed in $report"
}

report_corner_stage 5_2_detail_route global_routing
close_stage 5_2_detail_route.odb
