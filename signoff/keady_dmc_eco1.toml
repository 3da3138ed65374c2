include = ["signoff/keady_dmc.limits.toml", "signoff/keady_dmc_common.toml"]
design = "build/eco1/design.json"
patience = 4

# equivalence proves the routed ECO against the patched RTL, synthesized on its own
[files]
synth = "build/eco1/synth/results/ihp-sg13g2/keady_dmc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/keady_dmc/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/keady_dmc/eco1/6_final.gds"

# ECO 1 on the routed frozen design
[frozen]
start = "build/flow/results/ihp-sg13g2/keady_dmc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
except = ["eco1_*", "_024775_", "net37244", "net37245", "net37246", "net37247", "u_ahb_regs.write_lanes*",
  "_073072_", "_073109_", "_073998_", "_025335_"]
reason = "the ECO's own nets: its new nets, the clear decode with its new driver, the four nets of the clear tree that lose the corrected count's loads, the four lane registers, the read enable, the decode of word 0 and the old input of read-data bit 0, which each gain a load, and the one neighbour that the held-net route released where a moved load's pin lies beside it"

# goals of the ECO, derived in the specification's section on revision 1.1
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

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
