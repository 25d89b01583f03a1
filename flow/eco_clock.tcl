# Skew schedule trims on extracted parasitics
#
# The trims after the tree are set on estimated wires. The routed clk_core
# tree came out about 0.2 ns faster than estimated while the short clk_ring
# tree did not, so the clk_ring registers arrived 0.29 ns after the clk_core
# mean in shift mode (run 11). Here each trimmed group is measured again on
# the routed database, with its corner's SPEF loaded, and a trim buffer is
# taken out where the group is late or put in where it is early.

namespace eval srp_eco_clock {
  variable tolerance 0.05
  variable sram_offset $::env(SRP_SRAM_OFFSET)
  variable ring_offset 0.0
}

# Late (max) or early (min) rising arrival of a clock at a pin, at the slow
# corner, in ns
proc srp_eco_clock::arrival {pin clock {side max}} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner name]
        || $corner ne "slow" || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Midway between early and late, as the skew schedule is judged (the
# project's clock report). The late arrival alone counts the SDC's 5% derate
# on the whole path, 0.06 ns more on the register tree than on the 1.15 to
# 1.25 ns shorter SRAM lines, so lines trimmed on late arrivals came out about that
# much late in the schedule (runs 13 and 15).
proc srp_eco_clock::midway {pin clock} {
  set late [arrival $pin $clock max]
  set early [arrival $pin $clock min]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

proc srp_eco_clock::mean {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [midway $pin $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 941 "Clock $clock reaches none of [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

proc srp_eco_clock::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register clock pins of a clock, clock gates and macros left out
proc srp_eco_clock::registers {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^sg13g2_s?lgcp|^RM_IHPSG13} $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The trim buffers of a group, from its root side, given the input pin of the
# group's first cell after the trims
proc srp_eco_clock::trims {entry_iterm prefix} {
  set chain {}
  set iterm $entry_iterm
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${prefix}_buf_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set iterm [$inst findITerm A]
  }
  return $chain
}

# Take one trim buffer out: its load goes onto its input net
proc srp_eco_clock::remove_trim {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# One more trim buffer in front of a load, beside it
# A name that an earlier round took gets a suffix, since the database
# refuses a second instance of one name (run 32's second round).
proc srp_eco_clock::add_trim {load_iterm prefix serial} {
  set block [ord::get_db_block]
  set net [$load_iterm getNet]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name $serial
  set copy 0
  while {[$block findInst ${prefix}_buf_eco_$name] ne "NULL" || [$block findNet ${prefix}_net_eco_$name] ne "NULL"} {
    set name ${serial}_[incr copy]
  }
  set inst [odb::dbInst_create $block $master ${prefix}_buf_eco_$name]
  set output [odb::dbNet_create $block ${prefix}_net_eco_$name]
  $output setSigType CLOCK
  lassign [$load_iterm getAvgXY] -> x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $load_iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $load_iterm connect $output
  return $inst
}

# Move a group toward its target by whole trim buffers. The delay of each
# buffer is read from the timing graph, and one is taken out or put in only
# while that brings the group closer. Returns the change in ns, estimated.
proc srp_eco_clock::trim_group {label entry_iterm pins clock target prefix apply} {
  variable tolerance
  set now [mean $pins $clock]
  set error [expr {$now - $target}]
  puts [format "eco clock: %s at %.3f ns, target %.3f, off by %+.3f" $label $now $target $error]
  if {abs($error) <= $tolerance} {
    return 0.0
  }
  if {!$apply} {
    if {$error > 0 && [llength [trims $entry_iterm $prefix]] == 0} {
      puts "eco clock: $label is late and has no trim buffer to take out"
      return 0.0
    }
    return $error
  }
  set moved 0.0
  if {$error > 0} {
    foreach inst [lreverse [trims $entry_iterm $prefix]] {
      set delay [expr {[arrival [sta_pin [$inst findITerm X]] $clock] - [arrival [sta_pin [$inst findITerm A]] $clock]}]
      if {abs($error - $moved - $delay) >= abs($error - $moved)} {
        break
      }
      puts [format "eco clock: %s takes out %s (%.3f ns)" $label [$inst getName] $delay]
      remove_trim $inst
      set moved [expr {$moved + $delay}]
    }
  } else {
    set first [lindex [trims $entry_iterm $prefix] 0]
    set delay 0.09
    if {$first ne ""} {
      set delay [expr {[arrival [sta_pin [$first findITerm X]] $clock] - [arrival [sta_pin [$first findITerm A]] $clock]}]
    }
    set serial 0
    while {abs($error + $moved + $delay) < abs($error + $moved)} {
      incr serial
      set inst [add_trim $entry_iterm ${prefix} [string map {" " _} $label]_$serial]
      puts [format "eco clock: %s puts in %s (about %.3f ns)" $label [$inst getName] $delay]
      set moved [expr {$moved + $delay}]
      set entry_iterm [$inst findITerm A]
    }
    set moved [expr {-$moved}]
  }
  return $moved
}

# Every trimmed group of the schedule; with apply 0 only counts the groups
# that are off by more than the tolerance
proc srp_eco_clock::trim_schedule {{apply 1}} {
  variable sram_offset
  variable ring_offset
  set block [ord::get_db_block]
  report_worst_slack -max > /dev/null

  set core_pins [registers clk_core]
  set core_mean [mean $core_pins clk_core]

  # SRAM lines, each from the first line buffer after its trims
  set lines [dict create]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
      continue
    }
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      set entry ""
      set walk $iterm
      while {1} {
        set driver [[$walk getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sram_clock_buf_* [[$driver getInst] getName]]} {
          break
        }
        set entry [[$driver getInst] findITerm A]
        set walk $entry
      }
      if {$entry eq ""} {
        utl::error FLW 942 "[$inst getName]/$name is not on an SRAM clock line"
      }
      dict lappend lines [[$entry getInst] getName] [sta_pin $iterm]
    }
  }
  # The plan holds the group's mean. A line that is late with no trim left to
  # take out (the FIFO pair's, 0.37 ns in runs 13 and 15) is made up for by
  # the lines that have trims, by at most 0.1 ns each.
  variable tolerance
  set target [expr {$core_mean + $sram_offset}]
  set excess 0.0
  set free_pins 0
  set stuck {}
  dict for {head pins} $lines {
    set entry [[$block findInst $head] findITerm A]
    set error [expr {[mean $pins clk_core] - $target}]
    if {$error > $tolerance && ![llength [trims $entry sram_trim]]} {
      set excess [expr {$excess + $error * [llength $pins]}]
      lappend stuck $head
    } else {
      incr free_pins [llength $pins]
    }
  }
  set shift 0.0
  if {$free_pins > 0} {
    set shift [expr {min($excess / $free_pins, 0.1)}]
  }
  if {$shift > 0.0} {
    puts [format "eco clock: SRAM lines with trims aim %.3f ns early for the late lines %s" $shift [join $stuck ", "]]
  }
  set changed 0
  dict for {head pins} $lines {
    set entry [[$block findInst $head] findITerm A]
    set aim [expr {$head in $stuck ? $target : $target - $shift}]
    set moved [trim_group "SRAM line $head" $entry $pins clk_core $aim sram_trim $apply]
    if {$moved != 0.0} {
      incr changed
    }
  }

  # clk_ring root under clk_scan
  set walk [[$block findInst u_clock_mux_ring.u_cell] findITerm X]
  while {1} {
    set loads {}
    foreach iterm [[$walk getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match ring_trim_buf_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set walk [[[lindex $loads 0] getInst] findITerm X]
  }
  if {[llength $loads] != 1} {
    utl::error FLW 943 "The clk_ring trims end on a net of [llength $loads] loads"
  }
  set ring_entry [lindex $loads 0]
  set scan_mean [mean $core_pins clk_scan]
  set moved [trim_group "clk_ring root" $ring_entry [registers clk_ring] clk_scan [expr {$scan_mean + $ring_offset}] ring_trim $apply]
  if {$moved != 0.0} {
    incr changed
  }
  return $changed
}
