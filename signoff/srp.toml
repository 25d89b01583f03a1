include = "signoff/srp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/srp/base/1_2_yosys.v"
odb = "build/flow/results/srp/base/6_final.odb"
gds = "build/flow/results/srp/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
