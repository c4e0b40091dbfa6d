# Top pin registers and fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the registers that a net loads, through at most a few gates
proc loading_registers {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    } elseif {$depth > 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[loading_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Fence the AHB slave and the core side of both transfers into the south end of the channel between the middle banks.
# Their registers and clock gates are found by name. A gate in their fan-in or that of the AHB outputs joins them
# when every cell that it drives is in the fence or buffers an AHB output.
set patterns {u_ahb.* u_config_sink.* u_status_source.*}
set inside {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      dict set inside $inst 1
    }
  }
}
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set port_buffers {}
foreach port $ahb_outputs {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    dict set port_buffers [$iterm getInst] 1
  }
}
set sinks [concat [get_pins -quiet [concat [lmap pattern $patterns {string cat $pattern /D}] \
  [lmap pattern $patterns {string cat $pattern /ENA}]]] $ahb_outputs]
set gates {}
foreach cell [get_fanin -to $sinks -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![dict exists $inside $inst]} {
    lappend gates $inst
  }
}
set joined 1
while {$joined} {
  set joined 0
  foreach inst $gates {
    if {[dict exists $inside $inst]} continue
    set loads_inside 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $inside $load] && ![dict exists $port_buffers $load]} {
          set loads_inside 0
        }
      }
    }
    if {$loads_inside} {
      dict set inside $inst 1
      set joined 1
    }
  }
}
set members [dict keys $inside]
set area 0.0
foreach inst $members {
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}

# Size the fence to the channel's width between the halos and the cells' area at the fill
set halo [expr {round($macro_halo * $dbu)}]
set west [expr {[[[$block findInst [lindex $banks 1]] getBBox] xMax] + $halo}]
set east [expr {[[[$block findInst [lindex $banks 2]] getBBox] xMin] - $halo}]
set south [[[$block findInst [lindex $banks 1]] getBBox] yMin]
set height [expr {int(ceil($area / $ahb_fill / ($east - $west) / $row_height)) * $row_height}]
set region [odb::dbRegion_create $block ahb]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $south $east [expr {$south + $height}]
set group [odb::dbGroup_create $region ahb]
foreach inst $members {
  $group addInst $inst
}
puts [format "Fenced %d AHB cells, %.1f um2, into %.2f x %.2f um at %.2f %.2f" [llength $members] \
  [expr {$area / $dbu / $dbu}] [expr {($east - $west) / double($dbu)}] [expr {$height / double($dbu)}] \
  [expr {$west / double($dbu)}] [expr {$south / double($dbu)}]]

# Registers that drive partition inputs go next to their pins. The clock, scan enable and scan inputs come straight from ports.
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {clk scan_en} || [string match scan_in* $pin]} continue
    set register [driving_register [$iterm getNet]]
    if {$register eq "NULL"} {
      error "No register drives [$inst getName]/$pin"
    }
    if {![dict exists $targets $register]} {
      dict set targets $register [lrange [$iterm getAvgXY] 1 2]
    }
  }
}
puts "Found [dict size $targets] registers that drive partition inputs"

# Registers behind the retire inputs go to the east edge, and those in front of the outputs to their pins
set port_registers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match retire_* $name]} {
    set registers [loading_registers [$bterm getNet] 3]
  } elseif {[string match rows_* $name] || $name eq "lookup_ready"} {
    set registers [driving_register [$bterm getNet]]
  } else {
    continue
  }
  set box [$bterm getBBox]
  foreach register $registers {
    if {$register ne "NULL" && ![dict exists $targets $register]} {
      dict set targets $register [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr port_registers
    }
  }
}
puts "Found $port_registers registers at the retire, row and ready ports"

# Put the registers that the index unit's outputs load directly beside those pins. Left to the placer, the request
# tag's E2 registers stood far from u_index, and its output drivers could not hold the slew over that wire.
set output_registers 0
foreach iterm [[$block findInst $index_instance] getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach register [loading_registers [$iterm getNet] 1] {
    if {[dict exists $targets $register] || [dict exists $inside $register]} continue
    dict set targets $register [lrange [$iterm getAvgXY] 1 2]
    incr output_registers
  }
}
puts "Found $output_registers registers loaded by $index_instance outputs"

# Free spans of every row, less the taps and end caps already placed there and the fence
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}
for {set y $south} {$y < $south + $height} {incr y $row_height} {
  dict lappend used $y [list $west $east]
}

# Place a register on the free sites nearest its target
proc place_near {inst target_x target_y} {
  global rows row_ys used row_height site_width
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  foreach y $row_ys {
    set cost_y [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$cost_y >= $best_cost} continue
    set taken [expr {[dict exists $used $y] ? [lsort -integer -index 0 [dict get $used $y]] : {}}]
    foreach span [dict get $rows $y] {
      lassign $span span_start span_end orientation
      set start $span_start
      foreach gap [concat $taken [list [list $span_end $span_end]]] {
        set end [expr {min([lindex $gap 0], $span_end)}]
        if {$end - $start >= $width} {
          set x [expr {$target_x - $width / 2}]
          set x [expr {max($start, min($end - $width, $x))}]
          set x [expr {$span_start + ($x - $span_start) / $site_width * $site_width}]
          if {$x < $start} {
            set x [expr {$x + $site_width}]
          }
          set cost [expr {$cost_y + abs($x + $width / 2 - $target_x)}]
          if {$x + $width <= $end && $cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $orientation]
          }
        }
        set start [expr {max($start, [lindex $gap 1])}]
        if {$start >= $span_end} break
      }
    }
  }
  if {$best eq {}} {
    error "No room for [$inst getName]"
  }
  lassign $best x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  dict lappend used $y [list $x [expr {$x + $width}]]
}

foreach {register target} $targets {
  place_near $register {*}$target
  lappend held_cells $register
}
puts "Placed [llength $held_cells] registers beside their pins"

