# Hand-off views of a routed srp database, one step a session

proc fail {message} {
  puts "views: FAIL: $message"
  exit 1
}

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file was not written"
  }
  puts "views: wrote $file ([file size $file] bytes)"
}

need VIEWS_STEP
set step $::env(VIEWS_STEP)
if {$step ni {layout timing check}} {
  fail "unknown step $step"
}

# Abstract and netlists
if {$step eq "layout"} {
  need {VIEWS_DB VIEWS_LEF VIEWS_NETLIST VIEWS_PG_NETLIST}
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]

  set lef $::env(VIEWS_LEF)
  write_abstract_lef -bloat_occupied_layers $lef
  written $lef

  write_verilog $::env(VIEWS_NETLIST)
  written $::env(VIEWS_NETLIST)
  write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
  written $::env(VIEWS_PG_NETLIST)

  # Abstract read back against the layout
  read_lef -library $lef
  set library [[ord::get_db] findLib [file rootname [file tail $lef]]]
  if {$library eq "NULL" || [set master [$library findMaster [$block getName]]] eq "NULL"} {
    fail "$lef holds no macro [$block getName]"
  }
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set width [$die dx]
  set height [$die dy]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "abstract outline [$master getWidth] x [$master getHeight] differs from the die, $width x $height"
  }

  # Signal pins exactly as placed, on the die edge; supplies on the same layers
  set top_level 0
  set pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "pin $name is missing from the abstract"
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
        lappend placed [list [$layer getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
          [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
      }
    }
    set drawn {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $placed] || ![llength $drawn]} {
      fail "pin $name has no shape in the layout or in the abstract"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[lsort -unique [lmap shape $drawn {lindex $shape 0}]] ne [lsort -unique [lmap shape $placed {lindex $shape 0}]]} {
        fail "supply pin $name is on other layers in the abstract"
      }
      continue
    }
    if {[lsort $drawn] ne [lsort $placed]} {
      fail "pin $name differs from the layout: $drawn against $placed"
    }
    foreach shape $drawn {
      lassign $shape layer x_min y_min x_max y_max
      if {$x_min > 0 && $y_min > 0 && $x_max < $width && $y_max < $height} {
        fail "pin $name does not reach the outline ($shape)"
      }
    }
    incr pins
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    fail "the abstract has [llength [$master getMTerms]] pins, the layout [llength [$block getBTerms]]"
  }

  # Every routing layer up to the highest pin layer is blocked over the whole
  # outline, and every layer above it is left to the chip
  set blocked {}
  set obstructed {}
  foreach box [$master getObstructions] {
    set name [[$box getTechLayer] getName]
    dict set obstructed $name 1
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      dict set blocked $name 1
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    if {[$layer getRoutingLevel] <= $top_level && ![dict exists $blocked $name]} {
      fail "$name is not blocked over the outline"
    }
    if {[$layer getRoutingLevel] > $top_level && [dict exists $obstructed $name]} {
      fail "$name is above the block's pins but obstructed"
    }
  }
  puts "views: abstract has $pins signal pins as placed and blocks [dict keys $blocked]"
  exit 0
}

# Timing model and parasitics of one corner
if {$step eq "timing"} {
  need {VIEWS_DB VIEWS_LIBS VIEWS_SDC VIEWS_CORNER VIEWS_LIBERTY VIEWS_SPEF VIEWS_FINAL_SPEF}
  foreach file $::env(VIEWS_LIBS) {
    read_liberty $file
  }
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]

  # A macro without a view at this corner would be timed as a black box
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![llength [get_lib_cells -quiet [$master getName]]]} {
      fail "[$master getName] has no Liberty view among $::env(VIEWS_LIBS)"
    }
  }

  # Parasitics: the flow's own SPEF, or an extraction where it has none.
  # The kit's extraction rules hold one process corner, so every corner gets
  # the same parasitics.
  set spef $::env(VIEWS_SPEF)
  if {[file exists $::env(VIEWS_FINAL_SPEF)]} {
    file copy -force $::env(VIEWS_FINAL_SPEF) $spef
    file mtime $spef [clock seconds]
  } else {
    need VIEWS_RCX_RULES
    puts "views: $::env(VIEWS_FINAL_SPEF) is missing, extracting"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    write_spef $spef
  }
  written $spef
  read_spef $spef

  # Every net with a load must be annotated; unused macro outputs and the
  # tree's dummy loads drive nothing and have no parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      puts "views: not annotated: $name"
      incr missing
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation summary from report_parasitic_annotation"
  }
  if {$missing} {
    fail "$missing loaded nets have no parasitics in $spef"
  }
  puts "views: parasitics on every loaded net ($unannotated drivers without a load)"

  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  set liberty $::env(VIEWS_LIBERTY)
  write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name [$block getName] $liberty
  written $liberty

  # The block's own clock-to-output, to compare with the model's arcs
  foreach port {out_valid ring_out_data[0]} {
    foreach side {max min} {
      set path [find_timing_paths -to [get_ports $port] -path_delay $side]
      if {$path eq ""} {
        fail "no $side path to $port"
      }
      puts [format "views: %s block arrival at %s %s %.3f ns" $::env(VIEWS_CORNER) $port $side \
        [sta::time_sta_ui [$path data_arrival_time]]]
    }
  }
  exit 0
}

