# Targets across the hierarchy

set stage $::env(TARGETS_STAGE)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(TARGETS_REPORT_DIR)
set revision $::env(TARGETS_REVISION)
set levels {bpu_top bpu_bank bpu_index}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set partitions [concat $banks u_index]
file mkdir $report_dir

# Stop with a failure line
proc fail {text} {
  puts "TARGETS FAIL $text"
  exit 1
}

# Set the targets of each level
if {$revision ni {base merged}} {
  fail "revision $revision is neither base nor merged"
}
# Utilization windows around the specification's figures, counted at placement: about 50% for the base bank, 55% for
# the merged bank (the outline is sized for it) and 53% for the index unit
set bank_utilization [expr {$revision eq "base" ? {49 51} : {54 56}}]
set targets [dict create \
  bpu_top   [dict create aspect {2.0 0.02} srams 0 estimate 9000] \
  bpu_bank  [dict create aspect {1.0 0.10} srams 8 estimate 20000 utilization $bank_utilization] \
  bpu_index [dict create aspect {1.5 0.03} srams 6 estimate 19000 utilization {52 54}]]
set slvt_limit 28.0
set channel_limit 12.0
set cell_tolerance 0.10

# Plan the hierarchy's cells. The merged revision's plan is the specification's corrected one ("Sizes and margins",
# Merged revision): the base's 108,000 plus the update merging that each bank places, measured in release run 3
# rather than the requirements' estimate of 2,200.
set base_planned_cells 108000
set merged_bank_cells 15490
if {$revision eq "base"} {
  set planned_cells $base_planned_cells
  set plan_source "the specification's figure for the base"
} else {
  set planned_cells [expr {$base_planned_cells + 4 * $merged_bank_cells}]
  set plan_source "the base's $base_planned_cells and 4 x $merged_bank_cells for merging (specification, \"Sizes and margins\", Merged revision)"
}
puts "Planned cells: $planned_cells, $plan_source"

# Pick each level's database
switch $stage {
  final { set odb_name 6_final.odb }
  placed { set odb_name 3_place.odb }
  default { fail "stage $stage is neither final nor placed" }
}
foreach level $levels {
  set variable ODB_$level
  set odb_file($level) [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : "$build_dir/$level/$odb_name"}]
  if {![file readable $odb_file($level)]} {
    fail "$odb_file($level) not found"
  }
}
if {$stage eq "placed"} {
  puts "Note: reading the placed databases (3_place.odb), before clock tree, repair and fill"
}

