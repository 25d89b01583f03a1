# Scan chains by location, after the first global placement. Chains 0 to 6
# take the clk_core registers, chain 7 the clk_ring ones. Each chain starts
# at scan_in[N] and ends at scan_out[N], which the RTL ties low until now.

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through gates, buffers and the test clock mux
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {A0 CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Registers by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "clk_core"} {
    lappend core_flops $inst
  } elseif {$root eq "clk_ring"} {
    lappend ring_flops $inst
  } else {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$root', neither clk_core nor clk_ring"
  }
}

# Serpentine order over bands of 40 um, west to east and back
proc serpentine {insts} {
  set band_height [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A register whose data comes from the other clock domain is a synchronizer's
# first stage, and no chain may end on one
proc first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [driver_of $data]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[$source findITerm SCD] eq "NULL"} {
    return 0
  }
  set here [clock_root [[$inst findITerm CLK] getNet]]
  return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $here}]
}

# A register whose reset pin is tied has no known state after reset, so a
# chain that ended on it would leave its scan_out unknown
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} {
    return 1
  }
  set net [$reset getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1
  }
  return [expr {![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc stitch {chain insts} {
  set block [ord::get_db_block]
  # end on the nearest register that has a reset and is no synchronizer's first stage
  set index [expr {[llength $insts] - 1}]
  while {$index > 0 && ([first_stage [lindex $insts $index]] || ![has_reset [lindex $insts $index]])} {
    incr index -1
  }
  set last [lindex $insts $index]
  set insts [concat [lreplace $insts $index $index] [list $last]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst]
  }

  # The chain's end replaces the tie on its scan_out port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set tie [driver_of $tied]
  $port disconnect
  if {$tie ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tied
  }
  $port connect $previous
  puts "srp scan: chain $chain, [llength $insts] flops"
}

set core_flops [serpentine $core_flops]
set chains 7
set length [expr {([llength $core_flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  stitch $chain [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch 7 [serpentine $ring_flops]
