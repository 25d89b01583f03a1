# Floorplan targets, held against the placed design and the flow's settings.
# Run in openroad with SYNTH_DB, PLACED_DB, SETTINGS (the flow's .mk files,
# the level's among them) and LIMITS (the level's limits) in the environment;
# exits 1 on any miss.

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

foreach name {SYNTH_DB PLACED_DB SETTINGS LIMITS FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

# Flow settings: the last assignment of each variable counts
set settings [dict create]
foreach file $::env(SETTINGS) {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    verdict "setting $name" 0 "not set in $::env(SETTINGS)"
    return ""
  }
  return [dict get $settings $name]
}

verdict "utilization setting" [expr {[setting SRP_UTILIZATION] == 0.52}] "SRP_UTILIZATION = [setting SRP_UTILIZATION], target 0.52"
verdict "channel setting" [expr {[setting SRP_CHANNEL] == 100}] "SRP_CHANNEL = [setting SRP_CHANNEL] um, target 100"
verdict "west inset setting" [expr {[setting SRP_WEST_INSET] == 30}] "SRP_WEST_INSET = [setting SRP_WEST_INSET] um, target 30"
verdict "halo setting" [expr {[setting SRP_MACRO_HALO] >= 10}] "SRP_MACRO_HALO = [setting SRP_MACRO_HALO] um, at least 10"
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
verdict "signal layers" [expr {$low in {Metal1 Metal2} && $high eq "Metal5"}] "$low to $high, target within Metal1 to Metal5 and up to Metal5"

# Synthesized cell area, without the buffers that ABC leaves, as the floorplan counts it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(SYNTH_DB)
# SRAM timing views of every block master in the design
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
    read_liberty $sram_libs/[$master getName]_slow_1p08V_125C.lib
  }
}
remove_buffers
set synth_block [ord::get_db_block]
set dbu [$synth_block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Placed design
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(PLACED_DB)
set block [[$placed_db getChip] getBlock]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {$synth_area / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - 0.52) <= 0.005}] \
  [format "%.0f um2 synthesized over a core of %.1f x %.1f um is %.2f%%, target 52%%" $synth_area $core_width $core_height [expr {100 * $utilization}]]
set aspect [expr {$core_height / $core_width}]
verdict aspect [expr {abs($aspect - 1.3) <= 0.01}] [format "core height over width %.3f, target 1.3" $aspect]

# Outline: the core as the level froze it, the die under the level's ceiling
set width_setting [setting SRP_CORE_WIDTH]
set height_setting [setting SRP_CORE_HEIGHT]
verdict "core outline" [expr {[string is double -strict $width_setting] && [string is double -strict $height_setting]
  && abs($core_width - $width_setting) < 0.005 && abs($core_height - $height_setting) < 0.005}] \
  [format "%.2f x %.2f um, frozen at %s x %s" $core_width $core_height $width_setting $height_setting]
set handle [open $::env(LIMITS)]
set limits [read $handle]
close $handle
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {[regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> die_limit]} {
  verdict "die area" [expr {$die_area <= $die_limit}] \
    [format "%.2f x %.2f um is %.0f um2, ceiling %s in %s" [um [$die dx]] [um [$die dy]] $die_area $die_limit $::env(LIMITS)]
} else {
  verdict "die area" 0 "no die_area_um2 ceiling in $::env(LIMITS)"
}

# Macros: ten SRAMs, R0 or MX, in facing pairs over a 100 um channel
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
    verdict "macro $name" 0 "belongs to no bank or FIFO half"
  }
}
verdict "macro count" [expr {[dict size $macros] == 10}] "[dict size $macros] SRAM macros, target 10"

set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
foreach {lower upper side} {bank0 bank1 west bank2 bank3 west bank4 bank5 east bank6 bank7 east fifo_low fifo_high east} {
  if {![dict exists $macros $lower] || ![dict exists $macros $upper]} {
    verdict "pair $lower $upper" 0 "missing"
    continue
  }
  set below [dict get $macros $lower]
  set above [dict get $macros $upper]
  set orients "[$below getOrient] [$above getOrient]"
  verdict "pair $lower $upper orientation" [expr {$orients eq "MX R0"}] "$orients, target MX below and R0 above, pins facing the channel"
  set box_below [$below getBBox]
  set box_above [$above getBBox]
  set channel [um [expr {[$box_above yMin] - [$box_below yMax]}]]
  verdict "pair $lower $upper channel" [expr {$channel >= 100 && $channel < 101}] [format "%.2f um, target 100" $channel]
  verdict "pair $lower $upper column" [expr {[$box_below xMin] == [$box_above xMin]}] "lower edges at [um [$box_below xMin]] and [um [$box_above xMin]] um"
  set x [um [$box_below xMin]]
  if {$side eq "west"} {
    verdict "pair $lower $upper side" [expr {abs($x - $core_x0 - 30) < 0.5}] [format "%.2f um in from the west core edge, target 30" [expr {$x - $core_x0}]]
  } else {
    set gap [expr {$core_x1 - [um [$box_below xMax]]}]
    verdict "pair $lower $upper side" [expr {$gap >= 0 && $gap < 1}] [format "%.2f um from the east core edge" $gap]
  }
}
if {[dict exists $macros fifo_low] && [dict exists $macros bank4]} {
  set fifo_y [um [[[dict get $macros fifo_high] getBBox] yMax]]
  set bank_y [um [[[dict get $macros bank4] getBBox] yMin]]
  verdict "FIFO pair" [expr {$fifo_y < $bank_y}] "FIFO pair below banks 4 and 5"
}