# Tell physical-only cells
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Tell scan tie placeholders
proc scan_placeholder {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {[[$load getMTerm] getName] ne "SI"} {
        return 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

# Record one table row
set rows {}
set misses 0
proc row {target level value limit ok} {
  global rows misses
  if {$ok eq "info"} {
    set verdict info
  } elseif {$ok} {
    set verdict pass
  } else {
    set verdict FAIL
    incr misses
  }
  lappend rows [format "%-26s %-10s %14s %16s  %s" $target $level $value $limit $verdict]
}

# Read each level's database
foreach level $levels {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $odb_file($level)} message]} {
    fail "cannot read $odb_file($level): $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "$odb_file($level) holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    fail "$odb_file($level) holds [$block getName], not $level"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  puts "Read $odb_file($level)"

  # Count cells and area
  set cells 0
  set slvt 0
  set physical 0
  set placeholders 0
  set srams 0
  set used_area 0.0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      incr physical
      continue
    }
    set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      if {[$master getName] eq "fakeregfile_128x64"} {
        incr srams
      } else {
        dict set blocks [$inst getName] $inst
      }
      continue
    }
    if {[scan_placeholder $inst]} {
      incr placeholders
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    fail "no cells counted in $odb_file($level)"
  }
  set count($level) $cells
  row "cells as placed" $level $cells "about [dict get $targets $level estimate]" info
  set slvt_count($level) $slvt
  puts "Counted $cells cells in $level, $slvt SLVT, leaving out $physical physical-only cells, $placeholders scan tie placeholders and $srams SRAMs"

  # Judge the SLVT share
  set share [expr {100.0 * $slvt / $cells}]
  row "SLVT share" $level [format "%.1f%%" $share] [format "at most %.0f%%" $slvt_limit] [expr {$share <= $slvt_limit}]

  # Count the SRAMs
  set target [dict get $targets $level]
  set sram_count($level) $srams
  row "SRAMs" $level $srams [dict get $target srams] [expr {$srams == [dict get $target srams]}]

  # Judge utilization of the core
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set utilization [expr {100.0 * $used_area / $core_area}]
  if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] low high
    row "utilization" $level [format "%.1f%%" $utilization] "$low to $high%" [expr {$utilization >= $low && $utilization <= $high}]
  } else {
    puts [format "Utilization of %s %.1f%%, partitions included, no target" $level $utilization]
  }

  # Judge the outline
  set die [$block getDieArea]
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]
  set ratio [expr {$width / $height}]
  lassign [dict get $target aspect] planned tolerance
  row "outline width:height" $level [format "%.1fx%.1f %.3f" $width $height $ratio] \
    [format "%.2f +-%.0f%%" $planned [expr {100 * $tolerance}]] [expr {abs($ratio / $planned - 1.0) <= $tolerance}]

  # Measure channels between facing partitions
  if {$level eq "bpu_top"} {
    foreach name $partitions {
      if {![dict exists $blocks $name]} {
        fail "partition $name missing from $odb_file($level)"
      }
      set box($name) [[dict get $blocks $name] getBBox]
    }
    set channels 0
    foreach first $partitions {
      foreach second $partitions {
        if {$first eq $second} continue
        set a $box($first)
        set b $box($second)
        # Find the gap eastward or northward
        if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] && [$b xMin] >= [$a xMax]} {
          set gap [expr {([$b xMin] - [$a xMax]) / $dbu}]
        } elseif {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$b yMin] >= [$a yMax]} {
          set gap [expr {([$b yMin] - [$a yMax]) / $dbu}]
        } else {
          continue
        }
        # Skip pairs with a partition between
        set blocked 0
        foreach third $partitions {
          if {$third in [list $first $second]} continue
          set c $box($third)
          if {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] || [$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin]} {
            if {[$c xMin] < max([$a xMax], [$b xMax]) && [$c xMax] > min([$a xMin], [$b xMin]) &&
                [$c yMin] < max([$a yMax], [$b yMax]) && [$c yMax] > min([$a yMin], [$b yMin])} {
              set blocked 1
            }
          }
        }
        if {$blocked} continue
        incr channels
        row "channel $first-$second" $level [format "%.2f um" $gap] [format "0 to %.0f um" $channel_limit] \
          [expr {$gap > 0.0 && $gap <= $channel_limit}]
      }
    }
    if {$channels == 0} {
      fail "no channel found between the partitions"
    }
  }
}

# Sum the hierarchy with four banks
set total [expr {$count(bpu_top) + $count(bpu_index) + 4 * $count(bpu_bank)}]
set total_slvt [expr {$slvt_count(bpu_top) + $slvt_count(bpu_index) + 4 * $slvt_count(bpu_bank)}]
set share [expr {100.0 * $total_slvt / $total}]
row "SLVT share" hierarchy [format "%.1f%%" $share] [format "at most %.0f%%" $slvt_limit] [expr {$share <= $slvt_limit}]
set total_srams [expr {$sram_count(bpu_top) + $sram_count(bpu_index) + 4 * $sram_count(bpu_bank)}]
row "SRAMs" hierarchy $total_srams 38 [expr {$total_srams == 38}]
set low [expr {round($planned_cells * (1 - $cell_tolerance))}]
set high [expr {round($planned_cells * (1 + $cell_tolerance))}]
row "cells as placed" hierarchy $total "$low to $high" [expr {$total >= $low && $total <= $high}]

# Write the table
set report_file $report_dir/targets.rpt
set channel [open $report_file w]
puts $channel "Targets of the hierarchy from [expr {$stage eq "placed" ? "the placed databases (3_place.odb)" : "the final databases (6_final.odb)"}], $revision revision"
puts $channel "Cells: one top, one index unit and four banks, without taps, fill, decaps, scan tie placeholders and SRAMs"
puts $channel "Utilization: cells and SRAMs over the core, without taps, fill and decaps"
puts $channel "Planned cells: $planned_cells, $plan_source"
puts $channel ""
puts $channel [format "%-26s %-10s %14s %16s  %s" target level value limit verdict]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
puts "Wrote $report_file"

if {$misses} {
  puts "TARGETS FAIL $misses targets missed"
  exit 1
}
puts "TARGETS PASS"
