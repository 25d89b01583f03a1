# Database of a netlist case for the macro hold check

foreach lef $::env(MACRO_HOLD_LEFS) {
  read_lef $lef
}
read_verilog $::env(MACRO_HOLD_NETLIST)
link_design srp
write_db $::env(MACRO_HOLD_DB)
