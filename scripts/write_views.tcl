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

# Port timing as the chip sees it through a model, one figure per port,
# check, clock and data transition. Setup and hold are the constraints at the
# pin against the clock port's edge, late and early the clock-to-output. Both
# count the clock port's own driver, as the chip does. A port whose worst path
# ends on a set_max_delay is bounded, and a figure whose path passes an SRAM
# is marked.
proc port_figures {{names {}} {macro_masters {}}} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    set direction [get_property $port direction]
    foreach side {max min} {
      foreach transition {rise fall} {
        if {$direction eq "input"} {
          set check [expr {$side eq "max" ? "setup" : "hold"}]
          set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 8 -endpoint_path_count 1]
        } else {
          set check [expr {$side eq "max" ? "late" : "early"}]
          set ends [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 8 -endpoint_path_count 1]
        }
        foreach end $ends {
          set clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
          if {$clock in {"" NULL}} {
            continue
          }
          set key "$check [get_name $clock] $name $transition"
          if {[$end is_path_delay]} {
            if {![dict exists $figures $key]} {
              dict set figures $key {bounded 0}
            }
            continue
          }
          set points [get_property $end points]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set path [expr {$arrival - [get_property [lindex $points 0] arrival]}]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          switch $check {
            setup {set value [expr {$path + $margin - $latency}]}
            hold {set value [expr {$latency + $margin - $path}]}
            default {set value $arrival}
          }
          set sram 0
          foreach point $points {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $macro_masters} {
              set sram 1
            }
          }
          set worse [expr {$check eq "early" ? "min" : "max"}]
          if {[dict exists $figures $key] && [lindex [dict get $figures $key] 0] ne "bounded"} {
            set value [tcl::mathfunc::$worse $value [lindex [dict get $figures $key] 0]]
            set sram [expr {$sram || [lindex [dict get $figures $key] 1]}]
          }
          dict set figures $key [list $value $sram]
        }
      }
    }
  }
  return $figures
}

proc write_figures {file figures} {
  set stream [open $file w]
  dict for {key figure} $figures {
    lassign $figure value sram
    if {$value ne "bounded"} {
      set value [format %.4f $value]
    }
    puts $stream "$key $value $sram"
  }
  close $stream
}

# A figures file as {check clock port transition} -> {value sram}
proc read_figures {file} {
  set figures {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 6 || ([lindex $line 4] ne "bounded" && ![string is double -strict [lindex $line 4]])} {
      fail "unreadable line in $file: $line"
    }
    dict set figures [lrange $line 0 3] [lrange $line 4 5]
  }
  close $stream
  if {![dict size $figures]} {
    fail "$file holds no figures"
  }
  return $figures
}

need VIEWS_STEP
set step $::env(VIEWS_STEP)
if {$step ni {layout parasitics flat timing check}} {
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

# One corner's Liberty and the routed database. A macro without a view at
# this corner would be timed as a black box.
proc load_corner {} {
  need {VIEWS_DB VIEWS_LIBS VIEWS_CORNER}
  foreach file $::env(VIEWS_LIBS) {
    read_liberty $file
  }
  read_db $::env(VIEWS_DB)
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![llength [get_lib_cells -quiet [$master getName]]]} {
      fail "[$master getName] has no Liberty view among $::env(VIEWS_LIBS)"
    }
  }
}

# Parasitics of one corner: sign-off's or the flow's SPEF, or an extraction
# where there is none. The kit's extraction rules hold one process corner, so
# the flow's SPEF and an extraction serve every corner.
if {$step eq "parasitics"} {
  need {VIEWS_SPEF VIEWS_FINAL_SPEF}
  load_corner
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
  exit 0
}

# Timing model of one corner. VIEWS_SLEWS gives every input the slew that
# the functional constraints' driving cell makes there, without its delay.
if {$step eq "timing"} {
  need {VIEWS_SDC VIEWS_SLEWS VIEWS_LIBERTY VIEWS_SPEF}
  load_corner
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  read_sdc $::env(VIEWS_SLEWS)
  set_propagated_clock [all_clocks]

  set liberty $::env(VIEWS_LIBERTY)
  write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name [[ord::get_db_block] getName] $liberty
  written $liberty
  exit 0
}

