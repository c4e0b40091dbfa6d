# Floorplan and scan check

source flow/scripts/stage.tcl
read_db $level_dir/3_place.odb
set block [ord::get_db_block]
set misses 0

# Report one check and count a miss
proc check {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr misses
  }
}

# Targets of each level: utilization band, height over width, pins by side and span, SRAM arrangement
set targets {
  bpu_bank {
    # The band holds the base (38.9% as placed) in the outline sized for the merged bank at 55%. The specification's
    # figure of about 50% for the base is judged by make targets, and its miss stands in signoff/pending.
    utilization {35 56}
    aspect {0.9 1.25}
    pins {
      {rows_weight* south 0.0 0.5}
      {clk south 0.45 0.55}
      {lookup_req_* south 0.5 1.0}
      {update_* south 0.5 1.0}
      {credit_return* south 0.5 1.0}
      {stat_discarded* south 0.5 1.0}
      {init_done south 0.5 1.0}
      {rst_n south 0.5 1.0}
      {scan_* south 0.5 1.0}
    }
    routing M6
    sram_count 8
    sram_region {0.0 0.25 1.0 1.0}
    facing pairs
  }
  bpu_index {
    utilization {45 62}
    aspect {0.64 0.69}
    pins {
      {lookup_req_* north 0.0 1.0}
      {update_* north 0.0 1.0}
      {credit_return* north 0.0 1.0}
      {cfg_* north 0.0 1.0}
      {stat_* north 0.0 1.0}
      {rst_n north 0.0 1.0}
      {clk north 0.0 1.0}
      {scan_* north 0.0 1.0}
      {lookup_valid south 0.2 0.8}
      {lookup_tag* south 0.2 0.8}
      {lookup_pc* south 0.2 0.8}
      {lookup_history* south 0.2 0.8}
      {retire_* east 0.0 1.0}
    }
    routing M6
    sram_count 6
    sram_region {0.0 0.0 0.9 0.55}
    facing pairs
  }
  bpu_top {
    utilization {50 70}
    aspect {0.49 0.51}
    pins {
      {clk south 0.0 0.02}
      {rst_n south 0.0 0.02}
      {rows_weight* south 0.0 1.0}
      {lookup_* south 0.35 0.65}
      {rows_valid south 0.35 0.65}
      {rows_tag* south 0.35 0.65}
      {retire_* east 0.0 0.5}
      {h* north 0.45 0.55}
      {scan_en west 0.0 1.0}
      {{scan_*\[[0-8]\]} west 0.0 1.0}
      {{scan_*\[9\]} north 0.0 0.25}
      {{scan_*\[1[0-2]\]} north 0.0 0.25}
      {{scan_*\[1[3-6]\]} north 0.25 0.5}
      {{scan_*\[1[7-9]\]} north 0.5 0.75}
      {{scan_*\[20\]} north 0.5 0.75}
      {{scan_*\[2[1-4]\]} north 0.75 1.0}
    }
    routing M7
    partitions {u_bank0 R0 u_bank1 R0 u_bank2 MY u_bank3 MY u_index R0}
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL  no targets for $level"
  exit 1
}
set target [dict get $targets $level]
puts "Checking $level_dir/3_place.odb against the $level floorplan and scan targets"

set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Outline and utilization
set cell_area 0.0
set macros {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign [dict get $target utilization] low high
check [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.1f%% within %s to %s%%" $utilization $low $high]
set aspect [expr {$die_height / $die_width}]
lassign [dict get $target aspect] low high
check [expr {$aspect >= $low && $aspect <= $high}] [format "outline %.2f x %.2f um, height over width %.2f within %s to %s" $die_width $die_height $aspect $low $high]
set slvt_share [expr {100.0 * $slvt / $cells}]
check [expr {$slvt_share <= 28.0}] [format "SLVT %d of %d cells (%.1f%%), at most 28%%" $slvt $cells $slvt_share]

# Pin sides
foreach rule [dict get $target pins] {
  lassign $rule pattern side from to
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      switch $side {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {($x - [$die xMin]) / [$die dx]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {($x - [$die xMin]) / [$die dx]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {($y - [$die yMin]) / [$die dy]}] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {($y - [$die yMin]) / [$die dy]}] }
      }
      if {!$on_edge || $along < $from || $along > $to} {
        lappend wrong [$bterm getName]
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong [$bterm getName]
    }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] "$count pins $pattern on the $side edge from $from to $to[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]"
}

# Routing and supply layers
set max_layer [[ord::get_db_tech] findLayer $max_routing_layer]
set routing [dict get $target routing]
check [expr {$max_routing_layer eq $routing}] "signals route up to $max_routing_layer, $routing at most"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "signal pins at or below $max_routing_layer"
check [expr {[lsort -unique $supply_layers] eq $power_pin_layer}] "supply pins on [lsort -unique $supply_layers], $power_pin_layer expected"

# Ports against the committed pin order.
# The tolerance is under half the finest pin pitch (48 nm on M4 and M5), so a pin moved by one track fails.
source scripts/pin_rows.tcl
set pin_file [expr {[info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : "doc/pins/$level.pins"}]
set pin_tolerance 0.01
if {![file exists $pin_file]} {
  check 0 "pin order $pin_file missing"
} else {
  set listed [dict create]
  set unparsed {}
  set channel [open $pin_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(north|east|south|west|area)\s+(-?\d+(?:\.\d+)?)\s+(\S+)\s+(input|output|inout)\s+(\S+)\s*$} $line -> \
          edge position layer direction port]} {
      dict lappend listed $port [list $edge $position $layer $direction]
    } else {
      lappend unparsed $number
    }
  }
  close $channel
  set placed [dict create]
  foreach row [pin_rows $block] {
    lassign $row edge position layer direction port
    dict lappend placed $port [list $edge $position $layer $direction]
  }

  # Compare the shapes of each port in edge and position order
  set differ {}
  set shapes 0
  dict for {port layout} $placed {
    if {![dict exists $listed $port]} {
      lappend differ "$port not listed"
      continue
    }
    set layout [lsort -index 0 [lsort -real -index 1 $layout]]
    set expected [lsort -index 0 [lsort -real -index 1 [dict get $listed $port]]]
    if {[llength $layout] != [llength $expected]} {
      lappend differ "$port has [llength $layout] shapes, [llength $expected] listed"
      continue
    }
    foreach have $layout want $expected {
      incr shapes
      if {[lindex $have 0] ne [lindex $want 0] || abs([lindex $have 1] - [lindex $want 1]) > $pin_tolerance ||
          [lindex $have 2] ne [lindex $want 2] || [lindex $have 3] ne [lindex $want 3]} {
        lappend differ "$port at {$have}, listed at {$want}"
        break
      }
    }
  }
  foreach port [dict keys $listed] {
    if {![dict exists $placed $port]} {
      lappend differ "$port listed, not in the layout"
    }
  }
  check [expr {[dict size $placed] > 0 && [llength $unparsed] == 0 && [llength $differ] == 0}] \
    "[dict size $placed] ports in $shapes shapes as listed in $pin_file within $pin_tolerance um[expr {[llength $unparsed] ? ", unparsed lines: [lrange $unparsed 0 4]" : ""}][expr {[llength $differ] ? ", [llength $differ] differ: [lrange $differ 0 2]" : ""}]"
}

