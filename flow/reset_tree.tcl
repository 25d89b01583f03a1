# Buffer trees for the core and ring resets, on the built clock tree

# Timing-driven global placement buffers each reset net as a deep chain of
# small buffers (run 16: ten levels on the core reset, 0.71 ns at the flop
# pins at the slow corner), and repair_design keeps it because no limit is
# broken. We rebuild each tree after the test bypass mux, so that functional
# and test resets share it. Built at placement, the new buffers moved the
# registers enough that the clock tree came out 0.1 ns later (run 17), so
# the trees go in after the clock tree, ahead of its legalization.

namespace eval srp_reset {
  variable block [ord::get_db_block]
  variable fanout 8
  # Longest wire between two tree buffers. A span of 800 um left 0.53 ns at a
  # buffer input at the slow corner on the core reset (run 16 database).
  variable span [expr {500 * [$block getDbUnitsPerMicron]}]
  variable macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
}

# Output net of the bypass mux behind a reset synchronizer
proc srp_reset::mux_net {pattern} {
  variable block
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    utl::error FLW 951 "[llength $flops] flops match $pattern, expected one reset synchronizer output"
  }
  set net [[[lindex $flops 0] findITerm Q] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match sg13g2_mux2_* $name]} {
        return [[$inst findITerm X] getNet]
      }
      if {[string match sg13g2_buf_* $name]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      utl::error FLW 952 "No bypass mux on [[lindex $flops 0] getName]/Q"
    }
    set net $next
  }
}

# Loads behind a net and its buffers, and the buffers themselves
proc srp_reset::collect {net loads_name buffers_name} {
  upvar $loads_name loads $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend buffers $inst
      collect [$output getNet] loads buffers
    } else {
      lassign [$iterm getAvgXY] -> x y
      lappend loads [list $iterm $x $y]
    }
  }
}

# Split loads into a number of groups of nearly equal size, cutting along the
# longer side of their bounding box each time
proc srp_reset::split {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  concat [split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split [lrange $sorted $cut end] [expr {$count - $first}]]
}

# A buffer centred on (x, y) in database units, its input on a net and its
# output on a new net. A point inside a macro is moved to the macro's nearest
# edge, since detailed placement would otherwise carry the buffer far.
proc srp_reset::add_buffer {master_name prefix x y input_net} {
  variable block
  variable serial
  variable macros
  foreach box $macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set edges [list \
        [list [expr {$x - [$box xMin]}] [$box xMin] $y] [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
        [list [expr {$y - [$box yMin]}] $x [$box yMin]] [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  incr serial
  set inst [odb::dbInst_create $block $master "${prefix}_buf_$serial"]
  set net [odb::dbNet_create $block "${prefix}_net_$serial"]
  $net setSigType SIGNAL
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# Repeaters evenly spaced on the straight line from (x, y) towards
# (to_x, to_y), no wire longer than the span; returns the net that arrives
proc srp_reset::reach {net x y to_x to_y prefix} {
  variable span
  set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set count [expr {int(ceil(double($distance) / $span)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set net [add_buffer sg13g2_buf_16 $prefix [expr {round($x + ($to_x - $x) * $fraction)}] \
      [expr {round($y + ($to_y - $y) * $fraction)}] $net]
  }
  return $net
}

proc srp_reset::centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# Drive loads from a net, whose driver stands at (x, y), through as few
# levels as the fanout limit allows, with a buffer at the centre of each
# group. Each group is at most as large as a full subtree one level down, so
# every load sits under the same number of levels; only repeaters on long
# wires add stages to far branches.
proc srp_reset::build {net x y loads prefix} {
  variable fanout
  set size [llength $loads]
  if {$size <= $fanout} {
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    return
  }
  set capacity 1
  while {$capacity * $fanout < $size} {
    set capacity [expr {$capacity * $fanout}]
  }
  foreach group [split $loads [expr {($size + $capacity - 1) / $capacity}]] {
    set master [expr {[llength $group] <= $fanout ? "sg13g2_buf_4" :
                      [llength $group] <= $fanout * $fanout ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    lassign [centre $group] group_x group_y
    set input [reach $net $x $y $group_x $group_y $prefix]
    build [add_buffer $master $prefix $group_x $group_y $input] $group_x $group_y $group $prefix
  }
}

foreach {domain pattern} {
  core u_reset_sync_core.second*
  ring u_reset_sync_ring.second*
} {
  set root [srp_reset::mux_net $pattern]
  set mux [[$root getFirstOutput] getInst]

  # Old buffers out
  set loads {}
  set buffers {}
  srp_reset::collect $root loads buffers
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # Strong buffer at the mux, then a trunk to the centre of the loads
  set srp_reset::serial 0
  set prefix reset_tree_$domain
  lassign [[$mux findITerm X] getAvgXY] -> x y
  set net [srp_reset::add_buffer sg13g2_buf_16 $prefix $x $y $root]
  lassign [srp_reset::centre $loads] centre_x centre_y
  if {abs($centre_x - $x) + abs($centre_y - $y) > $srp_reset::span} {
    set net [srp_reset::reach $net $x $y $centre_x $centre_y $prefix]
    set net [srp_reset::add_buffer sg13g2_buf_16 $prefix $centre_x $centre_y $net]
    lassign [list $centre_x $centre_y] x y
  }
  srp_reset::build $net $x $y $loads $prefix
  puts "srp: $domain reset from [$mux getName] to [llength $loads] loads,\
    [llength $buffers] buffers taken out, $srp_reset::serial put in"
}

# Supply pins of the new buffers
global_connect
