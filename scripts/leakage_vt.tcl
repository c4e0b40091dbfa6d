# Leakage by threshold voltage

# Read the typical corner and one level's final database
source $::env(LEVEL_DIR)/vars.tcl
foreach lib [concat $::env(TC_NLDM_LIB_FILES) [string map {_slow.lib _typical.lib} $::env(ADDITIONAL_LIBS)]] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/6_final.odb
set scene [sta::cmd_scene]

# Sum each instance's leakage by the flavor that its cell name ends in
set total 0.0
array set leakage {LVT 0.0 SLVT 0.0 RVT 0.0 macro 0.0}
array set count {LVT 0 SLVT 0 RVT 0 macro 0 unmodeled 0}
foreach inst [get_cells *] {
  set libcell [$inst liberty_cell]
  if {$libcell eq "NULL"} {
    incr count(unmodeled)
    continue
  }
  set cell [get_name $libcell]
  switch -glob $cell {
    *_ASAP7_75t_SL { set flavor SLVT }
    *_ASAP7_75t_L { set flavor LVT }
    *_ASAP7_75t_R { set flavor RVT }
    default { set flavor macro }
  }
  set power [lindex [sta::instance_power $inst $scene] 2]
  set leakage($flavor) [expr {$leakage($flavor) + $power}]
  incr count($flavor)
  set total [expr {$total + $power}]
}
if {$total <= 0} {
  error "LEAKAGE FAIL no leakage found in $::env(LEVEL_DIR)/6_final.odb"
}

# Report in uW with each flavor's share
puts [format "Leakage of %s at TT: %.2f uW" $::env(LEVEL) [expr {$total * 1e6}]]
foreach flavor {LVT SLVT RVT macro} {
  puts [format "  %-5s %6d cells %10.2f uW %5.1f%%" $flavor $count($flavor) [expr {$leakage($flavor) * 1e6}] \
    [expr {100.0 * $leakage($flavor) / $total}]]
}
puts "  $count(unmodeled) cells without a Liberty model (taps and fillers)"
