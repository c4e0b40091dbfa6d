# Global placement

source flow/scripts/stage.tcl
open_stage 2_floorplan.odb

# Stop on an untimed path, an unclocked register or a port without a budget
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -multiple_clock]} {
  error "The flow's constraints leave part of $level untimed"
}

# Drop the synthesis buffers and buffer every port
remove_buffers
buffer_ports

# Place the cells that the level's floorplan puts in given spots, and hold them while the rest are spread
set held_cells {}
if {[file exists flow/$level/global_place.tcl]} {
  source flow/$level/global_place.tcl
}
foreach inst $held_cells {
  $inst setPlacementStatus FIRM
}

# Derive the target density from the movable cells' share, with their padding, of the core outside the fixed
# instances and their halos
set density $place_density
if {$place_density_allowance ne ""} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set movable 0.0
  set fixed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set width [expr {$width + [$halo xMin] + [$halo xMax]}]
      set height [expr {$height + [$halo yMin] + [$halo yMax]}]
    }
    if {[$inst isFixed]} {
      set fixed [expr {$fixed + double($width) * $height}]
    } else {
      set movable [expr {$movable + double($width + $cell_padding * [$site getWidth]) * $height}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {$movable / (double([$core dx]) * [$core dy] - $fixed)}]
  set density [expr {min($place_density, $utilization + $place_density_allowance)}]
  puts [format "Utilization %.3f with padding, target density %.3f" $utilization $density]
}

# Spread the cells with timing and, unless the level says otherwise, routing in view
global_placement -timing_driven {*}[expr {$routability_driven ? "-routability_driven" : ""}] -density $density

# Release the held cells to legalization and repair
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

report_stage 3_1_global_place
close_stage 3_1_global_place.odb
