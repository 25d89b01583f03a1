# SRAM branch and clk_ring delay on the built tree, then the constraints
# against the final mean arrivals, timing repair and legalization

source $::env(SRP_FLOW)/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance 0.05

# Offsets of the skew schedule at the slow corner, in ns from the clk_core register mean
# (the SRAM group's is the level's: -1.25 for srp, -1.15 for srp256)
set sram_offset $::env(SRP_SRAM_OFFSET)
set ring_offset 0.0

# Clock roots
# The tree builder leaves each clock mux at the centre of its tree, a
# millimetre from the south pins, with the port's wire unbuffered and seven
# loads on the mux. A strong buffer drives each pin's wire, and another
# one takes the mux's loads.
foreach port {clk_core clk_ring clk_scan} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[$pin_box yMax] / double($dbu) + 10.0}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $port] -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}
# The pins' wires to the clock muxes, up to 1.1 mm long, at double width
# and spacing. Routed at the default rule, run 18's clk_core wire took a
# detour through 107 um of Metal2 and reached the mux with a 0.43 ns edge,
# against 0.23 ns in run 16, which made every clk_core arrival 0.17 ns later.
# A buffer halfway did not help, since the half next to the mux then took a
# detour of its own, 1.45 mm for 0.57 (run 20). The ECO keeps these wires
# out of its router's reach (flow/eco.tcl).
create_ndr -name srp_clock_pin -spacing {Metal2:Metal5 0.42} -width {Metal2:Metal5 0.4}
foreach port {clk_core clk_ring clk_scan} {
  set buffer [[lindex [srp_clock::loads [[$block findBTerm $port] getNet]] 0] getInst]
  assign_ndr -ndr srp_clock_pin -net [[[$buffer findITerm X] getNet] getName]
}

set core_root [srp_clock::insert_after_driver [[$block findInst u_clock_mux_core.u_cell] findITerm X] sg13g2_buf_16 clock_root]
set ring_root [srp_clock::insert_after_driver [[$block findInst u_clock_mux_ring.u_cell] findITerm X] sg13g2_buf_16 clock_root]

# Clock nets over the fanout limit
# The tree builder gives the root of each gated branch 16 loads, against the
# library's limit of 8, so the loads are shared among copies of the buffer.
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [llength [srp_clock::loads $net]] > 8} {
    lappend wide $net
  }
}
foreach net $wide {
  set count [llength [srp_clock::loads $net]]
  set groups [srp_clock::split_net $net [expr {int(ceil($count / 8.0))}]]
  puts "srp: [$net getName] with $count loads split into $groups nets"
}

# Registers on the tree's upper levels
puts "srp: [srp_clock::buffer_hung_registers sg13g2_buf_4 hung_register] registers hung beside clock buffers given a leaf buffer each"

# Tree buffers by load
# The tree builder sizes the branches under the clock gates from its largest
# buffer, and its leaves from sg13g2_buf_4. The bottom level, which drives
# registers and clock gates, drops to as small as sg13g2_buf_2, and the level
# above to sg13g2_buf_8, as long as their loads see 0.14 and 0.10 ns at the
# slow corner. Taking the level above down to sg13g2_buf_4 as well made the
# latest register 0.1 ns later, 3.07 ns at the slow corner (run 17).
set_propagated_clock [all_clocks]
puts "srp: [srp_clock::size_tree {{sg13g2_buf_2 0.14} {sg13g2_buf_8 0.10}}] tree buffers made smaller"

