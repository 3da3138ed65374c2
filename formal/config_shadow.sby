[tasks]
prove
bad

[options]
mode prove
depth 4
bad: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang dmc_sync.sv dmc_config_sync.sv --top dmc_config_sync
bad: read_slang dmc_sync.sv dmc_config_sync_bad.sv --top dmc_config_sync
expose dmc_config_sync/config_shadow
read -formal config_shadow_check.sv
prep -top config_shadow_check

[files]
../rtl/dmc_sync.sv
prove: ../rtl/dmc_config_sync.sv
bad: ../build/formal/dmc_config_sync_bad.sv
config_shadow_check.sv
