# Ring side's core-reset synchronizer input stuck high, so a core reset never clears the status copy
connect -port $driver$u_ring_node.u_core_reset_sync.first D 1'1
