include = ["signoff/keady_dmc.limits.toml", "signoff/keady_dmc_common.toml"]
design = "design.json"
patience = 4

# CI points the layout checks at the placed database with -D layout_stage=3_place
[vars]
layout_stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/keady_dmc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/keady_dmc/base/$layout_stage.odb"
gds = "build/flow/results/ihp-sg13g2/keady_dmc/base/6_final.gds"

