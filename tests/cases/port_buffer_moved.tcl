# Bad placement for check_floorplan's port cells: the buffer of out_valid
# moved 500 um into the core, as global placement left such buffers before
# the flow put them at their pins. Reads PLACED_DB, writes BAD_DB.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set net [[$block findBTerm out_valid] getNet]
set inst [[lindex [$net getITerms] 0] getInst]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 500 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(BAD_DB)
