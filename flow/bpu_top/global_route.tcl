# Top routing resources

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route the clock trunk, its taps and the upper levels of the trees on M6 and M7 alone
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7

# Keep half of the M6 tracks in the channel between the bank row and the index unit free for the trunk
set core [$block getCoreArea]
set channel_south [[[$block findInst $index_instance] getBBox] yMax]
set channel_north [[[$block findInst [lindex $banks 0]] getBBox] yMin]
set_global_routing_region_adjustment [lmap value [list [$core xMin] $channel_south [$core xMax] $channel_north] \
  {expr {$value / double($dbu)}}] -layer M6 -adjustment 0.5

# Balance the clock groups again on global routes. The tree was balanced on wires estimated on M6, and the drops to
# the south edge come out slower once routed.
pin_access
set clock_parasitics {
  global_route
  estimate_parasitics -global_routing
}
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
eval $clock_parasitics
set partition_views [partition_clock_views]
report_clock_groups $partition_views
balance_clock_tree $partition_views 3
report_clock_groups $partition_views

# Repair slew to 290 ps against the limit of 320 ps, since the partitions' outputs drive long wires whose extracted
# slew came out 15 ps over the global route's estimate (335.4 ps at tag_e2[14] in the first route)
set_max_transition 290 [current_design]

# Drop the balancing routes' parasitics, which the buffers inserted since have made stale, before the stage routes
# every net again
estimate_parasitics -placement
