# Post-route ECO

source flow/scripts/stage.tcl
set start [clock seconds]
open_corner_stage 5_2_detail_route.odb
set block [ord::get_db_block]

# Route within the level's layers, with the settings of detailed routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_arguments [list -droute_end_iter 64 -verbose 1 -output_drc $report_dir/5_3_eco.drc.rpt]
if {[file exists flow/$level/detail_route.tcl]} {
  source flow/$level/detail_route.tcl
}

# Hold slack in ps under which the stage repairs, read on the flow's own extraction, which a level may raise
set hold_floor 0
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}

# Extract a database's routed wires with the kit's rules in a session of its own, and read them at both corners.
# Extraction rewrites every wire of the block that it reads, and the detailed router then breaks hundreds of nets,
# so this session's own block is never extracted.
proc extract_routes {odb} {
  global level_dir
  set script [join [list "read_db $level_dir/$odb" "define_process_corner -ext_model_index 0 rules" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" "write_spef $level_dir/5_3_eco.spef"] \n]
  exec openroad -no_init -exit -threads [thread_count] << $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/5_3_eco.spef
  }
}

# Worst slack in ps, and the slew and capacitance misses.
# Setup is read with scan_en held at 0, as in the functional mode, since the flow's constraints leave it free and
# its paths at the functional clock are in neither mode. Hold is read with it free, so that shift paths count.
proc eco_figures {} {
  global scan_enable_port block
  set figures {}
  set_case_analysis 0 [get_ports $scan_enable_port]
  foreach scene {slow fast} {
    dict set figures "setup $scene" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]]
  }
  unset_case_analysis [get_ports $scan_enable_port]
  foreach scene {slow fast} {
    dict set figures "hold $scene" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
  }
  dict set figures "slew misses" [sta::max_slew_violation_count]
  dict set figures "worst slew slack" [format %.1f [sta::max_slew_check_slack]]
  dict set figures "capacitance misses" [sta::max_capacitance_violation_count]
  dict set figures "worst capacitance slack" [format %.1f [sta::max_capacitance_check_slack]]
  dict set figures cells [llength [$block getInsts]]
  return $figures
}

# Pins of each signal net, with the master, place and orientation of their cells when placed is 1, to find the
# nets that an edit touched
proc net_pins {placed} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set term [list [$inst getName] [[$iterm getMTerm] getName]]
      if {$placed} {
        lappend term [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
      }
      lappend terms $term
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Read the extracted wires again for every net whose pins are those that were extracted, and estimate the rest
proc refresh_parasitics {extracted_pins} {
  global level_dir block
  suppress_message STA 1651
  foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/5_3_eco.spef
  }
  unsuppress_message STA 1651
  set estimated 0
  dict for {name pins} [net_pins 0] {
    if {[dict exists $extracted_pins $name] && [dict get $extracted_pins $name] eq $pins} continue
    set iterm [lindex [[$block findNet $name] getITerms] 0]
    if {$iterm eq ""} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    incr estimated
  }
  puts "Read the extracted wires again, and estimated $estimated changed nets"
}

# Count the violations in the router's report, and list the nets that they name
proc routing_violations {report} {
  global block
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
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  close $channel
  return [list $count $nets]
}

# Route with the stage's settings. A router that finds a pin without access (DRT-1231), which can happen on nets
# that the edit did not touch, gets those nets' wires removed and runs again, up to three times.
proc route {} {
  global block route_arguments
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route {*}$route_arguments]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || $attempt == 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
      puts "Removing the wires of [[$iterm getNet] getName], since $pin has no access point"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}

# Pins over their slew or capacitance limit
proc electrical_misses {} {
  tee -variable report {report_check_types -max_slew -max_capacitance -violators}
  return [lsort -unique [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+\S+ \(VIOLATED\))} $report]]
}

# Pins, masters and places as they are now, against which the next edit or repair is sorted and routed
proc snapshot {} {
  global block old_pins extracted_pins old_cells
  set old_pins [net_pins 1]
  set extracted_pins [net_pins 0]
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
  }
}

# Whether the figures miss a limit or the level's hold floor
proc misses {figures} {
  global hold_floor
  expr {[dict get $figures "setup slow"] < 0 || [dict get $figures "setup fast"] < 0 ||
    [dict get $figures "hold slow"] < $hold_floor || [dict get $figures "hold fast"] < $hold_floor ||
    [dict get $figures "slew misses"] > 0 || [dict get $figures "capacitance misses"] > 0}
}

# Whether the figures after a step improve one that missed before it, by more than 0.1 ps or one miss
proc gains {before after} {
  global hold_floor
  foreach {name floor} [list "setup slow" 0 "setup fast" 0 "hold slow" $hold_floor "hold fast" $hold_floor] {
    if {[dict get $before $name] < $floor && [dict get $after $name] > [dict get $before $name] + 0.1} {
      return 1
    }
  }
  foreach name {"slew misses" "capacitance misses"} {
    if {[dict get $after $name] < [dict get $before $name]} {
      return 1
    }
  }
  return 0
}

