include = "signoff/srp.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/srp/base_eco"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/srp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_shift.sdc"]

# Scan pins carry no traffic in functional mode; they are budgeted so that no port is left open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Shift mode: every pin that toggles is a tester pin at 40% of the clk_scan period
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_*", "smp_*", "clu_*", "out_*", "ring_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer, and enters the other domain through two flops as a synchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode both resets bypass their synchronizers so that the tester controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_request", "u_ring_node.status_ack", "u_ring_node.max_age_request"]
reason = "the request and acknowledge toggles of the two handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.max_age_register"]
reason = "MAX_AGE is held in the ring domain and captured by the core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
reason = "the status snapshot is held in the core and captured by the ring when the synchronized request toggle changes"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
