signoff-13: the configuration copy taken only where no window can be chosen, laid out and signed off from an empty build folder
==============================================================================================================================

signoff-13 is the layout of the RTL in which the scheduler takes a configuration copy only in a cycle in which no window can be chosen (31644f8), together with the earlier repairs of the read path, the bank timer, the fab reset, the error counts and the scrub errors.
It was built at the default 8 threads in a clean clone with an empty build folder and the locked limits beside it.
Every stage ran once, at 31644f8, in 110 min, and ``make signoff`` ran at 8b1dc12 in 60 min, with every stage found unchanged by content.
8b1dc12 adds only the testbench, its fault and documents to 31644f8.

Cause and fix
-------------

The copy was taken when ``config_apply_ok = idle & (config_pending | !init_done)``.
remote_enable, registered from !config_pending, was still 1 in the first cycle in which config_pending was 1, so the select loop could choose a window on the edge that took the copy.
That window ran with the old reload values and the windows after it with the new ones, while the CAS-to-CAS rules and the read-slot drain are offsets between window starts that hold only while consecutive windows share TRCD.
After a lower TRCD a read returned another read's data with fab_rdata_error 0, and WR and RD spacings broke tWTR and the read-to-write rule.
The copy now waits one cycle for remote_enable to fall, ``config_apply_ok = idle & (!init_done | (config_pending & !remote_enable))``, so the command-select loop is unchanged.
The select-loop proof's old scheduler takes the same repair, and ``make select-equivalence`` passed with its bad case failing.

The streams run ends with TRCD changes (15 and 6, 12 and 6, 9 and 7, both ways) while a short burst of requests is on its way to the scheduler, at first-request offsets of -9 to +3 fab_clk edges from the TIMING0 write and at each of the three fab_clk and ctl_clk alignments, for reads first, writes first and a staged write behind a class 0 read, the last again at CL 11 and CWL 5.

==============================  ==============================  ==================================
streams                         RTL before the mend (526d493)   mended RTL (31644f8)
==============================  ==============================  ==================================
seeds 1 to 5                    fail, 8 errors each             pass
first error                     ID 0x83 beats 0 to 2 hold       --
                                another line's data
bench time, all twelve runs     --                              8.7 to 9.5 s (7.9 to 8.5 s
                                                                without the new rounds)
==============================  ==============================  ==================================

A copy of the bench started at each round showed on the RTL before the mend the tWTR failure (RD 8 tCK after WR, 14 needed) and the read-to-write failure (WR 10 tCK after RD, 12 needed) as well.
The fault ``config_copy_window_bad.patch`` puts the old ``config_apply_ok`` back, and sign-off's faults check passed 12 of 12 (streams fails on it with 8 errors).

Synthesis and placement
-----------------------

The RTL synthesizes to 99,853 cells, 46,922 without buffers, delay cells and ties, with 8,393 flops (signoff-12: 99,430, 46,723 and 8,393).
The starting utilization is 52.44% (cells 752,873 um2).
Placement ended at -0.08 ns after taking out rebuffer chains (84 cells at the first count).

The tree stage and routing
--------------------------

::

    clock balance pass 1: 300 delay cells, ... reference ctl_clk 2.660 fab_clk 2.471 io_clk 2.008
    repair round 1: worst setup -0.075 ns, hold 0.049 ns
    repair round 2: worst setup -0.077 ns, hold 0.051 ns
    repair round 3: worst setup -0.091 ns, hold 0.051 ns

The first global route had no overflow and 7.32 m of wire (signoff-12: 7.26 m), and its last repair ended at -0.34 ns on global-route parasitics.
The tree stage took 20 min, global routing 21 min and detailed routing 31 min.
Detailed routing ended with no violation.

The ECO stage
-------------

::

    eco before slow: setup 0.273 ns, tns 0.00 ns, hold -0.039 ns
    eco before fast: setup 2.475 ns, tns 0.00 ns, hold -0.047 ns
    eco before: 0 setup and 8 hold endpoints fail, 153 slew and 0 capacitance pins over
    eco: late leaf taps: 6 leaves moved
    eco: shift balance: 1 cells removed, 0 added, scan_clk skew at slow 0.655 to 0.551 ns, insertion 2.553 ns, ctl_clk tree latest 2.490 ns
    eco: sram clock taps: 3 gates moved
    eco: 36 cells added, 0 resized, 4 removed
    eco: 0 routing violations
    eco after slow: setup 0.273 ns, tns 0.00 ns, hold 0.150 ns
    eco after fast: setup 2.475 ns, tns 0.00 ns, hold 0.019 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
    eco: stage 10.0 min

The project's checks
--------------------

::

    PASS scan-sim: 16 chains, 8393 flops, 1006 shift cycles, SRAM clock edges 0 on 16 pins
    xcheck: PASS
    func   slow  ctl_clk   sinks 6303  sram 8  insertion 2.228  mean 1.952  skew 0.419 ns  sram -0.131 to 0.182 ns from the register mean
    func   slow  fab_clk   sinks 1808  sram 8  insertion 2.358  mean 2.082  skew 0.435 ns  sram -0.052 to 0.207 ns from the register mean
    func   slow  io_clk    sinks  298  sram 0  insertion 1.848  mean 1.801  skew 0.078 ns
    shift  slow  scan_clk  sinks 8393  sram 0  insertion 2.492  mean 2.141  skew 0.522 ns
    func   slow  tree pins 10415  slew worst 0.380 ns at clkbuf_leaf_231_fab_clk_int_regs/A  144 over 0.130 ns
    func   765 hold buffers, 12470 of 1222325 um2 of standard cells, 1.02%
    func   select loop worst 0.289 ns on ctl_clk, from u_merge_buffer.entry_state[2]$_DFFE_PN0P_/Q to u_scheduler.bank_met[27]$_DFF_PN1_/D
    func   580 of 580 loop registers timed, 0 below zero
    func   0 hold cells on the worst loop paths
    starting utilization 52.44% (cells 752873 um2, macros 770133 um2, core 2695.68 x 1077.30 um)
    check_floorplan: pass
    regs-clear-check: PASS (the fab reset reaches the six registers only through flops; the bad copy fails)