# Repair setup, hold, slew and capacitance on the extracted wires
proc repair {} {
  global block scan_enable_port setup_margin hold_margin hold_buffers hold_floor extracted_pins
  # Repair on the extracted wires. Nets that repair changes are estimated from their placement, since without a
  # source the resizer falls back to wire load models (EST-0027).
  est::set_parasitics_src placement
  repair_design

  # Buffer each net still over a limit beside its driver.
  # repair_design judges a net by its estimated wire, which on the long nets from the partitions' pins is far below
  # the extracted one (17 fF against 44 fF on index_request_tag[3]), so it leaves them as they are.
  set slew_buffer BUFx4_ASAP7_75t_L
  set buffered {}
  foreach name [electrical_misses] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [get_full_name $net] in $buffered} continue
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $slew_buffer -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_buffer_[llength $buffered] -net_name eco_net_[llength $buffered]
    lappend buffered [get_full_name $net]
  }
  puts "Buffered [llength $buffered] nets at their drivers"

  # Repair setup and hold in rounds, while a miss is left, three at most.
  # The resizer judges every net that it changes by its estimate, which on the top's long nets is well under the
  # extraction: one resize took scan_out[21] from -18.1 to +1.2 ps as estimated, and to -17.4 ps as extracted.
  # Each round therefore ends by reading the extracted wires again where the pins stayed the same, and the cells
  # that it resized are kept as they are in later rounds, so that the resizer tries others.
  set held {}
  for {set round 1} {$round <= 3} {incr round} {
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set_case_analysis 0 [get_ports $scan_enable_port]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    unset_case_analysis [get_ports $scan_enable_port]
    unset_dont_use [get_lib_cells $hold_buffers]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_buffers]
    refresh_parasitics $extracted_pins
    foreach inst [$block getInsts] {
      if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend held [sta::find_instance [$inst getName]]
      }
    }
    if {[llength $held] > 0} {
      set_dont_touch $held
    }
    set figures [eco_figures]
    puts "Timing round $round: setup [dict get $figures "setup slow"] and [dict get $figures "setup fast"] ps, hold\
      [dict get $figures "hold slow"] and [dict get $figures "hold fast"] ps"
    if {min([dict get $figures "setup slow"], [dict get $figures "setup fast"]) >= 0 &&
      min([dict get $figures "hold slow"], [dict get $figures "hold fast"]) >= $hold_floor} {
      break
    }
  }
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }

}

# Legalize the cells that an edit or repair put in or resized, route every net whose pins changed or moved again,
# and stop on a net left unrouted or a rule violation
proc route_changes {} {
  global block old_pins old_cells report_dir level inserted resized removed rerouted violations
  set inserted_here 0
  # Sort the cells into new, resized and unchanged ones
  set moving {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
      lappend moving $inst
      incr inserted
      incr inserted_here
    } elseif {[dict get $old_cells $name] ne [[$inst getMaster] getName]} {
      lappend moving $inst
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  set removed_here [expr {[dict size $old_cells] - [llength [$block getInsts]] + $inserted_here}]
  incr removed $removed_here
  puts "Inserted $inserted_here cells and removed $removed_here since the last route"

  # Put new cells that stand in a fence into its group, since the legalizer would move them out of it
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst $moving {
        lassign [$inst getLocation] x y
        if {[$inst getGroup] eq "NULL" && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }

  # Legalize the new and resized cells alone
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Remove the wires of every net whose pins changed or moved
  set changed 0
  set rerouted_here 0
  dict for {name pins} [net_pins 1] {
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }

  # Route every net without wires again, which takes in the nets that hold repair stripped of their wires and left
  # as they were. A global route of the whole block routes only those nets, around the wires of the rest. An
  # incremental route enclosing the repair put one of them (_1963_) back on M2 through a gcell edge that the detailed
  # wires of the east retire registers already filled, and stopped on GRT-0116.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr rerouted_here
    }
  }
  incr rerouted $rerouted_here
  puts "Routing $rerouted_here nets again, of which $changed changed"
  global_route -congestion_iterations 30 -congestion_report_file $report_dir/5_3_eco.congestion.rpt -verbose
  route

  # Repair antennas with diodes and reroute, until none is left or five rounds have run
  set round 0
  while {[check_antennas] && $round < 5} {
    repair_antennas
    route
    incr round
  }
  check_antennas -report_file $report_dir/5_3_eco.antenna.rpt

  # Route the nets named in a few leftover violations again from new guides, up to three rounds
  set report $report_dir/5_3_eco.drc.rpt
  lassign [routing_violations $report] violations nets
  set round 0
  while {$violations > 0 && $violations <= 200 && [llength $nets] > 0 && $round < 3} {
    incr round
    puts "Repair round $round: $violations routing violations on [llength $nets] nets"
    file copy -force $report $report_dir/5_3_eco.drc.round$round.rpt
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -congestion_iterations 30
    route
    lassign [routing_violations $report] violations nets
  }

  # Stop on an unrouted net or a rule violation
  if {![design_is_routed]} {
    error "$level has unrouted nets after the ECO"
  }
  puts "Routing violations: $violations"
  if {$violations > 0} {
    error "$level has $violations routing violations after the ECO, listed in $report"
  }
}

