include = "signoff/srp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/srp/base/1_2_yosys.v"
odb = "build/flow/results/srp/base/6_final.odb"
gds = "build/flow/results/srp/base/6_final.gds"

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
