# Macro keep-outs: rows are cut and a placement blockage laid SRP_MACRO_HALO
# around every macro, so that neither the global placer nor the legalizer
# puts a cell there

set block [ord::get_db_block]
set halo [expr {round($::env(SRP_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

cut_rows -halo_width_x $::env(SRP_MACRO_HALO) -halo_width_y $::env(SRP_MACRO_HALO)
