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


# Deliberate bugs that the bench must catch. The mutant draw seldom lands in these few lines, so each
# repair of the read path, the bank timer, the mode register timing, the fab reset, the error counts
# after a fab reset, the scrub errors at a fab reset and the cycle of the configuration copy, and each case
# of the ERR_COUNT rule, has a fault of its own.
[[fault]]
patch = "tests/cases/read_path_start_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/read_slot_spread_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/write_recovery_uncoded_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mode_latency_copy_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/regs_fab_reset_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/err_count_fab_reset_base_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/err_count_fab_reset_rebase_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/scrub_error_fab_reset_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/config_copy_window_bad.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/err_count_lane1_keeps_corrected.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/err_count_upper_halfword_clears_both.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/err_count_old_id.patch"
fails = "bench"
