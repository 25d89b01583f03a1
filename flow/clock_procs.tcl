# Clock-tree procedures shared by the hooks before and after the tree builder

namespace eval srp_clock {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable serial 0
}

# Late (max) or early (min) rising arrival of one clock at a pin at the slow
# corner, in ns from the clock's edge, or an empty string where the clock
# does not reach the pin
proc srp_clock::arrival {pin clock {side max}} {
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

# Midway between early and late, as the project's clock report judges the
# skew schedule. Late arrivals alone count the SDC's 5% derate on the whole
# path, about 0.06 ns more on the register tree than on the 1.15 to 1.25 ns
# shorter SRAM lines, so lines trimmed on late arrivals came out that much
# late (runs 13 and 15).
proc srp_clock::midway {pin clock} {
  set late [arrival $pin $clock max]
  set early [arrival $pin $clock min]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

# Mean and spread of a clock's arrivals, midway, over a list of pins
proc srp_clock::mean_arrival {pins clock} {
  set times {}
  foreach pin $pins {
    set time [midway $pin $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 930 "Clock $clock reaches none of [llength $pins] pins"
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set sorted [lsort -real $times]
  return [list [expr {$sum / [llength $times]}] [lindex $sorted 0] [lindex $sorted end] [llength $times]]
}

# Register clock pins of one clock domain, clock gates left out
proc srp_clock::register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^sg13g2_s?lgcp} $master] && ![regexp {RM_IHPSG13} $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Full timing search, which the path iterators need
proc srp_clock::update {} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
}

# A buffer at (x, y) in microns, its input on a net and its output on a new net
proc srp_clock::add_buffer {master_name prefix x y input_net} {
  variable dbu
  variable serial
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  incr serial
  set inst [odb::dbInst_create $block $master "${prefix}_buf_$serial"]
  set net [odb::dbNet_create $block "${prefix}_net_$serial"]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $inst
}

# Put a buffer between a driver's output net and every load on it
proc srp_clock::insert_after_driver {driver_iterm master_name prefix} {
  variable dbu
  set net [$driver_iterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$driver_iterm getAvgXY] -> x y
  set buffer [add_buffer $master_name $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
  set output [[$buffer findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# Take out a buffer that insert_after_driver put in: its loads go back onto
# its input net
proc srp_clock::remove_after_driver {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Put a buffer in front of one load, beside it
proc srp_clock::insert_before_load {load_iterm master_name prefix} {
  variable dbu
  set net [$load_iterm getNet]
  lassign [$load_iterm getAvgXY] -> x y
  set buffer [add_buffer $master_name $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
  $load_iterm disconnect
  $load_iterm connect [[$buffer findITerm X] getNet]
  return $buffer
}

# Loads of a net that a driver must serve, antenna diodes left out
proc srp_clock::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Split a clock net's loads into a number of groups by place, cut along the
# longer side each time; the driver keeps the group nearest to it and a copy
# of the driver, on the same input, serves each other group from its centre
proc srp_clock::split_net {net count} {
  variable dbu
  set driver [$net getFirstOutput]
  set source [$driver getInst]
  set master [$source getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    return 1
  }
  set groups [list [loads $net]]
  set count [expr {min($count, [llength [lindex $groups 0]])}]
  while {[llength $groups] < $count} {
    set widest 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[llength [lindex $groups $index]] > [llength [lindex $groups $widest]]} {
        set widest $index
      }
    }
    set members [lindex $groups $widest]
    set xs {}
    set ys {}
    foreach iterm $members {
      lassign [$iterm getAvgXY] -> x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lmap iterm $members { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $widest $widest \
      [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }] \
      [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]]
  }

  lassign [$driver getAvgXY] -> driver_x driver_y
  set nearest 0
  set best {}
  set centres {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set sum_x 0
    set sum_y 0
    set members [lindex $groups $index]
    foreach iterm $members {
      lassign [$iterm getAvgXY] -> x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    lappend centres [list $x $y]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }

  set input [[$source findITerm A] getNet]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    lassign [lindex $centres $index] x y
    set copy [add_buffer [$master getName] [$source getName]_split [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input]
    set output [[$copy findITerm X] getNet]
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $output
    }
  }
  return [llength $groups]
}

# Registers that the tree builder hung on a net of the tree's upper levels,
# beside clock buffers that the net drives on to registers, arrive a stage
# before the registers under those buffers, and a far one gets a slow edge
# (run 13: 159.1 ps at typical on a coverage register 270 um from its
# buffer). Returns their clock pins; clock gates and macros are left out.
proc srp_clock::hung_registers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set drives_tree 0
    set registers {}
    foreach iterm [loads $net] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^sg13g2_(buf|inv)_} $name]} {
        set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $name] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL" && [llength [loads [$output getNet]]] > 0} {
          set drives_tree 1
        }
      } elseif {[$master isSequential] && ![regexp {^sg13g2_s?lgcp|^RM_IHPSG13} $name]} {
        lappend registers $iterm
      }
    }
    if {$drives_tree} {
      lappend found {*}$registers
    }
  }
  return $found
}