# Macros in name order
set macros [lmap pair [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {lindex $pair 1}]
set halo [expr {int($macro_halo * $dbu)}]

# SRAM count, region, orientation and keep-outs
if {[dict exists $target sram_count]} {
  check [expr {[llength $macros] == [dict get $target sram_count]}] "[llength $macros] SRAMs, [dict get $target sram_count] expected"
  lassign [dict get $target sram_region] region_x0 region_y0 region_x1 region_y1
  foreach sram $macros {
    set box [$sram getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] + $region_x0 * [$die dx] && [$box xMax] <= [$die xMin] + $region_x1 * [$die dx] &&
                      [$box yMin] >= [$die yMin] + $region_y0 * [$die dy] && [$box yMax] <= [$die yMin] + $region_y1 * [$die dy]}]
    set fixed [expr {[$sram getPlacementStatus] in {FIRM LOCKED COVER}}]
    set keep_out [$sram getHalo]
    set kept [expr {$keep_out ne "NULL" && [$keep_out xMin] >= $halo && [$keep_out yMin] >= $halo && [$keep_out xMax] >= $halo && [$keep_out yMax] >= $halo}]
    set upright [expr {[$sram getOrient] in {R0 MY}}]
    check [expr {$inside && $fixed && $kept && $upright}] \
      "[$sram getName] [$sram getOrient] [$sram getPlacementStatus], [expr {$inside ? "inside" : "outside"}] its region,\
       keep-out [expr {$kept ? "of $macro_halo um" : "missing"}]"
  }

  # SRAM pins facing the partner half or the logic
  if {[dict get $target facing] eq "pairs"} {
    foreach {west east} $macros {
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      set channel [expr {([$east_box xMin] - [$west_box xMax]) / $dbu}]
      check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && [$west_box yMin] == [$east_box yMin] && $channel >= 8.0}] \
        [format "%s and %s face each other across %.2f um" [$west getName] [$east getName] $channel]
    }
  } else {
    foreach sram $macros {
      check [expr {[$sram getOrient] eq "MY"}] "[$sram getName] pins face east"
    }
  }
}

