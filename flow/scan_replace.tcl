# Scan flops in place of plain flops, before the power grid exists

scan_replace

# Every scan enable on the scan_en port; the scan inputs are joined into
# chains after the first global placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  incr scan_flops
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  utl::error FLW 921 "[llength $plain_flops] flops have no scan twin, such as [lindex $plain_flops 0]"
}
puts "srp scan: $scan_flops scan flops"
