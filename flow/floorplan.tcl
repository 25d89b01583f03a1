# Core and die outline

# Buffers that ABC left in the netlist are no part of the design's area, and
# the flow removes them right after this hook anyway
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set std_area 0.0
set macro_area 0.0
set bank_master NULL
set fifo_master NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {g_bank\\?\[} [$inst getName]]} {
      set bank_master $master
    } else {
      set fifo_master $master
    }
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
if {$bank_master eq "NULL" || $fifo_master eq "NULL"} {
  utl::error FLW 902 "The netlist has no bank or no FIFO macro"
}

# Core fixed at RTL freeze: 52% of the frozen RTL's synthesized area at an
# aspect of 1.3, on the site and row grid. A later synthesis setting or RTL
# fix must not move the outline.
set site_width 0.48
set row_height 3.78
set width $::env(SRP_CORE_WIDTH)
set height $::env(SRP_CORE_HEIGHT)

# The macro stack must fit: two columns with the spine between, the east
# one three pairs high with the FIFO pair at its foot
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set spine [expr {$width - $::env(SRP_WEST_INSET) - ($bank_width + max($bank_width, $fifo_width))}]
set stack [expr {(2 * $fifo_height + $::env(SRP_CHANNEL)) + 2 * (2 * $bank_height + $::env(SRP_CHANNEL)) + 2 * $::env(SRP_PAIR_GAP)}]
if {$spine < 150 || $height < $stack} {
  utl::error FLW 901 "Core $width x $height um leaves a spine of $spine um and needs $stack um of height"
}

# Die margin on the site grid across and on the row grid upright
set margin_x [expr {ceil($::env(SRP_DIE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(SRP_DIE_MARGIN) / $row_height - 1e-6) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "srp outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, spine %.1f um, utilization %.2f%% against %.0f%% at freeze" \
  $std_area $macro_area $width $height $spine [expr {100 * ($std_area + $macro_area) / ($width * $height)}] [expr {100 * $::env(SRP_UTILIZATION)}]]
