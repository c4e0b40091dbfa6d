# Top clock trunk and trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set root_cell BUFx4_ASAP7_75t_L
set strong_root_cell BUFx24_ASAP7_75t_L
set clock_parasitics {estimate_parasitics -placement}

# Location in um of an instance's pin
proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Centre in um of a list of instances
proc centre {insts} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts] / $dbu}] [expr {$sum_y / [llength $insts] / $dbu}]]
}

# Give every load of a clock net a group with a root buffer on the nearest tap: a partition's clock pin, a clock gate,
# or the ungated registers nearest one tap within one square of 40 um. A group of fewer registers than the tree
# builder's cluster size hangs on its root buffer alone, so its spread sets the slew at its farthest register: in the
# merged top of runs/merged-1, a band of 40 um from south to north alone put core_reset_n 70 um east of the root buffer
# of 15 registers at x = 280 to 305 um, and its clock slew read 82.4 ps at TT against 60 ps. A partition's root stands at
# its pin, a gate's beside it and a band's at the centre of its registers. With branches, the top's own groups hang on
# a branch buffer beside their tap, so that they share the delay that matches them to the partitions and its derate.
proc make_clock_groups {clock net taps branches} {
  global block dbu root_cell strong_root_cell trunk_cell trunk_y partition_views
  set bands {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend groups [list [$inst getName] [list $iterm]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend groups [list [string map {. _ [ _ ] _ \\ {}} [$inst getName]] [list $iterm]]
    } else {
      lassign [pin_location $iterm] x y
      set nearest [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $x)}] $tap}]] 0 1 0]
      dict lappend bands [format "%s_registers_%.0f_%d_%d" $clock $nearest [expr {int($x / 40.0)}] [expr {int($y / 40.0)}]] $iterm
    }
  }
  dict for {label iterms} $bands {
    lappend groups [list $label $iterms]
  }
  foreach group $groups {
    lassign $group label iterms
    set insts [lmap iterm $iterms {$iterm getInst}]
    set master [[lindex $insts 0] getMaster]
    lassign [centre $insts] x y
    set cell $root_cell
    if {[$master isBlock]} {
      lassign [pin_location [lindex $iterms 0]] x
      set y $trunk_y

      # A view written before the partition's own tree shows its whole clock net on the pin
      if {[lindex [dict get $partition_views [$master getName]] 2] > 100.0} {
        set cell $strong_root_cell
      }
    }
    lassign [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $x)}] $tap}]] 0 1] tap_x tap
    if {$branches && ![$master isBlock]} {
      set branch [$block findNet clock_branch_[$tap getName]]
      if {$branch eq "NULL"} {
        set branch [odb::dbNet_create $block clock_branch_[$tap getName]]
        $branch setSigType CLOCK
        clock_buffer clock_branch_buffer_[$tap getName] $trunk_cell $tap_x [expr {$trunk_y - 2.0}] $tap $branch
      }
      set tap $branch
    }
    set output [odb::dbNet_create $block clock_root_$label]
    $output setSigType CLOCK
    clock_buffer clock_root_buffer_$label $cell $x $y $tap $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }

    # Name each gate's output net after its group, so that the tree builder takes it by name
    if {[string match ICG* [$master getName]]} {
      set output [[[lindex $insts 0] findITerm GCLK] getNet]
      $output rename clock_gated_$label
    }
    if {![$master isBlock]} {
      lappend ::tree_nets [$output getName]
    }
  }
  puts "Gave [llength $groups] groups of $clock a root buffer"
}

set partition_views [partition_clock_views]
dict for {cell view} $partition_views {
  puts [format "Partition %s: clock latency %.1f to %.1f ps, clock pin load %.1f fF in its view" $cell {*}$view]
}

# Find the partitions' clock pins and the middle of the channel between the bank row and the index unit
set channel_south [[[$block findInst $index_instance] getBBox] yMax]
set channel_north [[[$block findInst [lindex $banks 0]] getBBox] yMin]
set trunk_y [expr {($channel_south + $channel_north) / 2.0 / $dbu}]
set stops {}
foreach name [concat $banks $index_instance] {
  lappend stops [lindex [pin_location [[$block findInst $name] findITerm clk]] 0]
}
set stops [lsort -real $stops]

# Lead the clock from its pin straight to the channel below the first bank, then east along it
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set points [list [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] 2.0]]
foreach x $stops {
  lappend points [list $x $trunk_y]
}

# Build the trunk, one buffer a point, each driving the next and, in the channel, a tap buffer beside it.
# The tap buffers carry the groups' wires, so that the trunk's own slew stays low.
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set input $clock_net
set taps {}
set trunk_nets {}
set index 0
foreach point $points {
  set output [odb::dbNet_create $block clock_trunk_$index]
  $output setSigType CLOCK
  clock_buffer clock_trunk_buffer_$index $trunk_cell {*}$point $input $output
  lappend trunk_nets $output
  if {$index > 0} {
    set tap [odb::dbNet_create $block clock_tap_$index]
    $tap setSigType CLOCK
    lassign $point x y
    clock_buffer clock_tap_buffer_$index $trunk_cell $x [expr {$y - 1.0}] $output $tap
    lappend taps [list $x $tap]
  }
  set input $output
  incr index
}
puts [format "Built the clock trunk of %d buffers along y = %.2f um with %d taps" [llength $points] $trunk_y [llength $taps]]

# Group the core clock's loads on the taps
set tree_nets {}
set holding [odb::dbNet_create $block clock_loads]
foreach iterm $sinks {
  $iterm connect $holding
}
make_clock_groups clk $holding $taps 1
odb::dbNet_destroy $holding

# Give the fabric clock, which stays in the top, one tap at the centre of its registers
set fabric_net [[$block findBTerm hclk] getNet]
set fabric_sinks {}
foreach iterm [$fabric_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fabric_sinks $iterm
    $iterm disconnect
  }
}
set fabric_tap [odb::dbNet_create $block fabric_clock_tap]
$fabric_tap setSigType CLOCK
lassign [centre [lmap iterm $fabric_sinks {$iterm getInst}]] x y
clock_buffer fabric_clock_buffer $trunk_cell $x $y $fabric_net $fabric_tap
set holding [odb::dbNet_create $block fabric_clock_loads]
foreach iterm $fabric_sinks {
  $iterm connect $holding
}
make_clock_groups hclk $holding [list [list $x $fabric_tap]] 0
odb::dbNet_destroy $holding

# Join the new cells to the supplies and legalize them before the trees are built
global_connect
detailed_placement

# Build a tree under every group root. Clock wires are estimated on M6, where the trunk, the taps and the upper
# levels of the trees run.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $tree_nets -root_buf $root_cell -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# Report the arrival at each trunk buffer before balancing
for {set index 0} {$index < [llength $points]} {incr index} {
  set pin [sta::find_pin clock_trunk_buffer_$index/Y]
  puts [format "  clock_trunk_buffer_%d at %.1f %.1f um: %.1f ps, slew %.1f ps" $index {*}[lindex $points $index] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Balance each clock's groups, partitions included
balance_clock_tree $partition_views 3
report_clock_groups $partition_views

# Keep free tracks beside the trunk. The width must be one of the layers' width table (0.032, 0.16, 0.288 um and up),
# since the deck's M6.W.3 and M7.W.3 reject an even multiple of the minimum such as 0.064 um.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064} -width {M6 0.16 M7 0.16}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
