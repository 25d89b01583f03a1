# Clock-tree procedures shared by the hooks before and after the tree builder

namespace eval srp_clock {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable serial 0
}

# Late rising arrival of one clock at a pin at the slow corner, in ns from
# the clock's edge, or an empty string where the clock does not reach the pin
proc srp_clock::arrival {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner name]
        || $corner ne "slow" || $name ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Mean and spread of a clock's arrivals over a list of pins
proc srp_clock::mean_arrival {pins clock} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $clock]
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