# Clock nets over the slew target
# Sign-off holds register clock pins to 150 ps at the typical corner. Edges
# made by wire are 0.83 times as long there as at the slow corner, so nets
# are judged at 0.18 ns at the slow corner. A net whose register pins see
# more is split in two. Buffer inputs are not judged: splitting level-5 nets for the
# slew at their leaf buffers hung far copies on the level-3 nets, whose
# subtrees then arrived 0.1 ns later, 3.11 ns at the slow corner against
# the specification's 3.0 ns (run 14).
set_propagated_clock [all_clocks]
srp_clock::update
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [srp_clock::loads $net]] < 2} {
    continue
  }
  set worst 0.0
  foreach iterm [srp_clock::loads $net] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  # A copy of the driver takes its input from the net before it. Where a
  # clock gate drives that net, the copy's long wire loads the gate's weak
  # output and makes its whole branch late: the u_out_fifo.g_buffer[0]
  # registers came 0.2 ns after the latest others, 3.24 ns at the slow
  # corner against the specification's 3.0 ns (run 14). Such a net is left
  # to the ECO, which judges register clock pins on extracted wires.
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  if {$upstream eq "NULL" || [$upstream getFirstOutput] eq "NULL"
      || ![string match sg13g2_buf_* [[[[$upstream getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  if {$worst > 0.18} {
    lappend slow_nets [list $net $worst]
  }
}
foreach entry $slow_nets {
  lassign $entry net worst
  set groups [srp_clock::split_net $net 2]
  puts [format "srp: %s with a slew of %.3f ns split into %d nets" [$net getName] $worst $groups]
}

# Delay ahead of the ungated register tree
puts "srp: [srp_clock::trim_register_root clkbuf_regs_0_clk_core clk_core] delay buffers taken out ahead of the ungated register tree"

# Delay ahead of late gated branches, where the level asks for it (srp256)
if {$::env(SRP_LATE_BRANCHES)} {
  puts "srp: [srp_clock::untrim_late_branches clk_core 0.12 0.05 4] delay buffers taken out ahead of late branches"
}

# Early leaves
# Routed, the spread of the register arrivals grows by about 0.17 ns over
# this estimate, most of it below the mean: run 18 came out at 0.605 ns
# against the specification's 0.6, its earliest registers 0.33 ns before the
# mean. Leaves whose registers all arrive over 0.17 ns early get a small
# buffer ahead of them.
puts "srp: [srp_clock::delay_earliest clk_core 0.17 2 sg13g2_buf_2 early_leaf] early leaves delayed"

# Arrivals on the built tree
srp_clock::update
set core_pins [srp_clock::register_pins clk_core]
lassign [srp_clock::mean_arrival $core_pins clk_core] core_mean core_min core_max
puts [format "srp: clk_core registers %d, mean %.3f ns, %.3f to %.3f" [llength $core_pins] $core_mean $core_min $core_max]

# SRAM clock pins in groups of facing pairs
# Pins within 150 um of a group's first pin share its leaf buffer, at most 8 of them.
set groups {}
foreach entry $::srp_sram_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] -> x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] gx gy members
    if {abs($x - $gx) + abs($y - $gy) < 150 * $dbu && [llength $members] < 8} {
      lappend members $iterm
      lset groups $index [list $gx $gy $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $iterm]]
  }
}

# One buffered line from the clk_core mux to each group
# The line runs along the spine at the root's x, then along the group's channel,
# with a buffer every 450 um; the first buffer stays at the root, and the
# trim cells go in ahead of it.
# The lines start at the clock mux, ahead of the register tree's root buffer,
# which would add its 0.18 ns to the SRAMs' branch alone (run 11). Their first
# buffers are half size, since five sg13g2_buf_16 inputs on the mux delayed
# every register by 0.3 ns and took the insertion delay to 3.08 ns (run 12).
set root_iterm [[$block findInst u_clock_mux_core.u_cell] findITerm X]
set root_net [$root_iterm getNet]
lassign [$root_iterm getAvgXY] -> root_x root_y
set spacing [expr {450 * $dbu}]
set heads {}
foreach group $groups {
  lassign $group -> -> members
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] -> x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf_x [expr {$sum_x / [llength $members]}]
  set leaf_y [expr {$sum_y / [llength $members]}]
  set rise [expr {abs($leaf_y - $root_y)}]
  set run [expr {abs($leaf_x - $root_x)}]
  set length [expr {$rise + $run}]
  set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]

  set net $root_net
  set head ""
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($leaf_y > $root_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$root_x + ($leaf_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $leaf_y
    }
    set master [expr {$stage == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set buffer [srp_clock::add_buffer $master sram_clock [expr {$x / $dbu}] [expr {$y / $dbu}] $net]
    set net [[$buffer findITerm X] getNet]
    if {$head eq ""} {
      set head $buffer
    }
  }
  foreach iterm $members {
    $iterm connect $net
  }
  lappend heads [list $head $members]
  puts [format "srp: SRAM group of %d pins at (%.0f, %.0f), %d stages over %.0f um" \
    [llength $members] [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}] $stages [expr {double($length) / $dbu}]]
}