# Model read back in a fresh session. Its clock-to-output arcs are written
# to VIEWS_FIGURES, and with VIEWS_SLOWER, the figures of the next slower
# corner, every one must be smaller than that corner's.
need {VIEWS_LIBERTY VIEWS_NETLIST VIEWS_PG_NETLIST VIEWS_FIGURES VIEWS_LOAD}
set liberty $::env(VIEWS_LIBERTY)
read_liberty $liberty
set library [file rootname [file tail $liberty]]
if {![llength [get_libs -quiet $library]]} {
  fail "$liberty holds no library $library"
}

# Ports of a netlist, bit by bit, with their directions
proc netlist_ports {file} {
  set ports {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction left right name]} {
      if {$left eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[dict size $ports] && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $stream
  return $ports
}

# Same pins as the netlist, with VDD and VSS as plain inputs
set signals [netlist_ports $::env(VIEWS_NETLIST)]
set supplies [dict filter [netlist_ports $::env(VIEWS_PG_NETLIST)] script {name direction} {expr {![dict exists $signals $name]}}]
if {![dict size $signals] || ![dict size $supplies]} {
  fail "no ports found in $::env(VIEWS_NETLIST) or no supplies in $::env(VIEWS_PG_NETLIST)"
}
set cells [get_lib_cells -quiet $library/*]
if {[llength $cells] != 1} {
  fail "$liberty holds [llength $cells] cells, not one"
}

# One instance of the model, every output on a port with the constraints' load
set top [file rootname $::env(VIEWS_FIGURES)].v
set stream [open $top w]
puts $stream "module views_check ();\nendmodule"
close $stream
read_verilog $top
link_design views_check
make_instance model $library/[get_name $cells]
set model_pins {}
set clocks {}
foreach pin [get_pins model/*] {
  set name [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  dict set model_pins $name $direction
  if {[get_property $pin is_register_clock]} {
    create_clock -name $name -period 10 $pin
    lappend clocks $pin
  } elseif {$direction eq "output"} {
    set port_name [string map {[ _ ] _} $name]
    make_net $port_name
    connect_pin $port_name $pin
    make_port $port_name output
    connect_pin $port_name [get_ports $port_name]
    set_load $::env(VIEWS_LOAD) [get_ports $port_name]
  }
}

dict for {name direction} $signals {
  if {![dict exists $model_pins $name]} {
    fail "$liberty lacks port $name"
  }
  if {[dict get $model_pins $name] ne $direction} {
    fail "$name is an $direction in the netlist and an [dict get $model_pins $name] in $liberty"
  }
}
foreach name [dict keys $model_pins] {
  if {![dict exists $signals $name] && ![dict exists $supplies $name]} {
    fail "$liberty has a port $name that the netlist lacks"
  }
}
if {![llength $clocks]} {
  fail "$liberty has no clock pin"
}
set_propagated_clock [all_clocks]

set figures {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells model]]] {
  set from [get_property $edge from_pin]
  set to [get_property $edge to_pin]
  if {$from ni $clocks || [get_property $to direction] ne "output"} {
    continue
  }
  foreach transition {rise fall} {
    dict set figures "[get_property $from lib_pin_name] [get_property $to lib_pin_name] $transition" \
      [get_property $edge delay_max_$transition]
  }
}
if {![dict size $figures]} {
  fail "$liberty has no clock-to-output arc"
}
set stream [open $::env(VIEWS_FIGURES) w]
dict for {arc delay} $figures {
  puts $stream "$arc $delay"
}
close $stream
puts "views: $liberty reads back with [dict size $model_pins] pins and [dict size $figures] clock-to-output arcs"

# Figures of the next slower corner, and the two outputs that go in the log
set slower {}
if {[info exists ::env(VIEWS_SLOWER)] && $::env(VIEWS_SLOWER) ne ""} {
  set stream [open $::env(VIEWS_SLOWER)]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      fail "unreadable line in $::env(VIEWS_SLOWER): $line"
    }
    dict set slower [join [lrange $line 0 2]] [lindex $line 3]
  }
  close $stream
  if {[lsort [dict keys $slower]] ne [lsort [dict keys $figures]]} {
    fail "the arcs of $liberty differ from those in $::env(VIEWS_SLOWER)"
  }
}
foreach arc {{clk_core out_valid rise} {clk_ring ring_out_data[0] rise}} {
  if {![dict exists $figures $arc]} {
    fail "$liberty has no arc $arc"
  }
  set line [format "views: %s %.3f ns" $arc [dict get $figures $arc]]
  if {[dict size $slower]} {
    append line [format ", %.3f ns at the slower corner" [dict get $slower $arc]]
  }
  puts $line
}

if {[dict size $slower]} {
  set longer 0
  dict for {arc delay} $figures {
    if {$delay >= [dict get $slower $arc]} {
      puts "views: $arc is [format %.3f $delay] ns, not under [format %.3f [dict get $slower $arc]] ns"
      incr longer
    }
  }
  if {$longer} {
    fail "$longer clock-to-output arcs of $liberty are not shorter than at the slower corner"
  }
  puts "views: every clock-to-output arc is shorter than at the slower corner"
}
