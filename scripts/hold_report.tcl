# Cells inserted by hold repair, as a share of standard-cell area

foreach name {HOLD_DESIGN HOLD_LOGS HOLD_REPORT HOLD_LIMIT_PCT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# A layout, or a netlist read over the kit's LEF
set design $::env(HOLD_DESIGN)
if {![file exists $design]} {
  puts "FAIL: missing design $design"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design $::env(HOLD_TOP)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair names its cells hold1, hold2 and so on
set pattern {^hold[0-9]+$}
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [regexp {_(fill|decap)_} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0} {
  puts "FAIL: no standard cells in $design"
  exit 1
}

# The flow's own count, so that a change of naming cannot pass as no hold cells
set logged 0
set log_files {}
foreach item $::env(HOLD_LOGS) {
  if {[file isdirectory $item]} {
    lappend log_files {*}[glob -nocomplain -directory $item *.log]
  } elseif {[file exists $item]} {
    lappend log_files $item
  }
}
if {![llength $log_files]} {
  puts "FAIL: no flow logs in $::env(HOLD_LOGS)"
  exit 1
}
foreach file [lsort $log_files] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} {
      incr logged $count
    }
  }
  close $handle
}

set share [expr {100.0 * $hold_area / $cell_area}]
set misses {}
if {$share >= $::env(HOLD_LIMIT_PCT)} {
  lappend misses [format "hold cells are %.2f%% of standard-cell area, limit under %s%%" $share $::env(HOLD_LIMIT_PCT)]
}
if {$logged > 0 && $hold_cells == 0} {
  lappend misses "the flow logs $logged inserted hold buffers, but no cell is named like one"
}

set lines {}
lappend lines "Hold repair cells in $design"
lappend lines ""
lappend lines [format "%-36s %12s" "standard-cell area (um2)" [format %.1f $cell_area]]
lappend lines [format "%-36s %12s" "hold cells" $hold_cells]
lappend lines [format "%-36s %12s" "hold cell area (um2)" [format %.1f $hold_area]]
lappend lines [format "%-36s %12s" "share of standard-cell area" [format %.2f%% $share]]
lappend lines [format "%-36s %12s" "inserted, by the flow's logs" $logged]
lappend lines ""
dict for {name count} $hold_masters {
  lappend lines [format "  %-34s %12d" $name $count]
}
lappend lines ""
foreach miss $misses {
  lappend lines "MISS $miss"
}
lappend lines [expr {[llength $misses] ? "hold-report: FAIL" : "hold-report: PASS"}]

set handle [open $::env(HOLD_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {[llength $misses] ? 1 : 0}]
