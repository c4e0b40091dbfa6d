# Copy of a database with its first placed standard cell moved by one site, the bad input of scripts/compare_builds.sh

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "Moved [$inst getName] from $x to [expr {$x + 54}]"
    break
  }
}
write_db $::env(CASE_ODB)
