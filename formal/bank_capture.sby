# Bank 3's capture enable register never reset, against the frozen banks and crossbar

[tasks]
mutant
bad_case

[options]
mutant: mode prove
bad_case: mode bmc
bad_case: depth 20
multiclock on

[engines]
mutant: abc pdr
# a bounded search, since the trace writer trips on this design's names after abc
bad_case: smtbmc yices

[script]
read_slang cells.v sram.v srp_pkg.sv srp_sram_2p512x32.sv srp_clock_gate.sv srp_reset_sync.sv srp_bank.sv srp_crossbar.sv read_unit.sv --top read_unit
hierarchy -top read_unit
proc
flatten
setundef -zero -init
opt_clean
rename read_unit gold
copy gold gate
cd gate
mutant: connect -port $driver$g_bank[3].u_bank.macro_read ALOAD 1'1
bad_case: script formal_bank_capture_stuck.ys
cd ..
miter -equiv -make_assert gold gate miter
hierarchy -top miter
flatten

# one memory behind both copies, and mode func
connect -set \gate.g_bank[0].u_bank.u_sram.u_macro.read_word \gold.g_bank[0].u_bank.u_sram.u_macro.read_word
connect -set \gate.g_bank[1].u_bank.u_sram.u_macro.read_word \gold.g_bank[1].u_bank.u_sram.u_macro.read_word
connect -set \gate.g_bank[2].u_bank.u_sram.u_macro.read_word \gold.g_bank[2].u_bank.u_sram.u_macro.read_word
connect -set \gate.g_bank[3].u_bank.u_sram.u_macro.read_word \gold.g_bank[3].u_bank.u_sram.u_macro.read_word
connect -set \gate.g_bank[4].u_bank.u_sram.u_macro.read_word \gold.g_bank[4].u_bank.u_sram.u_macro.read_word
connect -set \gate.g_bank[5].u_bank.u_sram.u_macro.read_word \gold.g_bank[5].u_bank.u_sram.u_macro.read_word
connect -set \gate.g_bank[6].u_bank.u_sram.u_macro.read_word \gold.g_bank[6].u_bank.u_sram.u_macro.read_word
connect -set \gate.g_bank[7].u_bank.u_sram.u_macro.read_word \gold.g_bank[7].u_bank.u_sram.u_macro.read_word
setundef -undriven -anyseq miter/w:gold.g_bank*.read_word
delete -port miter/in_scan_en
setundef -undriven -zero miter/w:in_scan_en

[files]
formal/cells.v
formal/sram.v
rtl/srp_pkg.sv
rtl/srp_sram_2p512x32.sv
rtl/srp_clock_gate.sv
rtl/srp_reset_sync.sv
rtl/srp_bank.sv
rtl/srp_crossbar.sv
formal/read_unit.sv
bad_case: tests/cases/formal_bank_capture_stuck.ys
