# Top level layout settings

# Floorplan
set bank_channel 10.0
set south_channel 12.0
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set mirrored_banks {u_bank2 u_bank3}
set index_instance u_index

# Partition corners sit on the M5 pin tracks and the placement sites across (0.432 um),
# and on the M4 pin tracks and the rows upward (2.16 um)
set partition_grid {0.432 2.16}

# Signals route up to M7, and the supply pins are the M9 straps
set max_routing_layer M7
set routing_layer_adjustments {}
set power_pin_layer M9

# Placement
# The routability estimate reads every gcell over the partitions as full, since they block M1 to M6, and spends ten
# minutes inflating cells that fill 1% of the rest of the core.
set routability_driven 0
# The top places its own few hundred cells between the partitions at the fixed density
set place_density_allowance {}
set register_reach 30.0
set ahb_fill 0.5

# Timing repair: hold in a partition reads a few ps worse in the flat netlist than through its view, and the first
# route missed hold at FF by 1.2 ps with a 15 ps margin
set hold_margin 25

# Plan the partitions from their outlines and the core: the banks in one row along the north edge, west to east,
# with the eastern two mirrored, and the index unit centred under the bank row at most a channel below it.
# Returns each instance's lower-left corner in um and its orientation.
proc partition_plan {} {
  global bank_channel south_channel banks mirrored_banks index_instance partition_grid
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set bank [[ord::get_db] findMaster bpu_bank]
  set index [[ord::get_db] findMaster bpu_index]
  lassign [lmap value $partition_grid {expr {round($value * $dbu)}}] grid_x grid_y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Banks flush with the top of the core, the first on the grid inside the core's west edge
  set pitch [expr {int(ceil(double([$bank getWidth] + round($bank_channel * $dbu)) / $grid_x)) * $grid_x}]
  set x [expr {int(ceil(double([$core xMin]) / $grid_x)) * $grid_x}]
  set bank_y [expr {([$core yMax] - [$bank getHeight]) / $row_height * $row_height}]
  set plan {}
  foreach name $banks {
    dict set plan $name [list $x $bank_y [expr {$name in $mirrored_banks ? "MY" : "R0"}]]
    set x [expr {$x + $pitch}]
  }

  # Index unit centred on the die, its top edge at most a channel below the banks
  set index_x [expr {round(([$die xMin] + [$die xMax] - [$index getWidth]) / 2.0 / $grid_x) * $grid_x}]
  set index_y [expr {int(ceil(double($bank_y - round($south_channel * $dbu) - [$index getHeight]) / $grid_y)) * $grid_y}]
  dict set plan $index_instance [list $index_x $index_y R0]
  if {$index_y <= [$core yMin]} {
    error "The south row is too short for the index unit"
  }

  # Convert to um, then check that every bank's rows pass the index unit on their way south
  set plan [dict map {name place} $plan {
    lassign $place x y orientation
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation
  }]
  set index_west [expr {$index_x / double($dbu)}]
  set index_east [expr {($index_x + [$index getWidth]) / double($dbu)}]
  foreach name $banks {
    foreach mterm [$bank getMTerms] {
      if {![string match rows_weight* [$mterm getName]]} continue
      set x [lindex [plan_pin_location $plan $name [$mterm getName]] 0]
      if {$x > $index_west && $x < $index_east} {
        error "Pin $name/[$mterm getName] at x = $x um is above the index unit"
      }
    }
  }
  return $plan
}

# Location in um of a partition pin once the partition stands where the plan puts it
proc plan_pin_location {plan instance pin} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set master [[$block findInst $instance] getMaster]
  set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  set local_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set local_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [dict get $plan $instance] x y orientation
  if {$orientation eq "MY"} {
    set local_x [expr {[$master getWidth] / $dbu - $local_x}]
  }
  return [list [expr {$x + $local_x}] [expr {$y + $local_y}]]
}

# Clock tree
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_wire_layer M6

