# Selected crystals stay in the window's rows, where lane 4 of group 3 is the same with ~row[3] inverted

[tasks]
expander
coverage
address_gen
expander_bad
coverage_bad: coverage
address_gen_bad: address_gen

[options]
mode prove
multiclock on
depth 4

[engines]
smtbmc z3

[script]
expander: read_slang -D EXPANDER cells.v srp_pkg.sv srp_clock_gate.sv srp_window_expander.sv window_rows.sv --top srp_window_expander
expander_bad: read_slang -D EXPANDER cells.v srp_pkg.sv srp_clock_gate.sv formal_expander_seven_rows.sv window_rows.sv --top srp_window_expander
coverage: read_slang -D COVERAGE cells.v srp_pkg.sv srp_clock_gate.sv srp_coverage.sv window_rows.sv --top srp_coverage
address_gen: read_slang -D ADDRESS_GEN cells.v srp_pkg.sv srp_clock_gate.sv srp_address_gen.sv window_rows.sv --top srp_address_gen
prep
flatten
setundef -zero -init

# the units' own handshake checks assume their neighbours, so only the checks above are kept
chformal -remove t:$check a:src=window_rows.sv* a:src=read_lanes.sv* %u %d

coverage_bad: script formal_coverage_row_first_zero.ys
address_gen_bad: script formal_job_rows_free.ys

# mode func
delete -port w:scan_en
setundef -undriven -zero w:scan_en

[files]
formal/cells.v
formal/window_rows.sv
rtl/srp_pkg.sv
rtl/srp_clock_gate.sv
expander: rtl/srp_window_expander.sv
expander_bad: tests/cases/formal_expander_seven_rows.sv
coverage: rtl/srp_coverage.sv
coverage_bad: tests/cases/formal_coverage_row_first_zero.ys
address_gen: rtl/srp_address_gen.sv
address_gen_bad: tests/cases/formal_job_rows_free.ys