# Keep-outs: no row and no unblocked area within the halo of a macro, and
# after legalization (LEGALIZED=1) no cell there either. Global placement may
# leave small cells such as ties over a blockage until they are legalized.
set halo [expr {round(10 * $dbu)}]
proc near_macro {box macros halo} {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set rows 0
foreach row [$block getRows] {
  incr rows [near_macro [$row getBBox] [dict values $macros] $halo]
}
verdict "keep-out rows" [expr {$rows == 0}] "$rows rows within 10 um of a macro"
set covered 0
foreach macro [dict values $macros] {
  set keep [$macro getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$keep xMin] - $halo && [$box xMax] >= [$keep xMax] + $halo &&
        [$box yMin] <= [$keep yMin] - $halo && [$box yMax] >= [$keep yMax] + $halo} {
      incr covered
      break
    }
  }
}
verdict "keep-out blockages" [expr {$covered == [dict size $macros]}] "$covered of [dict size $macros] macros under a hard placement blockage with a 10 um margin"
if {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr intruders [near_macro [$inst getBBox] [dict values $macros] $halo]
    }
  }
  verdict "keep-out cells" [expr {$intruders == 0}] "$intruders cells within 10 um of a macro"
}

# Pin sides: samples west, clusters north, output stream east, the rest south
set misplaced 0
set example ""
set unplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    smp_* {set expected west}
    clu_* {set expected north}
    out_* {set expected east}
    default {set expected south}
  }
  set pins [$port getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {$sides ne $expected} {
    incr misplaced
    set example "$name on '$sides', expected $expected"
  }
}
verdict "pin sides" [expr {$misplaced == 0 && $unplaced == 0}] "$misplaced on a wrong side, $unplaced unplaced $example"

# Port cells: every data port's buffer stands at its pin, and the port's net
# is dont_touch, so that the chip sees one cell's pin at each input and each
# output is driven from the edge. Clock ports feed the clock muxes and gates
# and are left out. The distance is from the pin's centre to the cell's
# nearest edge, in um: legalization moved buffers up to 45 um from where
# global placement put them (run 14).
set port_cell_limit 60.0
set dbu [$block getDbUnitsPerMicron]
set far 0
set unbuffered 0
set loose 0
set farthest 0.0
set example ""
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$port getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    incr unbuffered
    set example "[$port getName] has [llength $iterms] cells on its net"
    continue
  }
  if {![$net isDoNotTouch]} {
    incr loose
  }
  set pin [$port getBBox]
  set cell [[[lindex $iterms 0] getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set dx [expr {max([$cell xMin] - $x, $x - [$cell xMax], 0)}]
  set dy [expr {max([$cell yMin] - $y, $y - [$cell yMax], 0)}]
  set distance [expr {($dx + $dy) / $dbu}]
  if {$distance > $farthest} {
    set farthest $distance
  }
  if {$distance > $port_cell_limit} {
    incr far
    set example [format "%s's buffer %.1f um from its pin" [$port getName] $distance]
  }
}
verdict "port cells" [expr {$far == 0 && $unbuffered == 0 && $loose == 0}] \
  [format "%d ports without a single buffer, %d buffers over %.0f um from their pin (farthest %.1f um), %d port nets not dont_touch %s" \
    $unbuffered $far $port_cell_limit $farthest $loose $example]

# Grid and pin layers: supply wires on Metal1, Metal5 and TopMetal1 with their
# vias, block supply pins on TopMetal1, signal pins at most Metal5, nothing on TopMetal2
set wire_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      dict incr wire_layers [[$wire getTechLayer] getName]
    }
  }
}
set grid [lsort [dict keys $wire_layers]]
verdict "grid layers" [expr {[llength $grid] && [llength [lsearch -all -inline -not -regexp $grid {^(Metal1|Metal5|TopMetal1)$}]] == 0}] "supply wires on $grid"
set pin_layers {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pin_layers [$port getSigType] [[$box getTechLayer] getName]
    }
  }
}
proc layers_of {types} {
  global pin_layers
  set found {}
  foreach type $types {
    if {[dict exists $pin_layers $type]} {
      lappend found {*}[dict get $pin_layers $type]
    }
  }
  return [lsort -unique $found]
}
set supply_pins [layers_of {POWER GROUND}]
verdict "supply pins" [expr {$supply_pins eq "TopMetal1"}] "on $supply_pins"
set signal_pins [layers_of {SIGNAL CLOCK RESET}]
verdict "signal pins" [expr {[llength [lsearch -all -inline -not -regexp $signal_pins {^Metal[1-5]$}]] == 0}] "on $signal_pins"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