# Create a clock buffer at a location in um between two nets
proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Each partition's own clock latency in ps, early and late, and its clock pin load in fF, from its timing view
proc partition_clock_views {} {
  set views {}
  foreach lib_file $::env(ADDITIONAL_LIBS) {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell
    set early 0.0
    set late 0.0
    foreach {match kind value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;[^\}]*?values\("([-0-9.eE]+)"\)} $text] {
      if {$kind eq "min"} {
        set early [expr {max($early, $value)}]
      } else {
        set late [expr {max($late, $value)}]
      }
    }
    regexp {pin\("clk"\)\s*\{[^\}]*?capacitance : ([-0-9.eE]+);} $text -> load
    dict set views $cell [list $early $late $load]
  }
  return $views
}

# Register clock pins under a clock net, through buffers and clock gates. The tree builder's dummy loads drive nothing.
proc clock_leaves {net} {
  set leaves {}
  if {$net eq "NULL"} {
    return $leaves
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend leaves [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
    }
  }
  return $leaves
}

# Root and branch buffers of the clock groups, each as {buffer, delay buffers in front of it, net that feeds them,
# clock port}
proc clock_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_root_buffer_* [$inst getName]] && ![string match clock_branch_buffer_* [$inst getName]]} continue
    if {[string match *_delay_* [$inst getName]]} continue
    set delays {}
    set net [[$inst findITerm A] getNet]
    set feed {}
    while {[llength [$net getBTerms]] == 0} {
      set driver [[$net getFirstOutput] getInst]
      if {$feed eq {} && [string match [$inst getName]_delay_* [$driver getName]]} {
        lappend delays $driver
      } elseif {$feed eq {}} {
        set feed $net
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$feed eq {}} {
      set feed $net
    }
    lappend roots [list $inst $delays $feed [[lindex [$net getBTerms] 0] getName]]
  }
  return $roots
}

# Balance the groups on each branch among themselves, then the branches and the groups on the taps of each clock
proc balance_clock_tree {views passes} {
  set groups {}
  set tops {}
  foreach entry [clock_roots] {
    lassign $entry inst delays feed port
    if {[string match clock_branch_* [$feed getName]]} {
      lappend groups [list $inst $delays [$feed getName]]
    } else {
      lappend tops [list $inst $delays $port]
    }
  }
  puts "Balancing [llength $groups] groups on their branches"
  balance_clock_roots $groups $views $passes
  puts "Balancing [llength $tops] branches and groups on the taps"
  balance_clock_roots $tops $views $passes
}

# Earliest and latest arrival in ps at the registers or partitions that a root clocks, partitions' own latency
# included, and the arrival that balancing matches: the middle of a group of registers, and a partition's latest sink.
# All are late arrivals at the slow corner, whose spread is the skew without the derates.
# A partition is matched by its latest sink, an SRAM, for two reasons measured on the routed top of runs/closure-1
# (flat, from the clk port at SS): the partitions' views give their own latency 20 to 26 ps below what the flat netlist
# shows behind a driven clock pin, since they are written with the pin undriven; and the estimate that the tree is
# balanced on reads the top's register groups 8 to 77 ps late, while their spread after routing reached 83 ps. Matched
# by the middle of their views, the partitions came out 40 ps later than the top's registers, and their SRAMs set an
# insertion of 624.4 ps against 600.
proc group_arrival {root views} {
  set first inf
  set last -inf
  set block 0
  foreach pin [clock_leaves [[$root findITerm Y] getNet]] {
    set arrival [get_property $pin arrival_max_rise]
    set early 0.0
    set late 0.0
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lassign [dict get $views [[$inst getMaster] getName]] early late
      set block 1
    }
    set first [expr {min($first, $arrival + $early)}]
    set last [expr {max($last, $arrival + $late)}]
  }
  return [list $first $last [expr {$block ? $last : ($first + $last) / 2.0}]]
}

