# The ring side's core-reset synchronizer with its first stage never reset, against the frozen node

[tasks]
mutant
bad_case

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang cells.v srp_pkg.sv srp_sync.sv srp_reset_sync.sv srp_clock_gate.sv srp_clock_mux.sv srp_ring_node.sv ring_unit.sv --top ring_unit
hierarchy -top ring_unit
proc
flatten
setundef -zero -init
opt_clean
rename ring_unit gold
copy gold gate
cd gate
mutant: connect -port $driver$u_ring_node.u_core_reset_sync.first ALOAD 1'1
bad_case: script formal_ring_reset_sync_stuck.ys
cd ..
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# scan_en held low and test_mode static, as in functional use
delete -port miter/in_test_mode miter/in_scan_en
setundef -undriven -anyconst miter/w:in_test_mode
setundef -undriven -zero miter/w:in_scan_en

[files]
formal/cells.v
rtl/srp_pkg.sv
rtl/srp_sync.sv
rtl/srp_reset_sync.sv
rtl/srp_clock_mux.sv
rtl/srp_clock_gate.sv
rtl/srp_ring_node.sv
formal/ring_unit.sv
bad_case: tests/cases/formal_ring_reset_sync_stuck.ys
