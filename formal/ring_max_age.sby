# The core's MAX_AGE copy stays within its limit for any ring-side bits, and follows a write or a
# ring reset in a fixed number of clk_core cycles

[tasks]
limit: free
limit_256: free periods_256
latency
latency_256: periods_256
bad_case: limit free

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
limit: read_slang cells.v srp_pkg.sv srp_sync.sv srp_reset_sync.sv srp_clock_gate.sv srp_clock_mux.sv srp_ring_node.sv ring_unit.sv ring_max_age.sv --top ring_unit
limit_256: read_slang -D SRP_PERIODS=256 cells.v srp_pkg.sv srp_sync.sv srp_reset_sync.sv srp_clock_gate.sv srp_clock_mux.sv srp_ring_node.sv ring_unit.sv ring_max_age.sv --top ring_unit
latency: read_slang -D WRITE_CHECK cells.v srp_pkg.sv srp_sync.sv srp_reset_sync.sv srp_clock_gate.sv srp_clock_mux.sv srp_ring_node.sv ring_unit.sv ring_max_age.sv --top ring_unit
latency_256: read_slang -D WRITE_CHECK -D SRP_PERIODS=256 cells.v srp_pkg.sv srp_sync.sv srp_reset_sync.sv srp_clock_gate.sv srp_clock_mux.sv srp_ring_node.sv ring_unit.sv ring_max_age.sv --top ring_unit
hierarchy -top ring_unit
proc
flatten
setundef -zero -init
opt_clean

# A capture in the cycle of a ring reset can settle each bit either way, so a compare and the data
# bits beside it can see different values. The register is therefore free in every cycle, and each
# clk_core cell that reads it takes a free value of its own.
free: select -set flops t:$dff t:$adff t:$aldff t:$dffsr %u %u %u
free: select -set core_clock c:$driver$u_ring_node.u_ring_reset_sync.first %ci1:+[CLK] w:* %i
free: select -set capture w:u_ring_node.max_age_register %co*:-$dff,$adff,$aldff,$dffsr %co1 @flops %i @core_clock %co1:+[CLK] %i
free: select -set readers w:u_ring_node.max_age_register %co1 @capture %ci1:+[D] w:* %i %ci*:-$dff,$adff,$aldff,$dffsr %i t:* %i
free: select -assert-min 1 @readers
free: cutpoint @readers
free: cutpoint w:u_ring_node.max_age_register
bad_case: script formal_max_age_unlimited.ys

# scan_en held low and test_mode static, as in functional use
delete -port ring_unit/test_mode ring_unit/scan_en
setundef -undriven -anyconst ring_unit/w:test_mode
setundef -undriven -zero ring_unit/w:scan_en

[files]
formal/cells.v
rtl/srp_pkg.sv
rtl/srp_sync.sv
rtl/srp_reset_sync.sv
rtl/srp_clock_mux.sv
rtl/srp_clock_gate.sv
rtl/srp_ring_node.sv
formal/ring_unit.sv
formal/ring_max_age.sv
bad_case: tests/cases/formal_max_age_unlimited.ys