# Each such register gets a leaf buffer of its own, beside it, on the net
# that it hung on
proc srp_clock::buffer_hung_registers {master_name prefix} {
  set count 0
  foreach iterm [hung_registers] {
    insert_before_load $iterm $master_name $prefix
    incr count
  }
  return $count
}

# The tree builder puts a chain of delay buffers ahead of the root of the
# ungated register tree, to meet the gated branches. On the placed tree it
# came out late: the ungated registers were the latest, at 3.13 ns at the
# slow corner against the specification's 3.0 ns, while the earliest
# registers were gated ones (run 14). Delay buffers nearest the root are
# taken out one at a time while the latest register arrives earlier and the
# spread between earliest and latest does not grow; the first that fails
# this is put back and the search stops.
proc srp_clock::trim_register_root {root_name clock} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    puts "srp: no $root_name, no delay buffers taken out"
    return 0
  }
  set pins [register_pins $clock]
  update
  lassign [mean_arrival $pins $clock] mean earliest latest
  set removed 0
  while 1 {
    set entry [[$root findITerm A] getNet]
    set driver [$entry getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    set delay [$driver getInst]
    set input [[$delay findITerm A] getNet]
    set loads [loads $entry]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    update
    lassign [mean_arrival $pins $clock] new_mean new_earliest new_latest
    if {$new_latest < $latest - 0.005 && $new_latest - $new_earliest <= $latest - $earliest + 0.005} {
      puts [format "srp: %s taken out, %s registers %.3f to %.3f ns, mean %.3f" [$delay getName] $clock $new_earliest $new_latest $new_mean]
      odb::dbInst_destroy $delay
      if {[llength [$entry getITerms]] == 0} {
        odb::dbNet_destroy $entry
      }
      lassign [list $new_mean $new_earliest $new_latest] mean earliest latest
      incr removed
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $entry
    }
    update
    puts [format "srp: %s kept: without it %s registers %.3f to %.3f ns" [$delay getName] $clock $new_earliest $new_latest]
    break
  }
  return $removed
}

# Level of a clock buffer: 0 for one that drives no other buffer (registers
# or clock gates), 1 for one that drives level-0 buffers, and so on
proc srp_clock::buffer_height {inst} {
  variable heights
  set name [$inst getName]
  if {[info exists heights($name)]} {
    return $heights($name)
  }
  set height 0
  foreach iterm [loads [[$inst findITerm X] getNet]] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [[$load findITerm X] getNet] ne "NULL"} {
      set height [expr {max($height, 1 + [buffer_height $load])}]
    }
  }
  set heights($name) $height
  return $height
}

