# Top pins

set plan [partition_plan]
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Place ports in line with the partition pins that they face, in the same order and spacing.
# Each entry names a port, a partition and its pin. Returns the span used, in fractions of the edge.
proc place_facing_pins {plan pairs side} {
  global die_width die_height
  set axis [expr {$side in {north south} ? 0 : 1}]
  set length [expr {$axis == 0 ? $die_width : $die_height}]
  set along {}
  foreach {port instance pin} $pairs {
    lappend along [list $port [lindex [plan_pin_location $plan $instance $pin] $axis]]
  }
  set along [lsort -real -index 1 $along]
  set first [lindex $along 0 1]
  set last [lindex $along end 1]
  set step [expr {($last - $first) / ([llength $along] - 1)}]
  set from [expr {($first - $step / 2) / $length}]
  set to [expr {($last + $step / 2) / $length}]
  place_edge_pins [lmap pair $along {lindex $pair 0}] $side $from $to
  return [list $from $to]
}

# Rows straight south of each bank's row pins, so the bits of the mirrored banks run east to west
foreach name $banks {
  set bank [lsearch $banks $name]
  set pairs {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend pairs "rows_weight\[[expr {256 * $bank + $bit}]\]" $name "rows_weight\[$bit\]"
  }
  set span [place_facing_pins $plan $pairs south]
  if {$bank == 0} {
    set first_row_pin [lindex $span 0]
  }
}

# Clock and reset at the west end of the south edge
place_edge_pins {clk rst_n} south [expr {$core_margin / $die_width}] $first_row_pin

# Lookup records under the index unit's lookup pins, then ready and the row tag to the east of them
set pairs {}
foreach port [concat [bus_bits lookup_valid] [bus_bits lookup_tag*] [bus_bits lookup_pc*] [bus_bits lookup_history*]] {
  lappend pairs $port $index_instance $port
}
set lookup_span [place_facing_pins $plan $pairs south]
lassign [dict get $plan $index_instance] index_x
set index_east [expr {($index_x + [[[[ord::get_db_block] findInst $index_instance] getMaster] getWidth] / $dbu) / $die_width}]
place_edge_pins [concat lookup_ready rows_valid [bus_bits rows_tag*]] south [lindex $lookup_span 1] $index_east

# Retired branches on the east edge in line with the index unit's retire pins
set pairs {}
foreach port [concat [bus_bits retire_valid*] [bus_bits retire_tag*] [bus_bits retire_slot*] [bus_bits retire_taken*] [bus_bits retire_sum*]] {
  lappend pairs $port $index_instance $port
}
place_facing_pins $plan $pairs east

# AHB-Lite on the north edge at the mouth of the channel between the middle banks
set west_bank [lindex $banks 1]
set east_bank [lindex $banks 2]
set bank_width [expr {[[[[ord::get_db_block] findInst $west_bank] getMaster] getWidth] / $dbu}]
set mouth_west [expr {([lindex [dict get $plan $west_bank] 0] + $bank_width) / $die_width}]
set mouth_east [expr {[lindex [dict get $plan $east_bank] 0] / $die_width}]
set ahb_pins [concat hclk hresetn hsel hready [bus_bits htrans*] hwrite [bus_bits hsize*] [bus_bits haddr*] \
  [bus_bits hwdata*] [bus_bits hrdata*] hreadyout hresp]
place_edge_pins $ahb_pins north $mouth_west $mouth_east

# Put each bank's chains on the north edge straight above the bank's scan pins, so that they cross only the bank on M7.
# On the west edge, the chains of u_bank3 crossed the die and missed the functional-mode output budget.
set bank_chains {}
foreach name $banks {
  set pairs {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
    foreach bterm [$net getBTerms] {
      lappend pairs [$bterm getName] $name $pin
      lappend bank_chains [$bterm getName]
    }
  }
  place_facing_pins $plan $pairs north
}

# Scan enable and the other chains on the west edge, each chain's input beside its output
set scan_pins scan_en
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {"scan_in\[$chain\]" in $bank_chains} continue
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $scan_pins west 0.05 0.95
