# Limit compare on the core's MAX_AGE copy held false, so the captured bits load unlimited
select -set compare w:u_ring_node.max_age_captured %co1 t:$gt %i
select -assert-count 1 @compare
cutpoint -undef @compare
setundef -zero -undriven
