# Power grid

source flow/scripts/stage.tcl
open_stage 2_4_taps.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on the level's highest straps
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps cross the SRAMs and drop onto their M4 supply bars
if {[[ord::get_db] findMaster fakeregfile_128x64] ne "NULL"} {
  define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Add the level's own straps and macro grids above M6
if {[file exists flow/$level/pdn.tcl]} {
  source flow/$level/pdn.tcl
}

# Remove the supply vias from M7 up that stand partly outside the straps that they join. Where a strap ends in a
# channel within a cut of another layer's strap, pdngen still puts a via array of one row there, which the deck's
# V7.AUX.1 (V7 must be inside M7 and M8) rejects. A via counts as inside when every corner of its box lies on a strap
# of its net on both its layers. Below M7 a via may land on a partition's supply pin, which is no strap of the grid,
# so those are not judged. The strap that such a via would join meets the other strap in full elsewhere, which
# check_power_grid below confirms.
proc remove_partial_supply_vias {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        set params [[$box getBlockVia] getViaParams]
        set layers [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
        if {[[$params getBottomLayer] getRoutingLevel] < 7} continue
        set inside 1
        foreach layer $layers {
          foreach {x y} [list [$box xMin] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMin] [$box xMax] [$box yMax]] {
            set covered 0
            foreach rect [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
              lassign $rect x0 y0 x1 y1
              if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set covered 1
                break
              }
            }
            if {!$covered} {
              set inside 0
            }
          }
        }
        if {!$inside} {
          puts [format "Removing %s via %s at (%.3f, %.3f), partly outside its straps" [$net getName] \
            [[$box getBlockVia] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "Removed $removed supply vias partly outside their straps"
}

# Build the grid and check that every supply shape is joined
pdngen
remove_partial_supply_vias
check_power_grid -net VDD
check_power_grid -net VSS

close_stage 2_5_pdn.odb
