# Capture enable taken from the read enable register, one cycle before the macro word is there
connect -port $driver$u_bank.macro_read D read_enable
