# Index unit SRAMs

# The six SRAMs stand upright in one row along the south edge, from the west end, as three pairs: word w of snapshot
# copy A (mirrored, pins east) and word w of copy B (pins west) face each other across a shared channel. Both copies of
# a word take the same write data, so each word's record bits enter one channel from the lookup pins below. The north
# edge, which carries the request, update and credit fields of all sixteen tables, and the east edge, which carries
# the retire lanes, stay clear, and the logic fills the band above the row and the strip east of it.
set core [[ord::get_db_block] getCoreArea]
set master [[[ord::get_db_block] findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / 1000.0}]
set sram_height [expr {[$master getHeight] / 1000.0}]
set channel $sram_channel
set pair_width [expr {2 * $sram_width + $channel}]
if {[llength $srams] != 6} {
  error "Six SRAMs expected, [llength $srams] found"
}
if {3 * $pair_width > [$core dx] / 1000.0} {
  error "The core is too narrow for three pairs of SRAMs"
}

# Keep the SRAM pins on the M4 tracks
set grid 0.048
set y [expr {ceil([$core yMin] / 1000.0 / $grid) * $grid}]

# Names sort as word 0 copy A, word 0 copy B, word 1 copy A and so on
set index 0
foreach name $srams {
  set word [expr {$index / 2}]
  set copy [expr {$index % 2}]
  set x [expr {[$core xMin] / 1000.0 + $word * $pair_width + $copy * ($sram_width + $channel)}]
  set x [expr {ceil($x / 0.054) * 0.054}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$copy == 0 ? "MY" : "R0"}]
  incr index
}
