# Clock arrivals and clock-tree slews of srp for one mode and corner, as a table for clock_report.py

foreach name {CLOCK_DB CLOCK_SDC CLOCK_MODE CLOCK_CORNER CLOCK_LIBS CLOCK_TABLE CLOCK_PARASITICS} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# Design and constraints
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Parasitics: the extracted SPEF, or an estimate from placement before routing
if {$::env(CLOCK_PARASITICS) eq "placement"} {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_PARASITICS)
}

set table [open $::env(CLOCK_TABLE) w]
puts $table "# mode $mode corner $corner parasitics $::env(CLOCK_PARASITICS)"

# Early and late rise arrival at a pin, per clock, in ns from the clock's own edge
proc arrivals {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
      set time [expr {[$path arrival] * 1e9 - $edge}]
      if {[dict exists $found $clock $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $clock $side]) : max($time, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

proc write_arrivals {kind pins} {
  global table mode corner
  foreach pin $pins {
    dict for {clock sides} [arrivals $pin] {
      if {[dict exists $sides min] && [dict exists $sides max]} {
        puts $table [format "arrival %s %s %s %s %s %.4f %.4f" $mode $corner $clock $kind \
          [get_full_name $pin] [dict get $sides min] [dict get $sides max]]
      }
    }
  }
}

if {$::env(CLOCK_ARRIVALS)} {
  # Register clock pins, clock gates left out since they are part of the
  # tree, and SRAM macros since the schedule judges them as a group of their own
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_s?lgcp} [get_property $cell ref_name]] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  # The path iterator needs the full timing search, which a worst slack runs
  report_worst_slack -max
  report_worst_slack -min
  write_arrivals register $registers

  # Macro clock pins
  set block [ord::get_db_block]
  set macro_clocks {}
  set macro_inputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name in $::env(CLOCK_MACRO_PINS)} {
        lappend macro_clocks [get_pins "[$inst getName]/$name"]
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend macro_inputs $iterm
      }
    }
  }
  write_arrivals macro $macro_clocks

  # Registers that drive macro inputs, found back through logic and buffers
  set drivers {}
  set visited {}
  set pending {}
  foreach iterm $macro_inputs {
    lappend pending [$iterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set inst [$source getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && ![regexp {lgcp} [[$inst getMaster] getName]]} {
        dict set drivers "[$inst getName]/CLK" 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  foreach name [dict keys $drivers] {
    puts $table "driver $mode $name"
  }
}

# Slew at every pin on a clock net, the larger of rise and fall
if {$::env(CLOCK_SLEWS)} {
  set pins {}
  foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets [$db_net getName]]
    foreach pin [get_pins -of_objects $net] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $table [format "slew %s %s %s %.4f" $mode $corner $name $slew]
  }
}

close $table
puts "clock table written: $::env(CLOCK_TABLE)"
