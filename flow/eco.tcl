# Timing and electrical ECO on a routed database, against extracted parasitics

set block_start [clock seconds]
proc elapsed {} {
  format "%.1f min" [expr {([clock seconds] - $::block_start) / 60.0}]
}

# Each session does one step, named by ECO_STEP (see flow/eco.mk):
#   measure  extracts ECO_INPUT at both corners, reports it and judges the round
#   repair   repairs ECO_INPUT against the last extraction and routes the changes
#   fill     fills ECO_INPUT and writes it as the variant's 6_1_fill
set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR) $::env(OBJECTS_DIR) $::env(LOG_DIR)

# Libraries, database and constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SRP_ROOT)/constraints/srp_flow.sdc
set_propagated_clock [all_clocks]

# Misses are counted against the block's 1.5 ns data transition limit in
# srp_flow.sdc, the one that sign-off judges. Drivers are sized or buffered
# below, not rebuffered by repair_design: a round that rebuffered to 1.5 ns
# put in 371 cells whose nets, estimated from placement, cost 0.3 ns of setup
# once routed (run 12).
source $::env(SRP_FLOW)/eco_clock.tcl
source $::env(SRP_FLOW)/clock_procs.tcl
set srp_clock::serial [expr {1000 * ($round eq "final" ? 0 : $round)}]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(SRP_FLOW)/route_capacity.tcl
set_dont_use $::env(DONT_USE_CELLS)
set footprint {}
if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
  set footprint -match_cell_footprint
}

# Fill
if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco: [file tail $::env(ECO_INPUT)] filled and written ([elapsed])"
  exit
}

# Macro input nets
# The macro's input slew limit is 0.595 ns at the slow corner but 0.476 ns at
# the typical one, which is not loaded here. Slews only fall from slow to
# typical, so every macro input is held to 0.476 ns at the slow corner.
set macro_slew_limit 0.476
set macro_masters {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
proc macro_input_nets {} {
  set pins [dict create]
  set over [dict create]
  foreach master $::macro_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict lappend pins [$net getName] $pin
      if {[get_property $pin slew_max] > $::macro_slew_limit} {
        dict set over [$net getName] 1
      }
    }
  }
  dict filter $pins script {name loads} {dict exists $over $name}
}
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock nets whose register clock pins see more than 0.18 ns at the slow
# corner. The specification's limit is 150 ps at the typical corner, which
# is not loaded here. Where a pin's edge is made by a long wire rather than
# by its driver, the typical slew is 0.83 of the slow one (run 13: 159.1 ps
# at typical, 192.7 ps at slow, on a register 270 um from the buffer of a
# gated branch's tree level), so 150 ps is 0.18 ns at slow. 0.2 ns left that
# pin unrepaired (run 13). 0.15 ns took in the far ends of long leaf nets,
# the latest registers of the tree, and mending those made them 0.2 ns
# later and the skew 0.657 ns (run 16's third ECO version); in run 13's
# sign-off such registers read 102 to 127 ps at the typical corner, and in
# run 16 they read 0.162 to 0.175 ns at slow on the ECO's extraction.
set clock_slew_limit 0.18
proc slow_clock_nets {} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Spread of the clk_core registers' arrivals at the slow corner, midway
# between early and late as the project's clock report measures it. The
# specification holds skew within a domain to 0.6 ns, so a round is rejected
# that widens it by more than 0.01 ns to over 0.58 ns.
set skew_limit 0.58
proc register_skew {} {
  set times {}
  foreach pin [srp_eco_clock::registers clk_core] {
    set time [srp_eco_clock::midway $pin clk_core]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::error FLW 942 "clk_core reaches no register"
  }
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# Worst hold slack at the macros' data, address and control inputs over
# both corners. The project's macro-hold check holds them to the schedule's
# tolerance (HOLD_SLACK_MARGIN), and in srp256's run 24 a round that left the
# design's hold at +0.117 ns counted as clean while one macro input missed
# that margin at the fast corner.
proc macro_hold {} {
  set worst 1e9
  foreach master $::macro_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Largest distance of a scheduled group's mean from its plan at the slow
# corner: the SRAM group against the clk_core register mean, and the clk_ring
# registers under clk_scan against the clk_core registers' mean
proc schedule_error {} {
  set core_pins [srp_eco_clock::registers clk_core]
  set sram_pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {A_CLK B_CLK} {
        lappend sram_pins [srp_eco_clock::sta_pin [$inst findITerm $name]]
      }
    }
  }
  set sram_error [expr {[srp_eco_clock::mean $sram_pins clk_core] - [srp_eco_clock::mean $core_pins clk_core]
                        - $srp_eco_clock::sram_offset}]
  set ring_error [expr {[srp_eco_clock::mean [srp_eco_clock::registers clk_ring] clk_scan]
                        - [srp_eco_clock::mean $core_pins clk_scan] - $srp_eco_clock::ring_offset}]
  expr {max(abs($sram_error), abs($ring_error))}
}

