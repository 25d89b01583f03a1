# Macro stack: west column with banks 0 to 3, east column with banks 4 to 7
# over the output FIFO pair. Each pair faces its pins into a shared channel:
# the lower macro is mirrored (MX, pins on top), the upper one is upright (R0).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Find the macros by master class, then name them by bank
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    dict set macros bank$bank $inst
  } elseif {[regexp {u_out_fifo.u_sram_(low|high)} $name -> half]} {
    dict set macros fifo_$half $inst
  } else {
    utl::error FLW 911 "Macro $name belongs to no bank or FIFO half"
  }
}
if {[dict size $macros] != 10} {
  utl::error FLW 912 "Found [dict size $macros] SRAM macros ([dict keys $macros]), expected 10"
}

# Columns on the site grid: the west one stands in from the core edge, the
# east one is flush with it. Pairs start on the row grid, and the upper macro
# of a pair sits on the Metal1 track grid so that its channel stays 100 um.
# Each pair takes its size from its own master, so banks and FIFO may differ.
set site_width 0.48
set row_height 3.78
set track_pitch 0.42
proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
set west_x [snap_up [expr {$core_x0 + $::env(SRP_WEST_INSET)}] $site_width 0]

proc place_pair {lower upper side y} {
  upvar dbu dbu core_x1 core_x1 core_y0 core_y0 west_x west_x
  upvar site_width site_width row_height row_height track_pitch track_pitch
  set master [$lower getMaster]
  if {[$upper getMaster] ne $master} {
    utl::error FLW 913 "[$lower getName] and [$upper getName] face each other with different masters"
  }
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  if {$side eq "west"} {
    set x $west_x
  } else {
    set x [expr {$core_x1 - $macro_width}]
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  }
  set upper_y [snap_up [expr {$y + $macro_height + $::env(SRP_CHANNEL)}] $track_pitch $core_y0]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
  return [snap_up [expr {$upper_y + $macro_height + $::env(SRP_PAIR_GAP)}] $row_height $core_y0]
}

# FIFO pair at the south of the east column, bank pairs above it in both columns
set banks_y [place_pair [dict get $macros fifo_low] [dict get $macros fifo_high] east $core_y0]
set upper_y [place_pair [dict get $macros bank4] [dict get $macros bank5] east $banks_y]
place_pair [dict get $macros bank6] [dict get $macros bank7] east $upper_y
place_pair [dict get $macros bank0] [dict get $macros bank1] west $banks_y
place_pair [dict get $macros bank2] [dict get $macros bank3] west $upper_y

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}