# Trim delays: small buffers, since the delay cells' slow edges would break the clock slew limit
proc trim {load_iterm pins clock target prefix} {
  upvar tolerance tolerance
  srp_clock::update
  set now [lindex [srp_clock::mean_arrival $pins $clock] 0]
  set step 0.1
  for {set round 0} {$round < 6 && $target - $now > $tolerance} {incr round} {
    set count [expr {max(1, int(round(($target - $now) / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
      srp_clock::insert_before_load $load_iterm sg13g2_buf_2 $prefix
    }
    srp_clock::update
    set after [lindex [srp_clock::mean_arrival $pins $clock] 0]
    if {$after - $now < 0.005} {
      utl::error FLW 933 "$count buffers in front of $prefix add no delay"
    }
    set step [expr {($after - $now) / $count}]
    set now $after
  }
  return $now
}

# SRAM groups to the register mean less the offset
# The lines load the clock mux, which delays the registers too, so their mean
# is measured again first.
srp_clock::update
set core_mean [lindex [srp_clock::mean_arrival $core_pins clk_core] 0]
puts [format "srp: clk_core registers with the SRAM lines on the mux, mean %.3f ns" $core_mean]
# The lines are trimmed to the register mean less the offset, midway between
# early and late as the skew schedule is judged
set sram_target [expr {$core_mean + $sram_offset}]
set sram_pins {}
foreach entry $heads {
  lassign $entry head members
  set pins {}
  foreach iterm $members {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lappend sram_pins {*}$pins
  set arrival [trim [$head findITerm A] $pins clk_core $sram_target sram_trim]
  puts [format "srp: SRAM group at %.3f ns, planned %.3f" $arrival $sram_target]
}

# A line with no trim is as fast as it can be made, and the bare lines came
# out late: on the placed tree the bank lines reached the SRAMs 0.15 to
# 0.21 ns after the planned offset and the FIFO pair's 1.4 mm line 0.46 ns
# after it, and routed, the group's mean was 0.165 ns late against the
# schedule's tolerance of 0.15 ns (run 15). The registers are then delayed
# instead: one sg13g2_buf_16 at a time goes in after the register root
# buffer, which all registers share and the SRAM lines do not, while that
# brings the group's mean closer to the plan and the latest register stays
# within the specification's 3.0 ns insertion delay, late, as estimated here;
# routed, that figure came 0.04 to 0.12 ns lower (runs 13 and 15).
proc latest_late {pins clock} {
  set latest 0.0
  foreach pin $pins {
    set time [srp_clock::arrival $pin $clock max]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}
set register_root_delay 0
while {$register_root_delay < 3} {
  srp_clock::update
  set core_mean [lindex [srp_clock::mean_arrival $core_pins clk_core] 0]
  set error [expr {[lindex [srp_clock::mean_arrival $sram_pins clk_core] 0] - ($core_mean + $sram_offset)}]
  set latest [latest_late $core_pins clk_core]
  puts [format "srp: SRAM group %+.3f ns from plan, latest register %.3f ns late" $error $latest]
  if {$error <= $tolerance || $latest > 2.95} {
    break
  }
  set buffer [srp_clock::insert_after_driver [$core_root findITerm X] sg13g2_buf_16 register_root_delay]
  srp_clock::update
  set new_mean [lindex [srp_clock::mean_arrival $core_pins clk_core] 0]
  set new_error [expr {[lindex [srp_clock::mean_arrival $sram_pins clk_core] 0] - ($new_mean + $sram_offset)}]
  set new_latest [latest_late $core_pins clk_core]
  if {abs($new_error) >= abs($error) || $new_latest > 3.0} {
    srp_clock::remove_after_driver $buffer
    puts [format "srp: a register root delay would leave the SRAM group %+.3f ns from plan, latest %.3f ns; not kept" $new_error $new_latest]
    break
  }
  incr register_root_delay
  puts [format "srp: register root delay %d in, SRAM group %+.3f ns from plan, latest register %.3f ns late" \
    $register_root_delay $new_error $new_latest]
}

# clk_ring tree to the clk_core register mean, so that shift mode is one domain
set ring_pins [srp_clock::register_pins clk_ring]
set ring_target [expr {[lindex [srp_clock::mean_arrival $core_pins clk_scan] 0] + $ring_offset}]
set arrival [trim [$ring_root findITerm A] $ring_pins clk_scan $ring_target ring_trim]
puts [format "srp: clk_ring registers under clk_scan at %.3f ns, planned %.3f" $arrival $ring_target]

# Reset trees
source $::env(SRP_FLOW)/reset_tree.tcl

# Scan chains by leaf
source $::env(SRP_FLOW)/scan_restitch.tcl

# New cells onto legal sites
detailed_placement

# Constraints against the final mean arrivals, then repair
set ::clock_tree_built 1
read_sdc $::env(SRP_ROOT)/constraints/srp_flow.sdc
srp_clock::update
lassign [srp_clock::mean_arrival $core_pins clk_core] core_mean core_min core_max
puts [format "srp: after legalization, clk_core registers mean %.3f ns, %.3f to %.3f" $core_mean $core_min $core_max]
repair_timing_helper
detailed_placement
