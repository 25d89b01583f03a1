# Each beat reads the banks of its lanes, given the window rows that address_row_group.sby proves

[tasks]
address_gen
bad_case

[options]
mode prove
multiclock on
depth 4

[engines]
smtbmc z3

[script]
address_gen: read_slang cells.v srp_pkg.sv srp_clock_gate.sv srp_address_gen.sv window_rows.sv read_lanes.sv --top srp_address_gen
bad_case: read_slang cells.v srp_pkg.sv srp_clock_gate.sv formal_address_gen_short_group.sv window_rows.sv read_lanes.sv --top srp_address_gen
prep
flatten
setundef -zero -init

# the unit's own handshake checks assume its neighbours, so only the checks above are kept
chformal -remove t:$check a:src=window_rows.sv* a:src=read_lanes.sv* %u %d

# mode func
delete -port w:scan_en
setundef -undriven -zero w:scan_en

[files]
formal/cells.v
formal/window_rows.sv
formal/read_lanes.sv
rtl/srp_pkg.sv
rtl/srp_clock_gate.sv
address_gen: rtl/srp_address_gen.sv
bad_case: tests/cases/formal_address_gen_short_group.sv
