# Bad input of scripts/compare_frozen.tcl: a copy of CASE_SOURCE with its first SRAM moved east by one placement
# site (0.054 um). Written by the merged-frozen-cases target at test time.
read_db $::env(CASE_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    puts "Moved [$inst getName] from $x to [expr {$x + 54}]"
    break
  }
}
write_db $::env(CASE_ODB)
