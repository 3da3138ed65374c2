include = ["signoff/keady_dmc.limits.toml", "signoff/keady_dmc_common.toml"]
design = "build/eco1/design.json"
patience = 4

# equivalence proves the routed ECO against the patched RTL, synthesized on its own
[files]
synth = "build/eco1/synth/results/ihp-sg13g2/keady_dmc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/keady_dmc/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/keady_dmc/eco1/6_final.gds"

# byte clear at 0x025
[[fault]]
patch = "tests/cases/eco1_lane1_keeps_corrected.patch"
fails = "bench"

# halfword clear at 0x026
[[fault]]
patch = "tests/cases/eco1_upper_halfword_clears_both.patch"
fails = "bench"

# revision ID
[[fault]]
patch = "tests/cases/eco1_old_id.patch"
fails = "bench"