# Cells clear of every keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
check [expr {[llength $intruders] == 0}] "no cell within $macro_halo um of a macro[expr {[llength $intruders] ? ", [llength $intruders] found: [lrange $intruders 0 2]" : ""}]"

# Partitions of the top: orientation, bank row, channels and the index unit under the middle of the bank row
if {[dict exists $target partitions]} {
  set partitions {}
  foreach {name orientation} [dict get $target partitions] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check 0 "partition $name missing"
      continue
    }
    dict set partitions $name $inst
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
      [format "%s %s %s at %.3f %.3f, %s expected" $name [$inst getOrient] [$inst getPlacementStatus] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] $orientation]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set previous {}
  foreach name $banks {
    set box [[dict get $partitions $name] getBBox]
    check [expr {[$core yMax] - [$box yMax] < $row_height}] [format "%s along the north edge, %.3f um below the core" $name \
      [expr {([$core yMax] - [$box yMax]) / $dbu}]]
    if {$previous ne {}} {
      set channel [expr {([$box xMin] - [[[dict get $partitions $previous] getBBox] xMax]) / $dbu}]
      check [expr {$channel > 2 * $macro_halo && $channel <= 12.0}] [format "channel of %.3f um between %s and %s, 12 um at most" \
        $channel $previous $name]
    }
    set previous $name
  }
  set index [dict get $partitions $index_instance]
  set index_box [$index getBBox]
  set bank_bottom [[[dict get $partitions [lindex $banks 0]] getBBox] yMin]
  set channel [expr {($bank_bottom - [$index_box yMax]) / $dbu}]
  check [expr {$channel > 2 * $macro_halo && $channel <= 12.0}] [format "channel of %.3f um between the bank row and %s, 12 um at most" \
    $channel $index_instance]
  set offset [expr {([$index_box xMin] + [$index_box xMax] - [$die xMin] - [$die xMax]) / 2.0 / $dbu}]
  check [expr {abs($offset) <= 1.0}] [format "%s centred under the bank row, %.3f um off the middle" $index_instance $offset]

  # Rows of every bank clear of the index unit, and each row port straight south of its bank pin
  set over_index {}
  set off_line {}
  foreach name $banks {
    set bank [lsearch $banks $name]
    foreach iterm [[dict get $partitions $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^rows_weight\[(\d+)\]$} $pin -> bit]} continue
      set x [lindex [$iterm getAvgXY] 1]
      if {$x > [$index_box xMin] && $x < [$index_box xMax]} {
        lappend over_index $name/$pin
      }
      set port [$block findBTerm "rows_weight\[[expr {256 * $bank + $bit}]\]"]
      set port_box [$port getBBox]
      if {abs(([$port_box xMin] + [$port_box xMax]) / 2 - $x) > $dbu} {
        lappend off_line [$port getName]
      }
    }
  }
  check [expr {[llength $over_index] == 0}] "row pins of every bank clear of $index_instance[expr {[llength $over_index] ? ", not: [lrange $over_index 0 2]" : ""}]"
  check [expr {[llength $off_line] == 0}] "rows_weight ports within 1 um of their bank pins across[expr {[llength $off_line] ? ", not: [lrange $off_line 0 2]" : ""}]"

  # Lookup and retire ports in line with the index unit's pins
  set off_line {}
  set count 0
  foreach iterm [$index getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match lookup_req_* $pin] || ![string match lookup_* $pin] && ![string match retire_* $pin]} continue
    lassign [$iterm getAvgXY] ok x y
    set port_box [[$block findBTerm $pin] getBBox]
    set along [expr {[string match lookup_* $pin] ? ([$port_box xMin] + [$port_box xMax]) / 2 - $x : ([$port_box yMin] + [$port_box yMax]) / 2 - $y}]
    if {abs($along) > $dbu} {
      lappend off_line $pin
    }
    incr count
  }
  check [expr {$count > 0 && [llength $off_line] == 0}] "$count lookup and retire ports within 1 um of the $index_instance pins in line[expr {[llength $off_line] ? ", not: [lrange $off_line 0 2]" : ""}]"

  # Registers that drive partition inputs within reach of the pins.
  # The clock, scan enable and scan inputs come straight from ports.
  set worst 0.0
  set worst_pin {}
  set far {}
  set count 0
  dict for {name inst} $partitions {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in {clk scan_en} || [string match scan_in* $pin]} continue
      incr count
      set register [driving_register [$iterm getNet]]
      if {$register eq "NULL"} {
        lappend far "$name/$pin (no register)"
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      foreach output [$register getITerms] {
        if {[$output isOutputSignal]} {
          lassign [$output getAvgXY] ok register_x register_y
        }
      }
      set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / $dbu}]
      if {$distance > $worst} {
        set worst $distance
        set worst_pin $name/$pin
      }
      if {$distance > $register_reach} {
        lappend far $name/$pin
      }
    }
  }
  check [expr {$count > 0 && [llength $far] == 0}] [format "%d partition inputs driven from registers within %.0f um, farthest %.2f um at %s%s" \
    $count $register_reach $worst $worst_pin [expr {[llength $far] ? ", [llength $far] beyond: [lrange $far 0 2]" : ""}]]

  # First retire stage at the east edge
  set worst 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match edge_retire_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set worst [expr {max($worst, ([$die xMax] - [[$inst getBBox] xMin]) / $dbu)}]
    incr count
  }
  check [expr {$count > 0 && $worst <= $register_reach}] [format "%d first-stage retire registers within %.0f um of the east edge, farthest %.2f um" \
    $count $register_reach $worst]

  # AHB slave fenced at the south end of the channel between the middle banks
  set region [$block findRegion ahb]
  if {$region eq "NULL"} {
    check 0 "AHB fence missing"
  } else {
    set fence [lindex [$region getBoundaries] 0]
    set west [[[dict get $partitions [lindex $banks 1]] getBBox] xMax]
    set east [[[dict get $partitions [lindex $banks 2]] getBBox] xMin]
    set members 0
    set outside {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set box [$inst getBBox]
        if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
          lappend outside [$inst getName]
        }
      }
    }
    check [expr {[$fence xMin] >= $west && [$fence xMax] <= $east && [$fence yMin] == $bank_bottom && $members > 0 && [llength $outside] == 0}] \
      [format "%d AHB cells inside %.2f x %.2f um at the south end of the channel between %s and %s%s" $members \
        [expr {[$fence getDX] / $dbu}] [expr {[$fence getDY] / $dbu}] [lindex $banks 1] [lindex $banks 2] \
        [expr {[llength $outside] ? ", [llength $outside] outside: [lrange $outside 0 2]" : ""}]]
  }

  # Fill of the south row, which is mostly free beside the index unit
  set row_area [expr {[$core dx] * double($bank_bottom - [$core yMin])}]
  set south_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[[$inst getBBox] yMax] <= $bank_bottom} {
      set south_cells [expr {$south_cells + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set index_area [expr {[$index_box getDX] * double([$index_box getDY])}]
  puts [format "info  south row %.2f x %.2f um: %s and cells fill %.1f%%, cells %.1f%% of the area beside it" \
    [expr {[$core dx] / $dbu}] [expr {($bank_bottom - [$core yMin]) / $dbu}] $index_instance \
    [expr {100 * ($south_cells + $index_area) / $row_area}] [expr {100 * $south_cells / ($row_area - $index_area)}]]
}

# Scan flops, clock gates and partitions with their scan enable on scan_en, through buffers only
set scan_port [$block findBTerm $scan_enable_port]
set plain {}
set scan_flops 0
set off_enable {}
set enable_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $master]} {
    incr scan_flops
    set pin SE
  } elseif {[string match ICG* $master]} {
    set pin SE
  } elseif {[[$inst getMaster] isBlock] && [$inst findITerm $scan_enable_port] ne "NULL"} {
    set pin $scan_enable_port
  } else {
    continue
  }
  incr enable_pins
  set net [[$inst findITerm $pin] getNet]
  set hops 0
  while {$net ne "NULL" && [$scan_port getNet] ne $net && $hops < 20} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[$driver findITerm A] getNet]
    incr hops
  }
  if {$net eq "NULL" || $hops >= 20} {
    lappend off_enable [$inst getName]
  }
}
check [expr {$scan_flops > 0 && [llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain flops[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"
check [expr {[llength $off_enable] == 0}] "$enable_pins scan enable pins on $scan_enable_port through buffers only[expr {[llength $off_enable] ? ", [llength $off_enable] not: [lrange $off_enable 0 2]" : ""}]"

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 40} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} break
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Find what a scan net reaches through buffers: scan inputs of flops and partitions, and scan output ports
proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_successors [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Find the registers whose data pins a net reaches through buffers and inverters
proc data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      lappend found {*}[data_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Trace every chain from its scan input to its scan output
set on_chain [dict create]
set chain_lengths [dict create]
set broken {}
set mixed {}
set synchronizer_ends {}
set chains [lsort -integer [lmap bterm [$block getBTerms] {
  expr {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] ? $chain : [continue]}
}]]
foreach chain $chains {
  set clocks {}
  set length 0
  set previous {}
  set next [scan_successors [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {1} {
    if {[llength $next] != 1} {
      lappend broken "chain $chain after [expr {$previous eq {} ? "scan_in" : [$previous getName]}] ([llength $next] successors)"
      break
    }
    set item [lindex $next 0]
    if {[string match *dbBTerm* $item]} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at [$item getName]"
      }
      if {$previous ne {} && [string match *sync.stage1* [$previous getName]]} {
        lappend synchronizer_ends [$previous getName]
      }
      break
    }
    set inst [$item getInst]
    if {[[$inst getMaster] isBlock]} {
      # A partition's chain passes through the top from pin to pin
      lappend clocks [clock_port [$inst findITerm clk]]
      set output [$inst findITerm [string map {scan_in scan_out} [[$item getMTerm] getName]]]
      set previous $inst
      set next [scan_successors [$output getNet]]
      continue
    }
    if {[dict exists $on_chain $inst]} {
      lappend broken "chain $chain passes [$inst getName] twice"
      break
    }
    dict set on_chain $inst $chain
    lappend clocks [clock_port [$inst findITerm CLK]]
    if {$previous ne {} && [string match *sync.stage1* [$previous getName]] &&
        $inst ni [data_loads [[$previous findITerm QN] getNet]]} {
      lappend synchronizer_ends [$previous getName]
    }
    incr length
    set previous $inst
    set next [scan_successors [[$inst findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    lappend mixed "chain $chain on {$clocks}"
  } elseif {$length > 0} {
    dict lappend chain_lengths $clocks $length
  }
  puts [format "info  chain %d on %s, %d flops of its own" $chain $clocks $length]
}
check [expr {[llength $chains] > 0 && [llength $broken] == 0}] "[llength $chains] chains run from scan_in to scan_out[expr {[llength $broken] ? ", broken: [lrange $broken 0 2]" : ""}]"
set missing [expr {$scan_flops - [dict size $on_chain]}]
check [expr {$missing == 0}] "[dict size $on_chain] of $scan_flops scan flops on a chain"
check [expr {[llength $mixed] == 0}] "each chain on one clock[expr {[llength $mixed] ? ", not: [lrange $mixed 0 2]" : ""}]"
dict for {clock lengths} $chain_lengths {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= 2}] "chains on $clock of $lengths flops, within 2 of each other"
}
check [expr {[llength $synchronizer_ends] == 0}] "no chain leaves a synchronizer's first stage but to its second[expr {[llength $synchronizer_ends] ? ", not: [lrange $synchronizer_ends 0 2]" : ""}]"

# Flow settings
check [expr {"DFFHQx4*" in $::env(DONT_USE_CELLS)}] "DFFHQx4 barred in synthesis"
check [expr {[lindex $::env(ASAP7_USE_VT) 0] eq "LVT"}] "LVT first among $::env(ASAP7_USE_VT)"

if {$misses} {
  puts "$misses checks failed for $level"
  exit 1
}
puts "All checks passed for $level"
