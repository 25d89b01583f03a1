# A data word takes a lane's flag and sample from the crossbar only while the lane is valid

[tasks]
packer
bad_case

[options]
mode prove
multiclock on
depth 4

[engines]
smtbmc z3

[script]
packer: read_slang cells.v srp_pkg.sv srp_clock_gate.sv srp_packer.sv packer_lanes.sv --top srp_packer
bad_case: read_slang cells.v srp_pkg.sv srp_clock_gate.sv formal_packer_stock_early.sv packer_lanes.sv --top srp_packer
prep
flatten
setundef -zero -init

# the unit's own queue checks assume its neighbours, so only the checks above are kept
chformal -remove t:$check a:src=packer_lanes.sv* %d

# mode func
delete -port w:scan_en
setundef -undriven -zero w:scan_en

[files]
formal/cells.v
formal/packer_lanes.sv
rtl/srp_pkg.sv
rtl/srp_clock_gate.sv
packer: rtl/srp_packer.sv
bad_case: tests/cases/formal_packer_stock_early.sv
