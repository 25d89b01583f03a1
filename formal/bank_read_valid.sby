# Bank 6's read enable register never reset, against the frozen bank

[tasks]
mutant
bad_case

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang cells.v sram.v srp_pkg.sv srp_sram_2p512x32.sv srp_clock_gate.sv srp_clock_mux.sv srp_reset_sync.sv srp_bank.sv bank_unit.sv --top bank_unit
hierarchy -top bank_unit
proc
flatten
setundef -zero -init
opt_clean
rename bank_unit gold
copy gold gate
cd gate
mutant: connect -port $driver$u_bank.read_valid ALOAD 1'1
bad_case: script formal_bank_capture_early.ys
cd ..
miter -equiv -make_assert gold gate miter
hierarchy -top miter
flatten

# one memory behind both copies, and mode func
connect -set gate.u_bank.u_sram.u_macro.read_word gold.u_bank.u_sram.u_macro.read_word
delete -port miter/in_scan_en miter/in_test_mode
setundef -undriven -zero miter/w:in_test_mode miter/w:in_scan_en
setundef -undriven -anyseq miter/w:gold.u_bank.u_sram.u_macro.read_word

[files]
formal/cells.v
formal/sram.v
rtl/srp_pkg.sv
rtl/srp_sram_2p512x32.sv
rtl/srp_clock_gate.sv
rtl/srp_clock_mux.sv
rtl/srp_reset_sync.sv
rtl/srp_bank.sv
formal/bank_unit.sv
bad_case: tests/cases/formal_bank_capture_early.ys
