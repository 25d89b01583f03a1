# Scan chains again on the built tree, leaf by leaf
#
# The chains were stitched by location before the tree existed, so most hops
# joined registers under different leaves and hold repair put a delay cell on
# them: 2,077 of release 1.1's 2,629 hold cells sat on scan paths. Each chain
# keeps its registers and its last register, and takes them one leaf net at a
# time, the nearest leaf next. Buffers left driving nothing are taken out.

namespace eval srp_scan {
  variable block [ord::get_db_block]
}

# Scan data pins and scan-out ports that a net reaches through buffers
proc srp_scan::reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[reach $output]
      }
    }
  }
  return $found
}

# Registers of one chain in order, with the net that feeds the first
proc srp_scan::trace {chain} {
  variable block
  set entry [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $entry
  set flops {}
  while 1 {
    set next [reach $net]
    if {[llength $next] != 1} {
      utl::error FLW 960 "Scan chain $chain: [llength $next] scan inputs after [llength $flops] registers"
    }
    set target [lindex $next 0]
    if {[string match scan_out* [$target getName]]} {
      break
    }
    if {[llength $flops] == 0} {
      set entry [$target getNet]
    }
    lappend flops [$target getInst]
    set net [[[$target getInst] findITerm Q] getNet]
  }
  return [list $entry $flops]
}

proc srp_scan::distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# Leaf nets nearest first, and within a leaf the nearest register next; the
# chain's last register stays last
proc srp_scan::order {flops x y} {
  set last [lindex $flops end]
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set groups [dict create]
  foreach inst [lrange $flops 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance ""
    dict for {leaf members} $groups {
      if {$leaf eq $last_leaf && [dict size $groups] > 1} {
        continue
      }
      foreach inst $members {
        set distance [distance $inst $x $y]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members] > 0} {
      set nearest 0
      for {set index 1} {$index < [llength $members]} {incr index} {
        if {[distance [lindex $members $index] $x $y] < [distance [lindex $members $nearest] $x $y]} {
          set nearest $index
        }
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend ordered $inst
      lassign [$inst getLocation] x y
    }
  }
  lappend ordered $last
  return $ordered
}

# Buffers that drive nothing, and the buffers that fed only them
proc srp_scan::remove_idle {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if {$loads > 0 || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

set srp_scan::hops_before 0
set srp_scan::hops_after 0
set srp_scan::removed 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [srp_scan::trace $chain] entry flops
  set leaf_changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr leaf_changes
    }
  }
  set driver [$entry getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[lindex $flops 0] getLocation] x y
  }
  set ordered [srp_scan::order $flops $x $y]
  set old_nets {}
  set net $entry
  foreach inst $ordered {
    set scan_data [$inst findITerm SCD]
    lappend old_nets [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }
  incr srp_scan::removed [srp_scan::remove_idle $old_nets]
  set new_changes 0
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    if {[[[lindex $ordered $index] findITerm CLK] getNet] ne [[[lindex $ordered [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr new_changes
    }
  }
  puts "srp scan: chain $chain, [llength $ordered] registers, hops between leaf nets $leaf_changes before, $new_changes after"
}
puts "srp scan: $srp_scan::removed buffers left idle taken out"
