# Worst setup path at SS of each read-modify-write and fold region of a bank, from its routed and extracted database
# (6_final.odb and 6_final.spef), in the functional mode (scan_en held at 0). A report for the run records, not a
# check: it fails only when a region has no path, a sign that the names it looks for have changed.
#   LEVEL=bpu_bank LEVEL_DIR=build/merged/bpu_bank openroad -no_init -exit scripts/rmw_paths.tcl

source flow/scripts/stage.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $level_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $level_dir/6_final.spef
set_case_analysis 0 [get_ports $scan_enable_port]

proc data_pins {pattern} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && !is_clock"
}

set sram_write_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "is_memory"] \
  -filter "direction == input && (name =~ wdata_in* || name =~ wmask_in* || name =~ wen_in* || name =~ waddr_in*)"]
set queue_entries [data_pins *u_queue*entry*]
set regions [list \
  "forwarding loop, to forward_row" [list -to [data_pins *forward_row*]] \
  "read-modify-write, to the SRAM's write pins" [list -to $sram_write_pins] \
  "fold, from registers to queue entries" [list -from [all_registers -clock_pins] -to $queue_entries] \
  "fold, from the ports to queue entries" [list -from [all_inputs] -to $queue_entries]]

set failed 0
set lines [list [format "%-46s %-64s %8s" region "worst path (start to end)" "slack"]]
foreach {name arguments} $regions {
  set paths {}
  if {[llength [lindex $arguments end]] > 0} {
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    lappend lines [format "%-46s %-64s %8s" $name "no path found" "-"]
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend lines [format "%-46s %-64s %8.1f" $name "$start to $end" [get_property $path slack]]
}
puts [join $lines \n]
if {$failed} {
  puts "RMW PATHS FAIL: a region has no path"
  exit 1
}
puts "RMW PATHS done"