# Figures
proc report_figures {label} {
  set fanout 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [signal_loads $net]] > 8} {
      incr fanout
    }
  }
  set ::figures [dict create \
    setup [sta::worst_slack -max -corner slow] \
    tns [sta::total_negative_slack -max -corner slow] \
    hold_slow [sta::worst_slack -min -corner slow] \
    hold_fast [sta::worst_slack -min -corner fast] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout $fanout \
    macro_slew [dict size [macro_input_nets]] \
    schedule [srp_eco_clock::trim_schedule 0] \
    clock_slew [llength [slow_clock_nets]] \
    skew [register_skew] \
    macro_hold [macro_hold] \
    schedule_error [schedule_error]]
  puts [format "eco %-16s setup %7.3f ns  tns %8.3f ns  hold slow %7.3f ns  fast %7.3f ns  violations: slew %3d  capacitance %2d  fanout %2d  macro nets %2d  clock groups off %d  slow clock nets %d  skew %.3f ns  macro hold %.3f ns  schedule %.3f ns  (%s)" \
    $label {*}[dict values $::figures] [elapsed]]
}
proc figures_clean {figures} {
  dict with figures {
    expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 && $capacitance == 0 && $fanout == 0 && $macro_slew == 0 && $schedule == 0 && $clock_slew == 0
          && $macro_hold >= $::env(HOLD_SLACK_MARGIN)}
  }
}

# Parasitics of round N's result are kept as eco_N_slow.spef and eco_N_fast.spef,
# its figures and verdict as 6_0_eco_N.figures and .verdict
proc parasitics_file {round corner} {
  return $::env(OBJECTS_DIR)/eco_${round}_$corner.spef
}
proc figures_file {round} {
  return $::env(REPORTS_DIR)/6_0_eco_$round.figures
}

# Extraction
# extract_parasitics rewrites every wire of the block in memory (it orders
# them into paths and drops the router's patches), and detailed_route cannot
# read such wires back (DRT-1010, a non-orthogonal wire where a path ends in
# a wire extension). A database is therefore extracted only in a session of
# its own, which never writes it, and the repair reads the SPEF files.
if {$step eq "measure"} {
  # Via resistance as sign-off sets it for extraction, in ohms
  foreach {via resistance} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$resistance / [sta::resistance_ui_sta 1.0]}]
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal $::env(OBJECTS_DIR)/eco_${round}_nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set spef [read $file]
  close $file

  # The kit has one set of extraction rules. The slow corner is read with 12%
  # more capacitance than nominal and the fast one with 12% less, as sign-off
  # reads them, by scaling the capacitance unit of the SPEF. The slow corner
  # takes 2% more on top: a net the ECO read under its driver's 300 fF limit
  # came out at 300.4 fF in sign-off (run 18).
  foreach {corner scale} {slow 1.14 fast 0.88} {
    set file [open [parasitics_file $round $corner] w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner [parasitics_file $round $corner]
  }
  file delete $nominal
  if {$round == 0} {
    report_figures input
  } else {
    report_figures "round $round"
  }
  set file [open [figures_file $round] w]
  puts $file $::figures
  close $file

  # Verdict
  # A round is kept only if no class got worse than in its input: setup and
  # hold slack (a slack that stays met does not count as worse), the macro
  # inputs' hold below the margin, the counts of slew, capacitance, fanout,
  # macro-pin slew and clock-pin slew misses, and the skew schedule's groups.
  set verdict keep
  if {$round > 0} {
    set file [open [figures_file [expr {$round - 1}]]]
    set before [read $file]
    close $file
    set worse {}
    foreach class {setup hold_slow hold_fast} {
      set old [dict get $before $class]
      set new [dict get $::figures $class]
      if {$new < 0 && $new < $old - 0.0005} {
        lappend worse $class
      }
    }
    if {[dict exists $before macro_hold]} {
      set old [dict get $before macro_hold]
      set new [dict get $::figures macro_hold]
      if {$new < $::env(HOLD_SLACK_MARGIN) && $new < $old - 0.0005} {
        lappend worse macro_hold
      }
    }
    foreach class {slew capacitance fanout macro_slew clock_slew} {
      if {[dict exists $before $class] && [dict get $::figures $class] > [dict get $before $class]} {
        lappend worse $class
      }
    }
    # The count of groups off their trim target (0.05 ns) does not reject a
    # round: in run 26 a round that brought the macro inputs' hold from 0.117
    # to 0.152 ns was rejected because the clk_ring root drifted from 0.049
    # to 0.054 ns off its plan. A group mean that moves past 0.1 ns from its
    # plan, two thirds of the schedule's tolerance, does.
    if {[dict exists $before schedule_error]} {
      set error [dict get $::figures schedule_error]
      if {$error > 0.1 && $error > [dict get $before schedule_error] + 0.005} {
        lappend worse schedule_error
      }
    }
    set skew [dict get $::figures skew]
    if {[dict exists $before skew] && $skew > [dict get $before skew] + 0.01 && $skew > $::skew_limit} {
      lappend worse skew
    }
    if {[llength $worse] > 0} {
      set verdict reject
      puts "eco: round $round is rejected, worse in: [join $worse {, }]"
    }
  }
  if {$verdict eq "keep" && [figures_clean $::figures]} {
    set verdict clean
  }
  set file [open $::env(REPORTS_DIR)/6_0_eco_$round.verdict w]
  puts $file $verdict
  close $file
  puts "eco: round $round verdict $verdict ([elapsed])"
  exit
}

