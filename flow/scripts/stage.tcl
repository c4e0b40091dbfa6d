# Flow stage helpers

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir
source $level_dir/vars.tcl
source flow/layout.tcl
source flow/$level/layout.tcl

# Read the libraries, one stage's database and the flow's constraints
proc open_stage {odb} {
  global level_dir
  source $::env(PLATFORM_TCL)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $level_dir/$odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  pad_cells
  puts "Opened $level_dir/$odb"
}

# Read the slow and fast corners' libraries, one stage's database and the flow's constraints.
# After the tree the constraints are read with the clock propagated, so that port budgets follow the tree.
proc open_corner_stage {odb {tree_built 1}} {
  global level_dir
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  # A partition's fast view stands in for its slow one at the fast corner
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) [string map {_slow.lib _fast.lib} $::env(ADDITIONAL_LIBS)]] {
    read_liberty -corner fast $lib
  }
  read_db $level_dir/$odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)

  # Estimate clock wires on M5, which the tree is routed on, rather than the platform's average of the layers
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  pad_cells
  puts "Opened $level_dir/$odb at the slow and fast corners"
}

# Keep the level's free sites beside each cell in every placement and legalization of the session
proc pad_cells {} {
  if {$::cell_padding > 0} {
    set_placement_padding -global -right $::cell_padding
  }
}

# Write the database and say so
proc close_stage {odb} {
  global level_dir
  write_db $level_dir/$odb
  puts "Wrote $level_dir/$odb"
}

# Place named pins in order along one edge of the die, spread evenly over a span given as fractions of the edge
proc place_edge_pins {names side from to} {
  global pin_layer_horizontal pin_layer_vertical
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$side in {north south}} {
    set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
    set low [$die xMin]
    set length [$die dx]
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
    set low [$die yMin]
    set length [$die dy]
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  # Make each pin as wide as the layer's minimum and long enough for its minimum area
  set width [expr {[$layer getWidth] * 1.0}]
  set depth [expr {max(2 * $width, [$layer getArea] * [$block getDbUnitsPerMicron] / $width * [$block getDbUnitsPerMicron])}]
  set depth [expr {int(ceil($depth / 2.0) * 2)}]
  set count [llength $names]
  set start [expr {$low + $from * $length}]
  set step [expr {($to - $from) * $length / $count}]
  set index 0
  foreach name $names {
    set target [expr {$start + ($index + 0.5) * $step}]
    set position [lindex $tracks [lsearch -integer -sorted -bisect $tracks [expr {int($target)}]]]
    switch $side {
      south { set box [list [expr {$position - $width / 2}] [$die yMin] [expr {$position + $width / 2}] [expr {[$die yMin] + $depth}]] }
      north { set box [list [expr {$position - $width / 2}] [expr {[$die yMax] - $depth}] [expr {$position + $width / 2}] [$die yMax]] }
      east  { set box [list [expr {[$die xMax] - $depth}] [expr {$position - $width / 2}] [$die xMax] [expr {$position + $width / 2}]] }
      west  { set box [list [$die xMin] [expr {$position - $width / 2}] [expr {[$die xMin] + $depth}] [expr {$position + $width / 2}]] }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "place_edge_pins: no port $name"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}[lmap value $box {expr {int($value)}}]
    $pin setPlacementStatus FIRM
    incr index
  }
  puts "Placed $count pins on the $side edge from [format %.2f [expr {$start / 1000.0}]] um"
}

# List the ports of a bus in bit order
proc bus_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# Write timing, area and utilization reports for a stage
proc report_stage {name} {
  global report_dir
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.setup.rpt
  report_checks -path_delay max -group_path_count 20 -format summary > $report_dir/$name.endpoints.rpt
  tee -file $report_dir/$name.slack.rpt {report_wns -digits 1}
  tee -file $report_dir/$name.slack.rpt -append {report_tns -digits 1}
  tee -file $report_dir/$name.area.rpt {report_design_area}
  report_check_types -max_slew -max_capacitance -max_fanout
  puts "Reports in $report_dir/$name.*"
}

# Write the reports of a stage after the tree: setup at the slow corner, hold at both, the tree and the cell mix
proc report_corner_stage {name parasitics} {
  global report_dir
  if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
  }
  set fields {slew capacitance fanout}
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields $fields -digits 1 > $report_dir/$name.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields $fields -digits 1 > $report_dir/$name.hold.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -format summary > $report_dir/$name.endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -format summary > $report_dir/$name.hold_endpoints.rpt

  # Slack in ps by corner
  set lines {}
  foreach {scene side check} {slow max setup slow min hold fast max setup fast min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    lappend lines [format "%-5s %-4s %-5s worst %8.1f total %10.1f" $check $scene $side $worst $total]
  }

  # Clock arrival and slew at the register and macro clock pins
  set pins [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory" *] -filter "is_clock"]]
  set worst_slew 0.0
  foreach pin $pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  lappend lines [format "clock pins %d, worst slew %.1f" [llength $pins] $worst_slew]

  # Cells by threshold voltage, without taps, fill and macros
  set cells 0
  set fast_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match {TAPCELL*} $master] || [string match {FILLER*} $master] || [string match {DECAP*} $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr fast_cells
    }
  }
  lappend lines [format "cells %d, SLVT %d (%.1f%%)" $cells $fast_cells [expr {100.0 * $fast_cells / $cells}]]
  set channel [open $report_dir/$name.slack.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]

  report_clock_skew > $report_dir/$name.skew.rpt
  report_clock_latency > $report_dir/$name.latency.rpt
  tee -file $report_dir/$name.area.rpt {report_design_area}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "Reports in $report_dir/$name.*"
}

# Find the register that drives a net, through buffers and inverters
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}
