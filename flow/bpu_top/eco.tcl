# Top post-route ECO

# Repair hold under 10 ps as the flow extracts it. The closing run read 0.0 ps at FF from scan_in[21] to
# u_bank3/scan_in[0], and sign-off read -4.5 ps on the same path.
set hold_floor 10

# Balance the core clock again on the extracted wires of the routed top, before any repair.
# The tree is balanced at the tree stage and at global route on estimated wires, and both estimates miss in ways
# that raise the insertion. On the routed top of runs/release-1, read from the clk port at SS, global route read the
# trunk's east end 21 ps early (224 against 245 ps at its last buffer) and the drops to the south edge 16 to 34 ps
# late (the bank-row gate groups' roots at 377 to 409 ps against 347 to 385 ps extracted). Those south groups, which
# have no delay buffer, set the balance target, and every other group was delayed to meet them; the partitions at
# the east end then came out latest, and u_bank3's SRAMs set an insertion of 603.7 ps against 600 ps.
# Here each group of the core clock whose latest sink comes after the target loses delay buffers next to its root,
# one at a time, until it meets the target or has only the buffer that must stay. Nothing is added, so no group gets
# later. The top's hold floor and repair below then mend the paths that an earlier clock shortens.
# The first delay buffer of a chain that a clock branch feeds stays. Taking it off puts the root buffer's larger
# input on the branch, and the session then estimates the branch's whole routed net from its placement. In
# release run 5 the base top's ECO took all three off clk_registers_245_5_1 and read that group at 470.9 ps, against
# 587.9 ps once routed and extracted; clk_registers_245_6_0, on the same branch, then read under the target and
# kept its buffers, and came out at 628.5 ps against 615.7 ps before the ECO. The south-edge row registers there set
# the port registers' spread at SS to 67.1 ps against sign-off's 62.5 ps.
set clock_target 570.0

# A chain fed by a net whose pins lie within this span (um) can lose its first delay buffer too. A partition's tap net
# reaches only its root's chain and a branch buffer beside the tap buffer, 2.5 to 4.8 um of pin span, so its estimate
# holds. In release run 6 the merged top kept one on u_bank3 at 593.1 ps, which set the merged hierarchy's register
# skew at SS to 103.4 ps, from u_bank2's earliest register to u_bank3's latest.
set short_feed_span 10.0

# A partition's own latency in context: its view's late clock tree path, written with the clock pin undriven, plus
# what the slew at the driven pin adds. Flat analysis of runs/release-1 put the latest sink 18.9 ps (each bank) and
# 20.8 ps (the index unit) after the pin's arrival plus the view's value.
set partition_clock_context 21.0

