# Port shapes by edge

# List every port shape of a block as {edge position layer direction port}, in edge order north, east, south, west,
# area, then by position and name. Positions are in um from the die's lower-left corner: x on the north and south
# edges, y on the east and west edges. A shape that touches no edge is an area pin (a supply strap), placed by its
# centre line: y for a horizontal strap and x for a vertical one. A port without a shape is listed as unplaced.
proc pin_rows {block} {
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set ranks {north 0 east 1 south 2 west 3 area 4 unplaced 5}
  set rows {}
  foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend rows [list 5 unplaced 0.000 - $direction [$bterm getName]]
      continue
    }
    foreach box $boxes {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
      if {[$box yMax] == [$die yMax]} {
        lassign [list north $x] edge position
      } elseif {[$box xMax] == [$die xMax]} {
        lassign [list east $y] edge position
      } elseif {[$box yMin] == [$die yMin]} {
        lassign [list south $x] edge position
      } elseif {[$box xMin] == [$die xMin]} {
        lassign [list west $y] edge position
      } elseif {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin]} {
        lassign [list area $y] edge position
      } else {
        lassign [list area $x] edge position
      }
      lappend rows [list [dict get $ranks $edge] $edge [format %.3f [expr {$position / $dbu}]] \
        [[$box getTechLayer] getName] $direction [$bterm getName]]
    }
  }

  # Sort by name, position and edge in turn, relying on lsort being stable
  set rows [lsort -dictionary -index 5 $rows]
  set rows [lsort -real -index 2 $rows]
  set rows [lsort -integer -index 0 $rows]
  return [lmap row $rows {lrange $row 1 end}]
}
