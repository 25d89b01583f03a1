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
set hold_insts {}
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
    lappend hold_insts $inst
  }
}
if {$cell_area == 0} {
  puts "FAIL: no standard cells in $design"
  exit 1
}

# Classes, traced through buffers and delay cells to the pins that drive and
# take the held signal
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [signal_pin $inst 1]
      if {[is_buffer $inst] && $output ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list macro [$inst getName] [[$iterm getMTerm] getName]]
      } else {
        lappend found [list pin [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc source_of {net} {
  set visited {}
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set input [signal_pin $inst 0]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return {}
}

# Unit of a flat instance name, the first level of its hierarchy
proc unit {name} {
  set name [string map {"\\" ""} $name]
  if {[regexp {^([^./]+)[./]} $name -> first]} {
    return $first
  }
  return [expr {[regexp {^_[0-9]+_$} $name] ? "logic" : "top level"}]
}

proc bus {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

set classes {macro port scan other}
set class_names {macro "macro input" port "port" scan "scan path" other "other"}
set class_cells {macro 0 port 0 scan 0 other 0}
set class_area {macro 0.0 port 0.0 scan 0.0 other 0.0}
set sites [dict create]
set unclassed {}
foreach inst $hold_insts {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set input [signal_pin $inst 0]
  set output [signal_pin $inst 1]
  set origin [expr {$input eq "NULL" ? {} : [source_of [$input getNet]]}]
  set ends [expr {$output eq "NULL" ? {} : [loads [$output getNet]]}]
  if {![llength $origin] || ![llength $ends]} {
    lappend unclassed [$inst getName]
    continue
  }

  # First match wins, in the order of the classes
  set class other
  set site ""
  foreach end [lsort $ends] {
    if {[lindex $end 0] eq "macro"} {
      set class macro
      set site "[bus [lindex $end 2]] ([unit [lindex $end 1]])"
      break
    }
  }
  if {$class eq "other" && [lindex $origin 0] eq "port"} {
    set class port
    set site "[bus [lindex $origin 1]] (in)"
  }
  if {$class eq "other"} {
    foreach end [lsort $ends] {
      if {[lindex $end 0] eq "port"} {
        set class port
        set site "[bus [lindex $end 1]] (out)"
        break
      }
    }
  }
  if {$class eq "other"} {
    foreach end [lsort $ends] {
      if {[lindex $end 0] eq "pin" && [lindex $end 2] eq "SCD"} {
        set class scan
        set site [unit [lindex $end 1]]
        break
      }
    }
  }
  if {$class eq "other"} {
    set site "[unit [lindex $origin 1]] to [unit [lindex [lindex [lsort $ends] 0] 1]]"
  }
  dict incr class_cells $class
  dict set class_area $class [expr {[dict get $class_area $class] + $area}]
  dict incr sites [list $class $site]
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
if {[llength $unclassed]} {
  lappend misses "[llength $unclassed] hold cells have no driver or no load, such as [lindex $unclassed 0]"
}

set lines {}
set shown [string map [list "[pwd]/" {}] $design]
lappend lines "Generated by scripts/hold_report.tcl; do not edit."
lappend lines "Hold repair cells in $shown"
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

# Classes and sites
lappend lines "Hold cells by class, the first that fits in this order: the held net, traced"
lappend lines "through buffers, reaches a macro input, comes from an input port or reaches an"
lappend lines "output port, reaches a scan data pin (SCD), or none of these"
lappend lines ""
lappend lines [format "%-14s %6s %12s %10s %12s" class cells "area (um2)" "of hold" "of cells"]
foreach class $classes {
  set count [dict get $class_cells $class]
  set area [dict get $class_area $class]
  lappend lines [format "%-14s %6d %12.1f %9.1f%% %11.2f%%" [dict get $class_names $class] $count $area \
    [expr {$hold_area > 0 ? 100.0 * $area / $hold_area : 0.0}] [expr {100.0 * $area / $cell_area}]]
}
lappend lines ""
lappend lines [format "%-14s %-36s %6s" class "site (macro pin, port, unit)" cells]
foreach class $classes {
  set rows {}
  dict for {key count} $sites {
    if {[lindex $key 0] eq $class} {
      lappend rows [list [lindex $key 1] $count]
    }
  }
  foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] {
    lappend lines [format "%-14s %-36s %6d" [dict get $class_names $class] {*}$row]
  }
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