The clock-tree, hold-buffer and select-loop reports passed in both modes at every corner they cover, and the config-shadow proof passed with its bad case failing.
The SRAM clock pins of ctl_clk land from 0.131 ns before to 0.182 ns after the register mean, and those of fab_clk up to 0.207 ns after it, against the plan's 0.1 ns (``sram_clock_lead``). The ECO stage moved three gates to closer taps and found none within reach for six pins.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2616 s
    PASS  faults       12 of 12 items passed, 508 s
    SIGNOFF PASS keady_dmc: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutants check caught 26 of 30 over all modules and 19 of 20 in control logic.
The four survivors over all modules are those of signoff-12.
The control-logic survivor, ``'!config_valid' stuck at 0 in 'config_apply_ok | !config_valid'`` in ``u_config_sync.config_apply``, was not drawn before.
It is equivalent by reasoning, not by proof: config_valid is 0 only between a ctl reset and the first copy, and over that time init_done is 0 and the scheduler is idle, so config_apply_ok is 1 and the term adds nothing.
Every project check in ``make signoff`` passed (``make signoff: every step passed``).

=================================  ===========================  ==================================
figure                             signoff-12                   signoff-13
=================================  ===========================  ==================================
cells at synthesis                 99,430 (46,723 without       99,853 (46,922 without buffers),
                                   buffers), 8,393 flops        8,393 flops
setup, slow / typical / fast       +0.185 / +2.132 / +2.682 ns  +0.289 / +2.142 / +2.713 ns
hold, slow / typical / fast        +0.157 / +0.098 / +0.028 ns  +0.135 / +0.077 / +0.017 ns
shift setup at slow, hold at fast  +16.053 / +0.023 ns          +16.118 / +0.058 ns
ctl_clk, slow                      2.279 / 0.480 ns             2.228 / 0.419 ns
fab_clk, slow                      2.342 / 0.468 ns             2.358 / 0.435 ns
io_clk, slow                       1.852 / 0.116 ns             1.848 / 0.078 ns
scan_clk in shift, slow            2.475 / 0.468 ns             2.492 / 0.522 ns
ctl_clk SRAM pins from the mean    -0.039 to +0.343 ns          -0.131 to +0.182 ns
fab_clk SRAM pins from the mean    -0.053 to +0.155 ns          -0.052 to +0.207 ns
clock-pin slew at typical          115.6 ps                     81.1 ps
tree-pin slew at slow              0.384 ns                     0.380 ns
hold buffers                       1.03% (770 cells)            1.02% (765 cells)
select loop at slow                +0.185 ns                    +0.289 ns
standard-cell area                 1,215,612 um2                1,222,325 um2
static IR drop, VDD / VSS          0.225% / 0.406%              0.183% / 0.265%
starting utilization               52.31%                       52.44%
bench throughput                   2.969 cycles per line        2.969 cycles per line
power at typical, workload         130.6 mW                     132.6 mW
=================================  ===========================  ==================================

Clock rows are insertion / skew from ``make clock-report``; the other figures are sign-off's.
The shift figure is the recovery check from ``fab_rst_n``, the lowest of the shift setup checks.

Worst paths from sign-off's timing:

- setup at slow in func: ``u_merge_buffer.entry_state[2]`` to ``u_scheduler.bank_met[27]`` (+0.289 ns), a select-loop path;
- hold at fast in func: ``u_queue_head.issue_valid`` to ``u_wdata_ram0`` B_REN (+0.017 ns), and at a DFI output ``dfi_wrdata[314]`` (+0.035 ns);
- hold in shift at fast: ``u_fab_request.desc_limit[27]`` to the scan input of ``u_fab_return.ret_read_addr[22]`` (+0.058 ns).

``signoff run --release -j 6`` on the same results, at 5c7964c (which adds only ``runs/signoff.csv``) and with the locked limits beside the clone, then passed every release bar in 34 min, with the same mutant counts:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS keady_dmc: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff`` built every view from the final database and read each back, in about 8 min, and the integration notes were measured on this database, this sign-off run and these views.

Not checked
-----------

The streams test was not run on either netlist outside sign-off's gatesim check, and the RTL before the mend was run at seeds 1 to 5 only.
The bench cannot see from its ports whether a round reached the edge on which a window is chosen; that the swept rounds reach it was seen only in internal signals of a scratch copy of the bench.
With the mend, a copy that arrives in the cycle that chooses a window waits for that window's busy count, and no window starts meanwhile (about 90 DRAM clocks in the bench); no check bounds this delay.
With MERGE_DEPTH 6, which the plan allows and checks at 2 only, the partial run fails with 11 scoreboard errors, as in signoff-12; it was not run again and its cause was not looked for.
