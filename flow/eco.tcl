# Timing and electrical ECO on a routed database, against extracted parasitics

set block_start [clock seconds]
proc elapsed {} {
  format "%.1f min" [expr {([clock seconds] - $::block_start) / 60.0}]
}

# The router writes its markers here, which a clean build has not made yet
file mkdir $::env(REPORTS_DIR)

# Libraries, database and constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SRP_ROOT)/constraints/srp_flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set footprint {}
if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
  set footprint -match_cell_footprint
}

# Extraction
# The kit has one set of extraction rules. The slow corner is read with 12%
# more capacitance than nominal and the fast one with 12% less, as sign-off
# reads them, by scaling the capacitance unit of the extracted SPEF.
define_process_corner -ext_model_index 0 nominal
proc read_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(OBJECTS_DIR)/$name.spef
  write_spef $nominal
  set file [open $nominal]
  set spef [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(OBJECTS_DIR)/${name}_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $scaled
  }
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
    macro_slew [dict size [macro_input_nets]]]
  puts [format "eco %-16s setup %7.3f ns  tns %8.3f ns  hold slow %7.3f ns  fast %7.3f ns  violations: slew %3d  capacitance %2d  fanout %2d  macro nets %2d  (%s)" \
    $label {*}[dict values $::figures] [elapsed]]
}
proc figures_clean {} {
  dict with ::figures {
    expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 && $capacitance == 0 && $fanout == 0 && $macro_slew == 0}
  }
}

# Placement, to find the cells that a round added or changed
proc placement_snapshot {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc destroy_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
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

# Starting figures
read_parasitics eco_start
report_figures start
remove_fillers

# Rounds of repair, placement, routing and extraction
set rounds 3
set setup_margin 0.05
set buffer_cell sg13g2_buf_4
for {set round 1} {$round <= $rounds} {incr round} {
  set places [placement_snapshot]

  # Buffers at the macro pins
  # A long net to a macro pin is limited by its wire resistance at the far
  # end, which a stronger driver does not cure, so a buffer is placed in the
  # channel beside the pins. For a facing pair the middle of the pins lies in
  # the channel, and a single pin gets it 15 um out from its macro's edge.
  global_route -start_incremental
  set macro_buffers 0
  dict for {name loads} [macro_input_nets] {
    set x 0
    set y 0
    foreach pin $loads {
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
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $loads] / $dbu}]
    set y [expr {$y / [llength $loads] / $dbu}]
    if {[llength $loads] == 1} {
      set y [expr {$y + $outward}]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name macro_input_buffer -net_name macro_input
    incr macro_buffers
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
  global_route -end_incremental

  # Repair
  repair_design -slew_margin 20 -cap_margin 10 {*}$footprint -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$footprint -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$footprint -verbose
  set rebuffers 0
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]] && ![dict exists $places [$inst getName]]} {
      incr rebuffers
    }
  }
  puts "eco: $rebuffers new rebuffer cells"
  report_figures "round $round estimated"

  # Legalization of new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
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

  # Wires and guides
  # detailed_route cannot read back the wires of this database. Run on the
  # changed nets alone, it stops with DRT-1010 (a non-orthogonal wire, where
  # a path ends in a wire extension), and with those nets cleared as well it
  # reports some 400,000 shorts and area violations that do not go away.
  # Every signal wire is therefore removed and the design is routed again.
  # The global route is redone too, because the resizer's own incremental
  # routes leave its new nets without guides.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      destroy_wires $net
    }
  }
  puts "eco: $changed cells new or changed ([elapsed])"
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt -verbose

  # Routing and antennas
  route_detailed
  for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    route_detailed
  }

  read_parasitics eco_round$round
  report_figures "round $round"
  if {[figures_clean]} {
    break
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: written ([elapsed])"
