# Starting utilization: synthesized standard cells and macros over the core

foreach name {UTIL_SYNTH UTIL_LAYOUT UTIL_LEFS UTIL_LIBS UTIL_TOP UTIL_REPORT UTIL_TARGET_PCT UTIL_TOLERANCE_PCT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(UTIL_SYNTH) $::env(UTIL_LAYOUT) {*}$::env(UTIL_LEFS) {*}$::env(UTIL_LIBS)] {
  if {![file exists $file]} {
    puts "FAIL: missing $file"
    exit 1
  }
}

# Synthesized netlist
foreach lib $::env(UTIL_LIBS) {
  read_liberty $lib
}
foreach lef $::env(UTIL_LEFS) {
  read_lef $lef
}
read_verilog $::env(UTIL_SYNTH)
link_design $::env(UTIL_TOP)

proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {_(fill|decap)_} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The floorplan counts the netlist without the buffers that ABC leaves, which
# the flow removes before placement
set block [ord::get_db_block]
lassign [areas $block] synth_with_buffers synth_macros
remove_buffers
lassign [areas $block] synth_cells synth_macros

# Layout
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $::env(UTIL_LAYOUT)
set layout [[$layout_db getChip] getBlock]
set dbu [$layout getDbUnitsPerMicron]
set core [$layout getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  puts "FAIL: $::env(UTIL_LAYOUT) has no core area"
  exit 1
}
lassign [areas $layout] layout_cells layout_macros

set starting [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]
set with_buffers [expr {100.0 * ($synth_with_buffers + $synth_macros) / $core_area}]
set final [expr {100.0 * ($layout_cells + $layout_macros) / $core_area}]

set misses {}
if {abs($starting - $::env(UTIL_TARGET_PCT)) > $::env(UTIL_TOLERANCE_PCT)} {
  lappend misses [format "starting utilization is %.2f%%, planned %s%% within %s points" \
    $starting $::env(UTIL_TARGET_PCT) $::env(UTIL_TOLERANCE_PCT)]
}
if {abs($synth_macros - $layout_macros) > 1.0} {
  lappend misses [format "macro area is %.0f um2 synthesized and %.0f um2 in the layout" $synth_macros $layout_macros]
}

set lines {}
lappend lines "Utilization of $::env(UTIL_LAYOUT)"
lappend lines ""
lappend lines [format "%-48s %14s" "synthesized standard cells (um2)" [format %.1f $synth_cells]]
lappend lines [format "%-48s %14s" "  with the buffers that ABC leaves (um2)" [format %.1f $synth_with_buffers]]
lappend lines [format "%-48s %14s" "macros (um2)" [format %.1f $synth_macros]]
lappend lines [format "%-48s %14s" "core (um)" [format "%.2f x %.2f" $core_width $core_height]]
lappend lines [format "%-48s %14s" "core area (um2)" [format %.1f $core_area]]
lappend lines [format "%-48s %14s" "starting utilization" [format %.2f%% $starting]]
lappend lines [format "%-48s %14s" "  counting the ABC buffers" [format %.2f%% $with_buffers]]
lappend lines [format "%-48s %14s" "layout utilization, every standard cell" [format %.2f%% $final]]

# With UTIL_ASPECT (core height over width), the outline that gives the
# planned utilization: width on the site grid, height on the row grid, and
# the die with the layout's own margins around it
if {[info exists ::env(UTIL_ASPECT)]} {
  set rows [$layout getRows]
  if {![llength $rows]} {
    puts "FAIL: $::env(UTIL_LAYOUT) has no rows to take the site from"
    exit 1
  }
  set site [[lindex $rows 0] getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set planned_area [expr {($synth_cells + $synth_macros) / ($::env(UTIL_TARGET_PCT) / 100.0)}]
  set planned_width [expr {round(sqrt($planned_area / $::env(UTIL_ASPECT)) / $site_width) * $site_width}]
  set planned_height [expr {round($planned_width * $::env(UTIL_ASPECT) / $row_height) * $row_height}]
  set die [$layout getDieArea]
  set die_width [expr {$planned_width + double([$die dx] - [$core dx]) / $dbu}]
  set die_height [expr {$planned_height + double([$die dy] - [$core dy]) / $dbu}]
  lappend lines ""
  lappend lines [format "%-48s %14s" "core at $::env(UTIL_TARGET_PCT)% and aspect $::env(UTIL_ASPECT) (um)" \
    [format "%.2f x %.2f" $planned_width $planned_height]]
  lappend lines [format "%-48s %14s" "  its starting utilization" \
    [format %.2f%% [expr {100.0 * ($synth_cells + $synth_macros) / ($planned_width * $planned_height)}]]]
  lappend lines [format "%-48s %14s" "  its die (um)" [format "%.2f x %.2f" $die_width $die_height]]
  lappend lines [format "%-48s %14s" "  its die area (um2)" [format %.0f [expr {$die_width * $die_height}]]]
}
lappend lines ""
foreach miss $misses {
  lappend lines "MISS $miss"
}
lappend lines [expr {[llength $misses] ? "util-report: FAIL" : "util-report: PASS"}]

set handle [open $::env(UTIL_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {[llength $misses] ? 1 : 0}]
