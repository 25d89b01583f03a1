# Placed design against its constraints and its supplies. Run in openroad with
# PLACED_DB and SRP_SDC (one mode's constraints) in the environment, and
# SRP_MODE flow when the SDC leaves the test pins free; exits 1 on any miss.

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

foreach name {PLACED_DB SRP_SDC SRP_MODE FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set mode $::env(SRP_MODE)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# SRAM timing views of every block master in the design
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
    read_liberty $sram_libs/[$master getName]_slow_1p08V_125C.lib
  }
}

# Object queries are counted while the SDC is read: each pattern must match
set unmatched {}
proc check_patterns {command arguments} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options} {
    return
  }
  if {![llength $patterns]} {
    if {![llength [srp_original_$command {*}$arguments]]} {
      lappend ::unmatched "$command $arguments"
    }
    return
  }
  foreach pattern $patterns {
    if {![llength [srp_original_$command -quiet {*}$options $pattern]]} {
      lappend ::unmatched "$command $pattern"
    }
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::srp_original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    check_patterns COMMAND $args
    return [srp_original_COMMAND {*}$args]
  }]
}
read_sdc $::env(SRP_SDC)
verdict "$mode objects" [expr {[llength $unmatched] == 0}] "[llength $unmatched] queries matched nothing [lrange $unmatched 0 4]"

# Each path exception must cover at least one path. Its -from, -to and
# -through lists are read again from the SDC text, after the SDC itself.
set handle [open $::env(SRP_SDC)]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s+(.*)$} $line -> command rest]} {
    continue
  }
  set arguments [uplevel #0 [list subst $rest]]
  set selection {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      lappend selection $word [lindex $arguments [incr index]]
    }
  }
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -unconstrained]
  verdict "$mode exception" [expr {[llength $paths] > 0}] [string trim $line]
}

# Endpoints, clocks and port delays. The flow's own SDC clocks every register
# by a functional clock and clk_scan at once, so it leaves out that one check.
set checks {-unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks}
if {$mode ne "flow"} {
  lappend checks -multiple_clock
}
set report [file join [file dirname $::env(PLACED_DB)] check_setup_$mode.txt]
check_setup -verbose {*}$checks > $report
set handle [open $report]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*$}]
close $handle
verdict "$mode check_setup" [expr {[llength $lines] == 0}] "[llength $lines] lines in $report [lrange $lines 0 5]"

# Macros: placed, fixed, inside the core, on the manufacturing grid, R0 or MX, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set legal [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}
    && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
    && [$macro getOrient] in {R0 MX}}]
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
        && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      set legal 0
    }
  }
  verdict "macro $name" $legal "[$macro getPlacementStatus] [$macro getOrient] at [$box xMin] [$box yMin]"
}

# Supplies: every supply pin on VDD or VSS, and both grids in one piece
set open_pins 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {$open_pins == 0}] "$open_pins supply pins off VDD and VSS $example"
# Cells are not on their rows until legalized, so the grid's own shapes and
# the macros are checked here, and every cell only after detailed placement
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net -floorplanning} result] && $result == 1}]
  verdict "grid $net" $connected "check_power_grid -net $net -floorplanning"
}

if {$failures} {
  puts "check_placed $mode: $failures failed"
  exit 1
}
puts "check_placed $mode: all passed"
