# Top power grid above M6

# Run M7 straps north and south across the whole core, over the partitions' M6 supply pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.7

# Spread the M6 to M7 cuts to 0.34 um across and 0.08 um upward.
# pdngen's default array puts them 34 nm apart, and the deck's V6 spacing wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cover the die with the M8 and M9 mesh that the bump sites feed. Both layers are as resistive as M7 in sign-off's
# extraction, so each rail takes a strap of the layers' widest, 2 um, every 5.4 um. At 1.6 um every 10.8 um, the M8
# segments that carry a partition's current from its middle to the next M9 strap dropped up to 11 mV.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M7 M8}

# Spread the M8 to M9 cuts to 0.114 um, since the default array breaks the deck's spacing in the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each partition, run the M7 straps at the same pitch but with one VDD and VSS pair at its middle, where the drop
# analysis draws the partition's current from each M6 supply pin, and join the pins to every strap that crosses them
foreach master {bpu_bank bpu_index} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set offset [expr {fmod($width / 2 - 0.656, 10.8)}]
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset $offset
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $master -layers {M7 M8}
}