# Take the delay buffer next to a root off, and feed the root from the delay buffer's input net, which it returns
proc remove_clock_delay {root delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  [$root findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  [$root findITerm A] connect $input
  return $input
}

# Balance sets of groups, each entry being {root, its delay buffers, set}. In each set the latest group without delay
# buffers sets the target, and every other group gains or loses delay buffers in front of its root until the arrival
# that group_arrival gives it to match meets it. The first pass takes a buffer for 30 ps, and each later pass the delay that a buffer gave in the
# pass before.
proc balance_clock_roots {roots views passes} {
  global clock_delay_cell
  set block [ord::get_db_block]
  set step 30.0
  set changes {}
  foreach pass [lrange {1 2 3 4} 0 [expr {$passes - 1}]] {
    set arrivals {}
    set chains {}
    set sets {}
    foreach entry $roots {
      lassign $entry root delays name
      lassign [group_arrival $root $views] first last point
      dict set arrivals $root $point
      dict set chains $root $delays
      dict set sets $root $name
    }
    if {[dict size $changes]} {
      set gained 0.0
      set buffers 0
      dict for {root change} $changes {
        set gained [expr {$gained + abs([dict get $arrivals $root] - [dict get $previous $root])}]
        incr buffers [expr {abs($change)}]
      }
      set step [expr {max(5.0, $gained / $buffers)}]
    }
    set targets {}
    dict for {root arrival} $arrivals {
      set name [dict get $sets $root]
      if {![dict exists $targets $name]} {
        dict set targets $name -inf
      }
      if {[llength [dict get $chains $root]] == 0} {
        dict set targets $name [expr {max([dict get $targets $name], $arrival)}]
      }
    }
    set changes {}
    set roots {}
    dict for {root arrival} $arrivals {
      set delays [dict get $chains $root]
      set target [dict get $targets [dict get $sets $root]]
      set change [expr {round(($target - $arrival) / $step - ($pass < $passes ? 0.5 : 0.0) * (($target > $arrival) - ($target < $arrival)))}]
      set change [expr {max($change, -[llength $delays])}]

      # Take delay buffers off next to the root
      for {set count 0} {$count < -$change} {incr count} {
        remove_clock_delay $root [lindex $delays 0]
        set delays [lrange $delays 1 end]
      }

      # Put delay buffers on next to the root
      lassign [$root getLocation] x y
      for {set count 0} {$count < $change} {incr count} {
        set index 0
        while {[$block findInst [$root getName]_delay_$index] ne "NULL"} {
          incr index
        }
        set name [$root getName]_delay_$index
        set input [[$root findITerm A] getNet]
        set output [odb::dbNet_create $block ${name}_output]
        $output setSigType CLOCK
        [$root findITerm A] disconnect
        [$root findITerm A] connect $output
        set delays [linsert $delays 0 [clock_buffer $name $clock_delay_cell [expr {$x / 1000.0}] [expr {$y / 1000.0}] $input $output]]
      }
      if {$change != 0} {
        dict set changes $root $change
      }
      lappend roots [list $root $delays [dict get $sets $root]]
    }
    set previous $arrivals
    global_connect
    detailed_placement
    eval $::clock_parasitics
    set added [tcl::mathop::+ 0 {*}[lmap change [dict values $changes] {expr {max($change, 0)}}]]
    set removed [tcl::mathop::+ 0 {*}[lmap change [dict values $changes] {expr {max(-$change, 0)}}]]
    puts [format "Balance pass %d: targets %s ps, %.1f ps a buffer, %d delay buffers added and %d removed" $pass \
      [join [lmap target [dict values $targets] {format %.1f $target}] ", "] $step $added $removed]
  }
}

# Report each group's arrival and the spread of the late arrivals over the whole hierarchy, one clock at a time
proc report_clock_groups {views} {
  set clocks {}
  foreach entry [clock_roots] {
    if {[string match clock_root_buffer_* [[lindex $entry 0] getName]]} {
      dict lappend clocks [lindex $entry 3] $entry
    }
  }
  dict for {port roots} $clocks {
    set latest -inf
    set earliest inf
    foreach entry $roots {
      lassign $entry root delays
      lassign [group_arrival $root $views] first last
      set latest [expr {max($latest, $last)}]
      set earliest [expr {min($earliest, $first)}]
      puts [format "  %-58s %2d delay buffers, %7.1f to %7.1f ps" [$root getName] [llength $delays] $first $last]
    }
    puts [format "%s: late arrivals from %.1f to %.1f ps, a spread of %.1f ps" $port $earliest $latest [expr {$latest - $earliest}]]
  }
}