# Extract the routed database, and keep what it holds
extract_routes 5_2_detail_route.odb
set before [eco_figures]
electrical_misses
snapshot
set inserted 0
set resized 0
set removed 0
set rerouted 0
set violations 0
set passes {}
set last_odb 5_2_detail_route.odb
set dropped 0

# Edits that a level makes on the extracted wires ahead of repair, such as the top's clock balance: its eco.tcl may
# define eco_edits, which returns the number of cells that it took out or put in. Their nets are routed and
# extracted before any repair, since hold repair on an estimate of an edited clock net read one path of the merged
# top at +22.0 ps that the extraction then put at +1.8 ps (runs/merged-1).
set edits 0
if {[llength [info procs eco_edits]] > 0} {
  set edits [eco_edits]
  puts "Level edits changed $edits cells"
  if {$edits > 0} {
    refresh_parasitics $extracted_pins
    route_changes
    write_db $level_dir/5_3_eco_edits.odb
    set last_odb 5_3_eco_edits.odb
    extract_routes 5_3_eco_edits.odb
    snapshot
    lappend passes edits
  }
}

# Repair while a miss is left, in two passes at most, each routed and extracted before the next is judged.
# A pass that changes no cell, or whose repair improves no missed figure on its estimate, is not routed, and the last
# routed database stands. In release run 2 the merged top's second pass left its worst hold path where it was and
# took about 15 minutes to route. A pass that improves no missed figure once extracted is the last.
set current [eco_figures]
set stopped ""
while {[misses $current] && [llength [lsearch -all $passes repair*]] < 2} {
  set pass repair[expr {[llength [lsearch -all $passes repair*]] + 1}]
  puts "Pass $pass on the extracted wires"
  set pass_start $current
  repair
  set changed_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]] || [dict get $old_cells [$inst getName]] ne [[$inst getMaster] getName]} {
      incr changed_cells
    }
  }
  if {$changed_cells == 0 && [llength [$block getInsts]] == [dict size $old_cells]} {
    set stopped "$pass changed no cell"
    puts "Pass $pass changed no cell: nothing to route, and no further pass"
    break
  }

  # Drop a pass whose repair improves no missed figure on its own estimate, and keep the last routed database
  if {![gains $pass_start [eco_figures]]} {
    set stopped "$pass moved no missed figure, dropped"
    set dropped 1
    puts "Pass $pass moved no missed figure before routing: its edits are dropped, and $last_odb is the result"
    break
  }
  route_changes
  write_db $level_dir/5_3_eco_$pass.odb
  set last_odb 5_3_eco_$pass.odb
  extract_routes 5_3_eco_$pass.odb
  snapshot
  set current [eco_figures]
  electrical_misses
  lappend passes $pass
  if {![gains $pass_start $current]} {
    set stopped "$pass moved no missed figure"
    puts "Pass $pass moved no missed figure once extracted: no further pass"
    break
  }
}
if {[llength $passes] == 0 && !$dropped} {
  puts "No edit and no setup, hold, slew or capacitance miss: the database is written unchanged"
}
if {$dropped} {
  file copy -force $level_dir/$last_odb $level_dir/5_3_eco.odb
  puts "Wrote $level_dir/5_3_eco.odb as a copy of $last_odb"
} else {
  close_stage 5_3_eco.odb
}
set after $current

# Tabulate the figures before and after
set minutes [expr {([clock seconds] - $start) / 60.0}]
set lines [list [format "%-26s %10s %10s" figure before after]]
dict for {name value} $before {
  lappend lines [format "%-26s %10s %10s" $name $value [dict get $after $name]]
}
if {$stopped ne ""} {
  lappend lines [format "%-26s %21s" "stopped" $stopped]
}
foreach {name value} [list "passes" [llength $passes] "cells inserted" $inserted "resizes" $resized "cells removed" $removed \
  "nets rerouted" $rerouted "routing violations" $violations] {
  lappend lines [format "%-26s %10s %10s" $name "" $value]
}
lappend lines [format "%-26s %10s %10.1f" "run time (min)" "" $minutes]
set channel [open $report_dir/5_3_eco.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Report the stage's database, in a session of its own where this one holds a dropped pass
if {$dropped} {
  set script [join [list "source flow/scripts/stage.tcl" "open_corner_stage 5_3_eco.odb" \
    "foreach corner {slow fast} {read_spef -corner \$corner $level_dir/5_3_eco.spef}" "report_corner_stage 5_3_eco spef"] \n]
  exec openroad -no_init -exit -threads [thread_count] << $script >@ stdout 2>@ stderr
} else {
  report_corner_stage 5_3_eco spef
}
