# Placed design at the slow corner in functional mode: counts, area and slack

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(PLACED_DB)

# SRAM timing views of every block master in the design
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
    read_liberty $sram_libs/[$master getName]_slow_1p08V_125C.lib
  }
}

read_sdc $::env(SRP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Counts: ties apart, fill and decap left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set ties 0
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_(fill|decap)_} $name]} {
    continue
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    incr ties
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_s?dfr} $name]} {
      incr flops
    } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
      incr gates
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "srp placed instances $cells (without $ties tie cells, $macros macros, fill and decap)"
puts "srp flops $flops, clock gates $gates"
puts [format "srp cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Slack
puts "srp setup wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.2f [sta::total_negative_slack -max]] ns"
puts "srp hold wns [format %.3f [sta::worst_slack -min]] ns (ideal clocks)"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