# Repair from here on
foreach corner {slow fast} {
  read_spef -corner $corner [parasitics_file [expr {$round - 1}] $corner]
}
report_figures "round [expr {$round - 1}]"

# Placement and connectivity, to find what a round changed
proc placement_snapshot {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_snapshot {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc destroy_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Wires of changed nets
# A net loses its wires when a pin was added to it or taken off, or when a
# cell on it is new, moved, flipped or swapped for another master. Every
# other net keeps its detailed route, but for the clock pins' wires of double
# width, which are routed again each time. The router's incremental pass took
# pieces off them wherever it rerouted nearby, with no error, and left them
# open (run 19); routed afresh, they came out whole.
proc destroy_changed_wires {places pins} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set names {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      lappend names $inst/[[$iterm getMTerm] getName]
      if {[dict exists $changed $inst]} {
        set moved 1
      }
    }
    set rule [$net getNonDefaultRule]
    set pin_wire [expr {$rule ne "NULL" && [$rule getName] eq "srp_clock_pin"}]
    if {$moved || $pin_wire || ![dict exists $pins $name] || [dict get $pins $name] ne [lsort $names]} {
      if {[$net getWire] ne "NULL"} {
        destroy_wires $net
        incr count
      }
    }
  }
  puts "eco: [dict size $changed] cells new or changed, wires of $count nets removed ([elapsed])"
}

# Legalization of new and resized cells only
proc legalize {places} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Global route of the changed nets
# global_route -end_incremental routes the nets that the edits since
# -start_incremental touched; a net without wires must then have guides.
proc route_global_changes {} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
  set missing 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [$net getBTermCount] > 1} {
      puts "eco: net [$net getName] has neither wires nor guides"
      incr missing
    }
  }
  if {$missing > 0} {
    error "ECO: $missing nets have no global route"
  }
}

# Detailed routing
proc route_detailed {} {
  tee -variable output [list detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1]
  if {![design_is_routed -verbose]} {
    error "ECO: nets are left unrouted"
  }
  set violations unknown
  regexp {.*Number of violations = (\d+)} $output -> violations
  puts "eco: detailed route ends with $violations violations ([elapsed])"
}

