# Flat hierarchy session

set corner $::env(CORNER)
set mode $::env(MODE)
set source_kind $::env(FLAT_SOURCE)
set out_dir $::env(FLAT_OUT)
set levels {bpu_top bpu_bank bpu_index}
set partitions {u_bank0 bpu_bank u_bank1 bpu_bank u_bank2 bpu_bank u_bank3 bpu_bank u_index bpu_index}
file mkdir $out_dir/liberty

# Stop with a failure line
proc fail {text} {
  puts "FLAT FAIL $text"
  exit 1
}

# Check the inputs
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
if {$source_kind ni {final placed}} {
  fail "source $source_kind is neither final nor placed"
}
set sdc_file constraints/bpu_top.$mode.sdc
set inputs [list $sdc_file]
foreach level $levels {
  set netlist($level) $::env(NETLIST_$level)
  set spef($level) [string map [list "{corner}" $corner] $::env(SPEF_$level)]
  lappend inputs $netlist($level) $spef($level)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file not found"
  }
}
if {$source_kind eq "placed"} {
  set source_note "netlists of 3_place.odb, parasitics estimated from placement"
} else {
  set source_note "final netlists and parasitics as signoff writes them"
}
puts "Source: $source_note"

# Read the corner's libraries
set libs [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_2*.lib*]]
if {[llength $libs] != 10} {
  fail "found [llength $libs] of the 10 $corner standard cell libraries"
}
lappend libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
suppress_msg 1212
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    # Take the condition off the clock gates' falling arc in a copy.
    # With the enable or the test enable held at 1 it disables the default arc, and the gated registers get no rising edge.
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      fail "no clock gate arc to mend in $lib"
    }
    # Name the copy after this session, since flat timing and the clock check can run side by side on one folder
    set lib $out_dir/liberty/[file rootname [file tail $lib]]_[pid].lib
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $lib
    file delete $lib
  } else {
    read_liberty $lib
  }
}
puts "Read [llength $libs] libraries for $corner"

# Link the partitions as netlists
foreach level {bpu_bank bpu_index bpu_top} {
  read_verilog $netlist($level)
  puts "Read $netlist($level)"
}
link_design -no_black_boxes bpu_top
foreach {instance level} $partitions {
  set cell [get_cells $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $level || [llength [get_cells $instance/*]] == 0} {
    fail "$instance is not linked to the $level netlist"
  }
}
puts "Linked bpu_top with [llength [get_cells -hierarchical *]] instances"

# Read parasitics, the top's first.
# OpenSTA joins a partition's port nets to the top's nets only in this order, and otherwise leaves the boundary nets half
# annotated.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  sta::with_output_to_variable messages [list read_spef {*}$args $file]
  sta::set_path_divider /
  if {[string trim $messages] ne ""} {
    puts $messages
    fail "$file does not match the netlist"
  }
  puts "Read $file $args"
}
read_parasitics $spef(bpu_top)
foreach {instance level} $partitions {
  read_parasitics $spef($level) -path $instance
}

# Read the top's constraints
if {$source_kind eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$source_kind eq "final"} {
  set_propagated_clock [all_clocks]
}
set clock_note [expr {$source_kind eq "final" ? "propagated clocks" : "ideal clocks, since a placed database has no tree"}]

# Double the derate on the SRAMs, as the partitions' constraints do, because the SRAM's only view is typical
set srams [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams
puts "Read $sdc_file for $mode at $corner"

# Check the annotation.
# Every driver with a load must carry parasitics, but the placement estimate leaves out the clock nets.
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set lines [split [string trimright $report] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
  fail "unparsed annotation report line: [lindex $lines 0]"
}
set section unannotated
set missing 0
set clock_nets 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
    continue
  }
  if {$line eq ""} continue
  if {![regexp {^( +)(\S+)$} $line -> indent name]} {
    fail "unparsed annotation report line: $line"
  }
  # Count loads left out
  if {[string length $indent] > 1} {
    incr missing
    continue
  }
  if {$section eq "partial"} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [sta::get_port_pin [get_ports -quiet $name]]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    fail "unparsed annotation report line: $line"
  }

  # Skip drivers without loads
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loads [$edges has_next]
  $edges finish
  if {!$loads} continue
  if {$source_kind eq "placed" && [llength [get_property $pin clocks]] > 0} {
    incr clock_nets
    continue
  }
  if {$missing < 10} {
    puts "No parasitics on the net of $name"
  }
  incr missing
}
if {![info exists partial]} {
  fail "annotation report without its second part"
}
if {$missing > 0} {
  fail "$missing drivers or loads without parasitics"
}
puts "Annotated every driver with a load[expr {$clock_nets ? ", clock nets aside ($clock_nets drivers)" : ""}]"
