# Pin sides from the macro stack: samples at the west channel mouths,
# clusters over the north end of the spine, the output stream at the FIFO
# channel's east mouth, and the ring, clocks, resets and test over the south
# end of the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x_mid [expr {([$core xMin] + [$core xMax]) / 2}]

# Channels: the gap between a mirrored macro and the upright one above it
set west_channels {}
set east_channels {}
set west_edge 0
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $core_x_mid} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  if {[$inst getOrient] ne "MX"} {
    continue
  }
  set channel [list [expr {double([$box yMax]) / $dbu}] [expr {double([$box yMax]) / $dbu + $::env(SRP_CHANNEL)}]]
  if {[$box xMin] < $core_x_mid} {
    lappend west_channels $channel
  } else {
    lappend east_channels $channel
  }
}
set west_channels [lsort -real -index 0 $west_channels]
set east_channels [lsort -real -index 0 $east_channels]
set halo $::env(SRP_MACRO_HALO)
set spine_x0 [expr {double($west_edge) / $dbu + $halo}]
set spine_x1 [expr {double($east_edge) / $dbu - $halo}]

# Bits of a bus port from FIRST to LAST, or to its highest bit as the
# netlist has it, since the time fields are one bit wider in srp256
proc bus {name first {last ""}} {
  set block [ord::get_db_block]
  set bits {}
  for {set bit $first} {$last eq "" ? [$block findBTerm "$name\[$bit\]"] ne "NULL" : $bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {![llength $bits]} {
    utl::error FLW 941 "No port $name\[$first\]"
  }
  return $bits
}

# Samples: the lower west mouth takes the control bits and the rows of banks
# 0, 1, 4 and 5; the upper one takes banks 2, 3, 6 and 7. Each region reaches
# 30 um past its mouth, over the west strip.
lassign [lindex $west_channels 0] y0 y1
set lower_mouth [concat smp_valid smp_first [bus smp_time 0] [bus smp_data 0 55] [bus smp_data 112 167]]
set_io_pin_constraint -pin_names $lower_mouth -region left:[expr {$y0 - 30}]-[expr {$y1 + 30}]
lassign [lindex $west_channels 1] y0 y1
set upper_mouth [concat [bus smp_data 56 111] [bus smp_data 168 223]]
set_io_pin_constraint -pin_names $upper_mouth -region left:[expr {$y0 - 30}]-[expr {$y1 + 30}]

# Clusters over the north end of the spine
set cluster [concat clu_valid [bus clu_data 0] clu_ready]
set_io_pin_constraint -pin_names $cluster -region top:$spine_x0-$spine_x1

# Output stream at the FIFO channel, the lowest on the east side
lassign [lindex $east_channels 0] y0 y1
set stream [concat out_valid [bus out_data 0] out_ready]
set_io_pin_constraint -pin_names $stream -region right:$y0-$y1

# Ring, clocks, resets and test over the south end of the spine
set south [concat clk_core clk_ring clk_scan rst_core_n rst_ring_n test_mode scan_en \
  [bus scan_in 0] [bus scan_out 0] ring_in_valid [bus ring_in_data 0] ring_out_valid [bus ring_out_data 0]]
set_io_pin_constraint -pin_names $south -region bottom:$spine_x0-$spine_x1