# Antenna diodes
# A diode is placed by hand beside each gate that check_antennas reports, and
# its net is routed again. A gate that still fails with a diode beside it
# (the diode can land on a different branch of the net) gets a buffer in
# front of it instead, whose input gate is three times the area of a flop's
# data input.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode_master $master
    }
  }
}
set diode_count 0
set diode_pins [dict create]
set antenna_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
proc antenna_pins {} {
  set report $::env(REPORTS_DIR)/6_eco_antennas.rpt
  if {[check_antennas -report_file $report] == 0} {
    return {}
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst mterm]} {
      set pin [list $inst $mterm]
    } elseif {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
      lappend pins $pin
      set pin ""
    }
  }
  return $pins
}
proc insert_diodes {pins} {
  foreach entry $pins {
    lassign $entry name mterm
    set inst [$::block findInst $name]
    set iterm [$inst findITerm $mterm]
    set net [$iterm getNet]
    if {[dict exists $::diode_pins $name/$mterm]} {
      incr ::diode_count
      set buffer [odb::dbInst_create $::block $::antenna_buffer_master eco_${::round}_antenna_buffer_$::diode_count]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set gate_net [odb::dbNet_create $::block eco_${::round}_antenna_net_$::diode_count]
      $iterm disconnect
      $iterm connect $gate_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $gate_net
      continue
    }
    dict set ::diode_pins $name/$mterm 1
    set diode [odb::dbInst_create $::block $::diode_master eco_${::round}_antenna_diode_[incr ::diode_count]]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    foreach diode_iterm [$diode getITerms] {
      if {[$diode_iterm getIoType] eq "INPUT"} {
        $diode_iterm connect $net
      }
    }
  }
  puts "eco: [llength $pins] antenna diodes or buffers"
}

remove_fillers
set places [placement_snapshot]
set pins [net_snapshot]
set setup_margin 0.15
set buffer_cell sg13g2_buf_4

# Nets that the repair changes are estimated from placement, while the others
# keep their extracted parasitics. The global router follows the edits
# through its incremental mode and routes only the nets that they touch.
est::set_parasitics_src placement
global_route -start_incremental

# Skew schedule on the extracted clock tree
puts "eco: [srp_eco_clock::trim_schedule] clock groups trimmed"

# Buffers at the macro pins
# A long net to a macro pin is limited by its wire resistance at the far
# end, which a stronger driver does not cure, so a buffer is placed in the
# channel beside the pins. For a facing pair the middle of the pins lies in
# the channel, and a single pin gets it 15 um out from its macro's edge. A
# net that reaches several pairs gets a buffer at each: one buffer between
# two pairs left A_ADDR[0] of banks 4 and 5 at 0.638 ns against 0.595
# (run 18), and took three rounds in run 16.
set macro_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {name loads} [macro_input_nets] {
  set groups {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> px py
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($px - $gx) + abs($py - $gy) < 200 * $dbu} {
        lappend members $pin
        lset groups $index [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $px $py [list $pin]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set x 0
    set y 0
    foreach pin $members {
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set macro [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box yMin] > ([$macro yMin] + [$macro yMax]) / 2} {
        set outward 15
      } else {
        set outward -15
      }
    }
    set x [expr {$x / [llength $members] / $dbu}]
    set y [expr {$y / [llength $members] / $dbu}]
    if {[llength $members] == 1} {
      set y [expr {$y + $outward}]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $members -location [list $x $y] \
      -buffer_name macro_input_buffer -net_name macro_input
    incr macro_buffers
  }
}
puts "eco: $macro_buffers buffers at macro pins"

# Clock nets over the fanout limit
# The tree builder left a clock buffer with 16 loads against the kit's
# limit of 8. A copy of the buffer on the same input takes the half of the
# loads that lies farthest from it, so both halves keep their delay.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [signal_loads $net]
  if {$driver eq "NULL" || [llength $loads] <= 8} {
    continue
  }
  set source [$driver getInst]
  set copy [odb::dbInst_create $block [$source getMaster] [$source getName]_split]
  $copy setLocation {*}[$source getLocation]
  $copy setOrient [$source getOrient]
  $copy setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block [$net getName]_split]
  $split_net setSigType CLOCK
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $split_net
  set origin [$source getLocation]
  set ordered {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend ordered [list [expr {abs([$box xMin] - [lindex $origin 0]) + abs([$box yMin] - [lindex $origin 1])}] $iterm]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ordered] 0 [expr {[llength $loads] / 2 - 1}]] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $split_net
  }
  puts "eco: [$net getName] split into two nets of [expr {[llength $loads] - [llength $loads] / 2}] and [expr {[llength $loads] / 2}] loads"
}