proc eco_edits {} {
  global clock_target partition_clock_context short_feed_span
  set views {}
  dict for {cell view} [partition_clock_views] {
    lassign $view early late load
    dict set views $cell [list [expr {$early + $partition_clock_context}] [expr {$late + $partition_clock_context}] $load]
  }
  set removed 0
  foreach entry [clock_roots] {
    lassign $entry root delays feed port
    if {$port ne "clk" || ![string match clock_root_buffer_* [$root getName]]} continue
    set first_last [lindex [group_arrival $root $views] 1]
    set last $first_last
    set count 0
    set span [$feed getTermBBox]
    set keep [expr {([$span dx] + [$span dy]) / 1000.0 <= $short_feed_span ? 0 : 1}]
    while {$last > $clock_target && [llength $delays] > $keep} {
      set input [remove_clock_delay $root [lindex $delays 0]]
      set delays [lrange $delays 1 end]
      est::estimate_parasitic_net [get_nets [$input getName]]
      incr count
      set last [lindex [group_arrival $root $views] 1]
    }
    if {$count > 0} {
      puts [format "Clock group %s: latest sink %.1f ps, %.1f ps with %d delay buffers fewer (%d left)" \
        [$root getName] $first_last $last $count [llength $delays]]
    }
    incr removed $count
  }
  puts [format "Took %d delay buffers off the core clock's groups for a latest sink of %.1f ps at most" $removed \
    $clock_target]

  # A group that is still late has no delay buffer left to lose, and its branch's own delay buffers then set its
  # arrival. In release run 5, with the step above, clk_registers_245_6_1 had none and read 614.2 ps as extracted: its
  # branch feeds it over about 90 um of M6 and M7 across the index unit (107 ps from the branch buffer's output to the
  # root buffer's, flat at FF), which the balance on global routes reads short, and the branch has eight delay buffers.
  # Such a branch loses delay buffers next to its buffer until its latest group meets the target, keeping the first,
  # and every other group on it gains as many in front of its root, so that only the late groups move.
  set moved 0
  foreach entry [clock_roots] {
    lassign $entry branch delays feed port
    if {$port ne "clk" || ![string match clock_branch_buffer_* [$branch getName]] || [llength $delays] < 2} continue
    set output [[$branch findITerm Y] getNet]
    set late {}
    set others {}
    set latest -inf
    foreach group [clock_roots] {
      lassign $group root root_delays root_feed
      if {$root_feed ne $output} continue
      set last [lindex [group_arrival $root $views] 1]
      if {$last > $clock_target} {
        lappend late $root
        set latest [expr {max($latest, $last)}]
      } else {
        lappend others $root
      }
    }
    if {[llength $late] == 0} continue
    set step 0.0
    foreach delay $delays {
      set step [expr {$step + [get_property [get_pins [$delay getName]/Y] arrival_max_rise] - \
        [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
    }
    set step [expr {$step / [llength $delays]}]
    set count [expr {min(int(round(($latest - $clock_target) / $step)), [llength $delays] - 1)}]
    if {$count == 0} continue
    for {set index 0} {$index < $count} {incr index} {
      set input [remove_clock_delay $branch [lindex $delays 0]]
      set delays [lrange $delays 1 end]
      est::estimate_parasitic_net [get_nets [$input getName]]
    }
    foreach root $others {
      for {set index 0} {$index < $count} {incr index} {
        add_clock_delay $root
      }
    }
    # A late group that now comes more than a step before the target gains delay buffers back, up to the target
    foreach root $late {
      set last [lindex [group_arrival $root $views] 1]
      set back [expr {max(0, min(int(floor(($clock_target - $last) / $step)), $count))}]
      for {set index 0} {$index < $back} {incr index} {
        add_clock_delay $root
      }
      incr moved $back
    }
    set now -inf
    foreach root $late {
      set now [expr {max($now, [lindex [group_arrival $root $views] 1])}]
    }
    puts [format "Clock branch %s: %d late groups, latest sink %.1f ps, %.1f ps with %d delay buffers fewer at %.1f ps\
      each (%d left) and as many more on each of %d other groups" [$branch getName] [llength $late] $latest $now $count \
      $step [llength $delays] [llength $others]]
    incr moved [expr {$count * (1 + [llength $others])}]
  }
  puts "Moved $moved delay buffers between branches and their groups"
  return [expr {$removed + $moved}]
}

# Put one delay buffer in front of a root, beside it, as the tree's balance does. Its name is one that no cell had
# before the edits, since the stage legalizes and routes new cells by their names.
proc add_clock_delay {root} {
  global clock_delay_cell
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst [$root getName]_delay_eco_$index] ne "NULL"} {
    incr index
  }
  set name [$root getName]_delay_eco_$index
  set input [[$root findITerm A] getNet]
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$root findITerm A] disconnect
  [$root findITerm A] connect $output
  lassign [$root getLocation] x y
  clock_buffer $name $clock_delay_cell [expr {$x / 1000.0}] [expr {$y / 1000.0}] $input $output
  est::estimate_parasitic_net [get_nets [$output getName]]
  est::estimate_parasitic_net [get_nets [$input getName]]
}
