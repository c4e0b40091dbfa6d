# Detailed routing probe

source flow/scripts/stage.tcl
open_stage 5_1_global_route.odb

# Route the first passes alone along the stage's guides, with the flow's layers, and report what is left
set passes $::env(ROUTE_PASSES)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set start [clock seconds]
detailed_route -droute_end_iter $passes -verbose 1 -output_drc $report_dir/route_probe.drc.rpt
puts "Route probe: $passes passes in [expr {[clock seconds] - $start}] s, [detailed_route_num_drvs] violations"