# Tree buffers to the smallest size that keeps the slew at their loads
# within a target at the slow corner, bottom level first, so that each
# level sees the smaller inputs of the one below. Buffers placed by these
# hooks (ports, roots, SRAM lines, trims) keep their size.
proc srp_clock::size_tree {levels} {
  variable heights
  array unset heights
  set db [ord::get_db]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
        || [regexp {port_buffer|clock_root|sram_|ring_trim|register_root} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set height [buffer_height $inst]
    if {$height < [llength $levels]} {
      lappend buffers [list $height $inst]
    }
  }
  update
  set count 0
  foreach entry [lsort -integer -index 0 $buffers] {
    lassign $entry height inst
    lassign [lindex $levels $height] smallest target
    set original [[$inst getMaster] getName]
    set pins [lmap iterm [loads [[$inst findITerm X] getNet]] {
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set chosen $original
    foreach size [lrange $sizes [lsearch $sizes $smallest] [expr {[lsearch $sizes $original] - 1}]] {
      $inst swapMaster [$db findMaster $size]
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $target} {
        set chosen $size
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      $inst swapMaster [$db findMaster $chosen]
    }
    if {$chosen ne $original} {
      incr count
    }
  }
  return $count
}

# A small buffer ahead of each leaf whose registers all arrive early, more
# than a margin before the mean, a few rounds while any such leaf is left
proc srp_clock::delay_earliest {clock margin rounds master_name prefix} {
  set pins [register_pins $clock]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    update
    lassign [mean_arrival $pins $clock] mean earliest latest
    set leaves [dict create]
    foreach pin $pins {
      set time [midway $pin $clock]
      if {$time eq ""} {
        continue
      }
      set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set driver [[[$register findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set name [[$driver getInst] getName]
      if {[dict exists $leaves $name]} {
        dict set leaves $name [expr {max([dict get $leaves $name], $time)}]
      } else {
        dict set leaves $name $time
      }
    }
    set added 0
    set block [ord::get_db_block]
    dict for {name time} $leaves {
      if {$time < $mean - $margin} {
        insert_before_load [[$block findInst $name] findITerm A] $master_name $prefix
        incr added
      }
    }
    puts [format "srp: %s registers %.3f to %.3f ns, mean %.3f; %d early leaves delayed" \
      $clock $earliest $latest $mean $added]
    incr total $added
    if {$added == 0} {
      break
    }
  }
  return $total
}

# Register clock pins below a clock buffer, through further buffers and
# clock gates
proc srp_clock::subtree_pins {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [loads [$output getNet]] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
        lappend pins {*}[subtree_pins $load]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# The tree builder balances each clock gate as a sink and puts delay buffers
# ahead of it, so the registers behind a gate arrive later by the gate and
# its own subtree. On srp256's placed tree the latest registers were such,
# 3.26 ns at the slow corner against the specification's 3.0 ns, behind six
# delay buffers. A delay buffer comes out when every register below it
# arrives later than the mean by a margin and none earlier than the mean
# less a floor; in each round the latest branches go first, one buffer a
# branch, and the rounds end when none is left.
proc srp_clock::untrim_late_branches {clock margin floor rounds} {
  set block [ord::get_db_block]
  set pins [register_pins $clock]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    update
    set mean [lindex [mean_arrival $pins $clock] 0]
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set below [subtree_pins $inst]
      if {![llength $below]} {
        continue
      }
      set earliest 1e9
      set latest 0.0
      foreach pin $below {
        set time [midway $pin $clock]
        if {$time ne ""} {
          set earliest [expr {min($earliest, $time)}]
          set latest [expr {max($latest, $time)}]
        }
      }
      if {$latest > $mean + $margin && $earliest > $mean - $floor} {
        lappend candidates [list $latest $inst]
      }
    }
    set touched {}
    set removed 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
      set inst [lindex $entry 1]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {[lsearch -exact $touched [$input getName]] >= 0 || [lsearch -exact $touched [$output getName]] >= 0} {
        continue
      }
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      lappend touched [$input getName] [$output getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    update
    lassign [mean_arrival $pins $clock] mean earliest latest
    puts [format "srp: %d delay buffers ahead of late branches taken out, %s registers %.3f to %.3f ns, mean %.3f" \
      $removed $clock $earliest $latest $mean]
    incr total $removed
    if {$removed == 0} {
      break
    }
  }
  return $total
}
