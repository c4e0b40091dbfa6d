# Global routing

source flow/scripts/stage.tcl
open_corner_stage 4_cts.odb

# Route signals and the clock within the level's layers, with part of each layer's tracks kept for the detailed router
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists flow/$level/global_route.tcl]} {
  source flow/$level/global_route.tcl
}

# Route, and stop on overflow rather than hand a congested guide to the detailed router
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/5_1_global_route.congestion.rpt -verbose

# Repair slew and capacitance on the routed wires, then reroute the nets that moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route.congestion.rpt

# Repair setup and hold on the routed wires at both corners
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $scan_enable_port]
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffers]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route.congestion.rpt
check_placement -verbose

# Repair antennas on the guides
repair_antennas -iterations 5
check_antennas -report_file $report_dir/5_1_global_route.antenna.rpt

report_corner_stage 5_1_global_route global_routing
close_stage 5_1_global_route.odb
