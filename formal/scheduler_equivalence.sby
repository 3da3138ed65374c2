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
prove: read_slang -D FORMAL dmc_scheduler_old.sv dmc_scheduler.sv dmc_sync.sv scheduler_equivalence.sv --top scheduler_equivalence
bad: read_slang -D FORMAL dmc_scheduler_old.sv dmc_scheduler_bad.sv dmc_sync.sv scheduler_equivalence.sv --top scheduler_equivalence
prep -top scheduler_equivalence

[files]
../build/formal/dmc_scheduler_old.sv
prove: ../rtl/dmc_scheduler.sv
bad: ../build/formal/dmc_scheduler_bad.sv
../rtl/dmc_sync.sv
scheduler_equivalence.sv