# The block's own port timing at one corner, flat, on the routed database
# with the parasitics of its view, for the check below, and its input slews
if {$step eq "flat"} {
  need {VIEWS_SDC VIEWS_SPEF VIEWS_FIGURES VIEWS_SLEWS}
  load_corner
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # Input slews under the driving cell, for the model
  set stream [open $::env(VIEWS_SLEWS) w]
  puts $stream "# Generated by scripts/write_views.tcl: input slews of [file tail $::env(VIEWS_SDC)] at $::env(VIEWS_CORNER)"
  foreach port [get_ports -filter "direction == input" *] {
    foreach transition {rise fall} {
      puts $stream [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $transition \
        [get_property $port slew_max_$transition] [get_full_name $port]]
    }
  }
  close $stream

  # Register and SRAM clock arrivals, midway between early and late with the
  # SDC's derates, as the port budgets count them
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set macro_masters [lsort -unique $macro_masters]
  dict for {clock pins} [::clock_arrival::latencies $macro_masters] {
    set times [lmap {pin corners} $pins {lindex $corners 1}]
    puts [format "views: %s %s registers %d, mean %.3f ns, earliest %.3f, latest %.3f" $::env(VIEWS_CORNER) \
      $clock [llength $times] [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
  }
  set times {}
  set macro_cells [concat {*}[lmap master $macro_masters {get_cells -filter "ref_name == $master" *}]]
  foreach pin [get_pins -quiet -of_objects $macro_cells -filter "lib_pin_name =~ ?_CLK"] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      lappend times [lindex $corners 1]
    }
  }
  if {[llength $times]} {
    puts [format "views: %s SRAM clock pins %d, mean %.3f ns, earliest %.3f, latest %.3f" $::env(VIEWS_CORNER) \
      [llength $times] [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
  }

  # The model carries no on-chip variation, so neither does the comparison.
  # What the SDC's derates add is reported.
  set derated [port_figures {} $macro_masters]
  unset_timing_derate
  set figures [port_figures {} $macro_masters]
  write_figures $::env(VIEWS_FIGURES) $figures
  puts "views: $::env(VIEWS_CORNER) flat port timing, [dict size $figures] figures in $::env(VIEWS_FIGURES)"
  set largest {}
  dict for {key figure} $figures {
    set value [lindex $figure 0]
    if {$value eq "bounded" || ![dict exists $derated $key] || [lindex [dict get $derated $key] 0] eq "bounded"} {
      continue
    }
    set change [expr {[lindex [dict get $derated $key] 0] - $value}]
    set check [lindex $key 0]
    if {![dict exists $largest $check] || abs($change) > abs([lindex [dict get $largest $check] 0])} {
      dict set largest $check [list $change [join [lrange $key 1 3]]]
    }
  }
  dict for {check entry} $largest {
    puts [format "views: %s the SDC's derates move %s by up to %+.3f ns (%s)" $::env(VIEWS_CORNER) $check {*}$entry]
  }
  exit 0
}

# Model read back in a fresh session with its corner's cells. Its
# clock-to-output arcs are written to VIEWS_FIGURES, and with VIEWS_SLOWER,
# the figures of the next slower corner, every one must be smaller than that
# corner's. Its port timing is then held to the block's flat timing in
# VIEWS_FLAT, within VIEWS_TOLERANCE.
need {VIEWS_LIBERTY VIEWS_LIBS VIEWS_NETLIST VIEWS_PG_NETLIST VIEWS_FIGURES VIEWS_LOAD VIEWS_FLAT VIEWS_TOLERANCE}
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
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

# One instance of the model, every signal pin on a port of its own, outputs
# with the constraints' load
set top [file rootname $::env(VIEWS_FIGURES)].v
set stream [open $top w]
puts $stream "module views_check ();\nendmodule"
close $stream
read_verilog $top
link_design views_check
make_instance model $library/[get_name $cells]
set model_pins {}
set clocks {}
set port_names {}
foreach pin [get_pins model/*] {
  set name [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  dict set model_pins $name $direction
  if {[dict exists $supplies $name]} {
    continue
  }
  set port_name [string map {[ _ ] _} $name]
  dict set port_names $port_name $name
  make_net $port_name
  connect_pin $port_name $pin
  make_port $port_name $direction
  connect_pin $port_name [get_ports $port_name]
  if {[get_property $pin is_register_clock]} {
    create_clock -name $name -period 10 [get_ports $port_name]
    lappend clocks $pin
  } elseif {$direction eq "output"} {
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

# Port timing of the model in the block's surroundings: the constraints'
# driving cell on every input, the clocks too, each port timed against each
# clock from its edge, and the clocks apart
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set data_inputs [get_ports -quiet -filter "direction == input" *]
set data_inputs [lmap port $data_inputs {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
if {[info exists ::env(VIEWS_DRIVER)] && $::env(VIEWS_DRIVER) ne ""} {
  set_driving_cell {*}$::env(VIEWS_DRIVER) [get_ports -filter "direction == input" *]
}
foreach clock [all_clocks] {
  set_input_delay -add_delay 0 -clock $clock $data_inputs
  set_output_delay -add_delay 0 -clock $clock [get_ports -filter "direction == output" *]
}
if {[llength [all_clocks]] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
}
set model_file [file rootname $::env(VIEWS_FIGURES)]_model.txt
write_figures $model_file [port_figures $port_names]
set model [read_figures $model_file]
set flat [read_figures $::env(VIEWS_FLAT)]

# Every arc against the flat figure of the same port, check, clock and edge
set tolerance $::env(VIEWS_TOLERANCE)
set compared 0
set bounded {}
set through_sram 0
set over 0
set largest {}
dict for {key figure} $flat {
  lassign $figure value sram
  if {$value eq "bounded"} {
    lappend bounded [lindex $key 2]
    continue
  }
  if {![dict exists $model $key] || [lindex [dict get $model $key] 0] eq "bounded"} {
    fail "$liberty has no arc for $key, which the block times"
  }
  set difference [expr {[lindex [dict get $model $key] 0] - $value}]
  set check [lindex $key 0]
  if {![dict exists $largest $check] || abs($difference) > abs([lindex [dict get $largest $check] 0])} {
    dict set largest $check [list $difference $key $sram]
  }
  if {abs($difference) > $tolerance} {
    puts [format "views: %s is %.3f ns in the model and %.3f ns flat" [join $key] [lindex [dict get $model $key] 0] $value]
    incr over
  }
  incr through_sram $sram
  incr compared
}
dict for {key figure} $model {
  if {![dict exists $flat $key]} {
    fail "$liberty has an arc for $key, which the block does not time"
  }
}
foreach check {setup hold late early} {
  if {![dict exists $largest $check]} {
    fail "no $check figure was compared"
  }
  lassign [dict get $largest $check] difference key sram
  puts [format "views: largest %s difference %+.3f ns (%s)%s" $check $difference [join [lrange $key 1 3]] \
    [expr {$sram ? ", an estimate through the SRAM's model" : ""}]]
}
set worst [lindex [lsort -real -decreasing -index 0 [lmap {check entry} $largest {list [expr {abs([lindex $entry 0])}] $check}]] 0]
puts [format "views: %d figures compared, %d through an SRAM; %d ports bounded by set_max_delay in the block, not compared (%s)" \
  $compared $through_sram [llength [lsort -unique $bounded]] [join [lsort -unique $bounded] ", "]]
if {$over} {
  fail "$over figures of $liberty differ from the flat timing by more than $tolerance ns"
}
puts [format "views: every figure of %s is within %.3f ns of the flat timing, largest %.3f ns (%s)" $liberty $tolerance {*}$worst]

