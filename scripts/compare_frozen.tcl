# Compare a revision's layout with the base's: outline, macro placement and power grid must be equal.
# BASE_ODB and REVISION_ODB name the two databases. The last line is FROZEN PASS, or FROZEN FAIL with the reason;
# a database that cannot be read fails.

proc fail {message} {
  puts "FROZEN FAIL $message"
  exit 1
}

# Read a database into a session of its own and give its block
proc open_block {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "$variable is not set or not readable"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message]} {
    fail "cannot read $::env($variable): $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$::env($variable) holds no block"
  }
  return [$chip getBlock]
}

proc box_text {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# Outline, macros and supply shapes of a block, as a dictionary of sorted lists
proc layout_facts {block} {
  set facts [dict create outline [list "die [box_text [$block getDieArea]]" "core [box_text [$block getCoreArea]]"]]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend macros [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
  }
  dict set facts macros [lsort $macros]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend shapes "[$net getName] via $via [box_text $box]"
        } else {
          lappend shapes "[$net getName] [[$box getTechLayer] getName] [box_text $box]"
        }
      }
    }
  }
  dict set facts grid [lsort $shapes]
  return $facts
}

set base [layout_facts [open_block BASE_ODB]]
set revision [layout_facts [open_block REVISION_ODB]]
puts "Base $::env(BASE_ODB), revision $::env(REVISION_ODB)"
foreach kind {outline macros grid} {
  puts [format "%-8s %6d items in the base, %6d in the revision" $kind [llength [dict get $base $kind]] \
    [llength [dict get $revision $kind]]]
}
if {[llength [dict get $base macros]] == 0 || [llength [dict get $base grid]] == 0} {
  fail "the base has no macros or no supply shapes, so there is nothing to compare"
}

# Report what differs, macros by name
set failures {}
if {[dict get $base outline] ne [dict get $revision outline]} {
  lappend failures "outline: base {[dict get $base outline]}, revision {[dict get $revision outline]}"
}
set base_macros {}
foreach line [dict get $base macros] {
  dict set base_macros [lindex $line 0] $line
}
set revision_macros {}
foreach line [dict get $revision macros] {
  dict set revision_macros [lindex $line 0] $line
}
dict for {name line} $base_macros {
  if {![dict exists $revision_macros $name]} {
    lappend failures "macro $name missing from the revision"
  } elseif {[dict get $revision_macros $name] ne $line} {
    lappend failures "macro $name moved: base {$line}, revision {[dict get $revision_macros $name]}"
  }
}
dict for {name line} $revision_macros {
  if {![dict exists $base_macros $name]} {
    lappend failures "macro $name added in the revision"
  }
}
if {[dict get $base grid] ne [dict get $revision grid]} {
  set only_base 0
  set only_revision 0
  set example ""
  set revision_shapes [dict create]
  foreach shape [dict get $revision grid] {
    dict incr revision_shapes $shape
  }
  foreach shape [dict get $base grid] {
    if {[dict exists $revision_shapes $shape] && [dict get $revision_shapes $shape] > 0} {
      dict incr revision_shapes $shape -1
    } else {
      incr only_base
      if {$example eq ""} {
        set example $shape
      }
    }
  }
  foreach count [dict values $revision_shapes] {
    incr only_revision $count
  }
  lappend failures "grid: $only_base supply shapes only in the base (first: $example), $only_revision only in the revision"
}
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures] > 0} {
  fail [lindex $failures 0]
}
puts "FROZEN PASS outline, [llength [dict get $base macros]] macros and [llength [dict get $base grid]] supply shapes equal"
