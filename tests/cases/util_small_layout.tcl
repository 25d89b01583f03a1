# Floorplan of util_small_synth.v for the utilization report's failing case

foreach lef $::env(UTIL_LEFS) {
  read_lef $lef
}
read_verilog $::env(UTIL_CASE_NETLIST)
link_design srp
initialize_floorplan -die_area {0 0 60 57.6} -core_area {9.6 11.34 49.6 49.14} -site CoreSite
write_db $::env(UTIL_CASE_DB)
