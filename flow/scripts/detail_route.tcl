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

# Count the violations in the router's report, and list the nets that they name
proc routing_violations {report} {
  set count 0
  set nets {}
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        regsub {^net:} $source {} name
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  close $channel
  return [list $count $nets]
}

# Where a few violations are left, remove the wires of the nets that they name, route those nets again from new
# guides and the rest as they are, up to three rounds
set report $report_dir/5_2_detail_route.drc.rpt
lassign [routing_violations $report] violations nets
set round 0
while {$violations > 0 && $violations <= 200 && [llength $nets] > 0 && $round < 3} {
  incr round
  puts "Repair round $round: $violations routing violations on [llength $nets] nets"
  file copy -force $report $report_dir/5_2_detail_route.drc.round$round.rpt
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_arguments
  lassign [routing_violations $report] violations nets
}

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