# Register clock pins over the slew target
# Each gets a copy of its net's buffer beside it, on that buffer's input, so
# that it keeps the number of stages from the root; where the net above has
# 8 loads already, or the driver is no buffer, it gets a leaf buffer in front
# instead. Sharing a net between two copies of its buffer moved whole
# subtrees (run 14: skew 0.709 ns) and once made a ninth load on the net
# above (run 15); a leaf buffer in front of each of 7 pins made them a stage
# later and the midway skew 0.690 ns (run 16's first ECO).
set slow_registers 0
set dbu [$block getDbUnitsPerMicron]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  set parent NULL
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  if {$parent ne "NULL" && [llength [srp_clock::loads $parent]] < 8} {
    lassign [$iterm getAvgXY] -> x y
    set copy [srp_clock::add_buffer [[[$driver getInst] getMaster] getName] eco_${round}_slow_register \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $parent]
    $iterm disconnect
    $iterm connect [[$copy findITerm X] getNet]
    puts "eco: [[$iterm getInst] getName] gets a copy of [[$driver getInst] getName]"
  } else {
    srp_clock::insert_before_load $iterm sg13g2_buf_4 eco_${round}_slow_register
    puts "eco: [[$iterm getInst] getName] gets a leaf buffer"
  }
  incr slow_registers
}
puts "eco: $slow_registers register clock pins over the slew target mended"

# Drivers over the slew or capacitance limit, one size up
# repair_design is not run here: it counts antenna diodes as fanout, which
# sign-off does not, and buffered such nets with sg13g2_buf_1, which cost
# 0.6 ns of setup on a coverage path (run 12). The macro inputs and clock
# nets are mended above, so what is left is sized.
set report $::env(OBJECTS_DIR)/eco_${round}_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set file [open $report]
set drivers [dict create]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {$driver ne ""} {
    dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] $driver
  }
}
close $file
# Instances go by their database names, which escape the brackets that
# OpenSTA's names leave plain (run 16 stopped on such a name here)
proc size_up {name reason} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: $name is $reason and is not in the database"
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family size] || [$inst isFixed]} {
    puts "eco: $name ($master) is $reason and is not sized"
    return 0
  }
  foreach next {2 4 8 16} {
    if {$next > $size && [[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster ${family}_$next]
      return 1
    }
  }
  puts "eco: $name ($master) is $reason and has no larger size"
  return 0
}
set sized 0
set unsized {}
foreach name [dict keys $drivers] {
  if {[size_up $name "over a limit"]} {
    incr sized
  } else {
    lappend unsized $name
  }
}
puts "eco: $sized drivers sized up for slew or capacitance"

# Drivers with no larger size get a buffer beside them
# Gates such as sg13g2_xnor2_1 and sg13g2_a22oi_1 come in one size, and on
# a long net they gave edges of 1.67 to 1.86 ns (run 21). An sg13g2_buf_4
# next to the output takes the net over and leaves the gate a short one.
set buffered 0
foreach name $unsized {
  set inst [$block findInst $name]
  set driver [dict get $drivers $name]
  if {$inst eq "NULL" || [$inst isFixed] || [llength $driver] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_buffer -net_name slew_net
  incr buffered
}
puts "eco: $buffered drivers with no larger size buffered for slew or capacitance"

# Drivers of slow edges on paths short of the setup margin, one size up
# Setup repair is not run (see below), and the misses that routing leaves are
# weak cells on long nets (run 12: an sg13g2_buf_1 with a 2.2 ns edge on
# 351 fF on the path into max_age).
set drivers [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 0.6} {
      dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
}
set sized 0
foreach name [dict keys $drivers] {
  incr sized [size_up $name "slow on a setup path"]
}
puts "eco: $sized drivers sized up on setup paths"

# Hold repair
# No setup repair: the flow stages close setup (run 12), and setup repair
# here stopped in the global router's callback on a net whose pins had no
# route segment (GRT-0703). Hold repair, which the macro inputs need at the
# fast corner, is kept; if it stops the same way, the round goes on with
# what it did, and the measurement judges the result.
if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $::env(SRP_ECO_HOLD_MARGIN) {*}$footprint -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
report_figures "round $round estimated"

# Legalization and routing of the changes
legalize $places
destroy_changed_wires $places $pins
route_global_changes
route_detailed

# Antennas
for {set pass 1} {$pass <= 3} {incr pass} {
  set violations [antenna_pins]
  if {[llength $violations] == 0} {
    break
  }
  set places [placement_snapshot]
  set pins [net_snapshot]
  global_route -start_incremental
  insert_diodes $violations
  legalize $places
  destroy_changed_wires $places $pins
  route_global_changes
  route_detailed
}
puts "eco: [check_antennas] nets with antenna violations"

write_db $::env(RESULTS_DIR)/6_0_eco_$round.odb
puts "eco: round $round written ([elapsed])"
