# Structural check of the clear of CTRL, TIMING0 to TIMING2, INIT and SCRUB (dmc_ahb_regs), run by
# make regs-clear-check on the module read before it: the fab reset (port rst_n) must not reach their
# flops, or any input of those flops through logic alone, so that a reset falling between edges is
# sampled by a flop before any of their bits can follow it.
proc
opt_clean
# each register is held by plain flops without reset
select -assert-count 1 w:ctrl %ci1 w:* %d
select -assert-count 1 w:timing0 %ci1 w:* %d
select -assert-count 1 w:timing1 %ci1 w:* %d
select -assert-count 1 w:timing2 %ci1 w:* %d
select -assert-count 1 w:init %ci1 w:* %d
select -assert-count 1 w:scrub %ci1 w:* %d
select -set flops w:ctrl w:timing0 w:timing1 w:timing2 w:init w:scrub %u %u %u %u %u %ci1 w:* %d
select -assert-count 6 @flops
select -assert-none @flops t:$dff %d
# the inputs of those flops, back through logic alone to flops and ports
select -set cone @flops %ci1 %cie*
# the cone is traced: the written data comes in through logic
select -assert-min 1 @cone w:ahb_hwdata %i
# regs-clear: the fab reset is not in it
select -assert-none @cone w:rst_n %i
