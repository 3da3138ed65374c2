signoff-10: the configuration clear in one flop, laid out from an empty build folder
====================================================================================

signoff-10 is the layout of the RTL with the clear of CTRL, TIMING0 to TIMING2, INIT and SCRUB decided in one flop (bf56a5a), built at the default 8 threads in a clean clone with an empty build folder and the locked limits beside it.
Every stage ran once, at 8ad5ed5.
Sign-off and the project's checks ran with ``make signoff`` at 8ad5ed5, so make found every stage unchanged.

Synthesis and placement
-----------------------

The RTL synthesizes to 100,749 cells, 47,433 without buffers, delay cells and ties, with 8,392 flops (signoff-9: 99,452, 46,735 and 8,391).
The one new flop is the clear decision.
The other 700 cells come from ABC, whose mapping moved across the whole netlist (731 more o21ai_1, 450 more buf_1, 250 fewer a21oi_1), and the starting cell area rose by 3,735 um2 to a utilization of 52.46%, within the 0.5 points of tolerance.

Global placement failed twice before it converged:

- At the stock step coefficient of 1.05 the read_channel fence diverged at iteration 280 (GPL-0307), identically at 6 and at 8 threads. A coefficient of 1.04 (e8f7bd6) converged.
- With the coefficient of 1.04 the placer's routability mode raised the target density to 0.935 with 25% inflation. Its estimate marked 30% of the tiles overflowed, as it had on signoff-9's placement, which routed without overflow. The first global route after the tree then overflowed in 62,902 places, with 10.35 m of wire against signoff-9's 7.35 m, and the run was stopped.

Placement now runs without the routability mode (8ad5ed5).
A second placement, with the mode kept but its target density held to 0.75, placed at -0.25 ns and was stopped in its tree stage once the first had routed globally without overflow.

::

    ctl_clk worst -0.146 ns, bar -0.375 ns
    fab_clk worst 0.042 ns, bar -0.500 ns
    io_clk worst 3.333 ns, bar -0.625 ns
    select loop worst -0.146 ns at u_scheduler.bank_met[4]$_DFF_PN1_/D, bar -0.375 ns
    starting utilization 52.46% (cells 753382 um2, macros 770133 um2, core 2695.68 x 1077.30 um)
    scan chains: 16 complete, 8392 of 8392 flops

Placement took out 34 rebuffer-chain cells, now with the procedure that the later stages share.

The tree stage
--------------

::

    clock balance pass 1: 181 delay cells, ... reference ctl_clk 2.716 fab_clk 2.566 io_clk 2.005
    clock balance pass 2: 17 delay cells
    rebuffer chains: 78 cells drive only another rebuffer cell
    repair round 1: worst setup -0.402 ns, hold 0.049 ns
    repair round 2: worst setup -0.370 ns, hold 0.050 ns
    rebuffer chains: 37 cells drive only another rebuffer cell
    repair round 3: worst setup -0.391 ns, hold 0.050 ns

The first global route had no overflow and 7.36 m of wire (signoff-9: 7.35 m).
Its last repair took out 33 chain cells and ended at -0.59 ns on global-route parasitics (signoff-9: -0.46 ns).
Detailed routing ended without violations or antenna misses in 42 min.
The tree stage took 32 min and global routing 34 min.

The ECO stage
-------------

::

    eco before slow: setup 0.094 ns, tns 0.00 ns, hold -0.075 ns
    eco before fast: setup 2.575 ns, tns 0.00 ns, hold -0.026 ns
    eco before: 0 setup and 3 hold endpoints fail, 133 slew and 0 capacitance pins over
    eco: port buffers on 12 ports: scan_in[10], scan_in[14], ..., scan_out[9]
    eco: late leaf taps: 0 leaves moved
    eco: shift balance: 1 cells removed, 0 added, scan_clk skew at slow 0.507 to 0.480 ns, insertion 2.523 ns, ctl_clk tree latest 2.529 ns
    eco: sram clock taps: 0 gates moved
    eco: 48 cells added, 0 resized, 1 removed
    eco after slow: setup 0.074 ns, tns 0.00 ns, hold 0.166 ns
    eco after fast: setup 2.575 ns, tns 0.00 ns, hold 0.040 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
    eco: stage 14.8 min

The whole build, from synthesis to the final database, took 144 min at 8 threads.

The project's checks
--------------------

::

    PASS scan-sim: 16 chains, 8392 flops, 1007 shift cycles, SRAM clock edges 0 on 16 pins
    xcheck: PASS
    func   slow  ctl_clk   sinks 6301  sram 8  insertion 2.289  mean 1.953  skew 0.420 ns  sram 0.055 to 0.315 ns from the register mean
    func   slow  fab_clk   sinks 1809  sram 8  insertion 2.244  mean 1.989  skew 0.384 ns  sram -0.058 to 0.131 ns from the register mean
    func   slow  io_clk    sinks  298  sram 0  insertion 1.904  mean 1.844  skew 0.095 ns
    shift  slow  scan_clk  sinks 8392  sram 0  insertion 2.453  mean 2.131  skew 0.443 ns
    func   typ   tree pins 10273  slew worst 0.400 ns at clock_split_1347579/A  51 over 0.130 ns
    clock_tree_report: pass (func and shift, slow, typical and fast)
    func   754 hold buffers, 12318 of 1225907 um2 of standard cells, 1.00%
    hold_buffer_report: pass (func and shift)
    func   select loop worst 0.121 ns on ctl_clk, from u_merge_buffer.entry_state[3]$_DFFE_PN0P_/Q to u_scheduler.bank_met[29]$_DFF_PN1_/D
    starting utilization 52.46% (cells 753382 um2, macros 770133 um2, core 2695.68 x 1077.30 um)
    check_floorplan: pass
    SBY [shadow_prove] DONE (PASS, rc=0)
    SBY [shadow_bad] DONE (FAIL, rc=0)
    regs-clear-check: PASS (the fab reset reaches the six registers only through flops; the bad copy fails)

The loop report in ``make signoff`` printed its slack lines for func and then stopped (STA-2204), so ``make signoff`` failed on that step.
One loop path starts at the port ``dfi_phyupd_req``, whose net now also carries an antenna diode, and the report's lookup of the cells on each path point received both cells of that port's net as one object.
The lookup now takes each cell in turn (e5a0fae), and ``make loop-report`` and ``make loop-report-bad`` then ran on the same final database:

::

    func   select loop worst 0.121 ns on ctl_clk, ...
    func   580 of 580 loop registers timed, 0 below zero
    func   0 hold cells on the worst loop paths
    select_loop_report: pass (func)
    shift  select loop worst 27.839 ns on scan_clk, from dfi_phyupd_req to u_scheduler.phyupd_req_reg$_DFF_PN0_/D
    select_loop_report: pass (shift)
    FAIL: func select loop setup slack -2.179 ns is negative        (loop-report-bad, four hold cells listed)

The worst tree-pin slew is 0.400 ns at typical and 0.464 ns at slow, at the input of ``clock_split_1347579``, a split buffer that the tree builder put at the end of a long trunk; its sinks stay within sign-off's clock-pin slew limit.
The SRAM clock pins land up to 0.315 ns after the ctl_clk mean and up to 0.131 ns after the fab_clk mean, against the plan's 0.1 ns (``sram_clock_lead``). The ECO stage found no closer tap for seven gates, one of them on fab_clk (``u_wdata_ram0`` port A), where signoff-9 had none over.

Sign-off
--------

``make signoff`` took 72 min, most of it the sign-off run at ``-j 4``, whose drc check took 67 min.

::

    ERROR faults       7 of 8 items passed, 249 s
            error regs_fab_reset_bad: patch exited with 1: 1 out of 1 hunk FAILED
    SIGNOFF FAIL keady_dmc (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The fault ``regs_fab_reset_bad`` still patched the clear select that the RTL no longer has, so its patch did not apply.
It now makes the clear flop follow the fab reset alone (b6ceba6), and sign-off's faults check alone then passed 8 of 8 on the RTL, this fault failing resets_fab (registers read their reset values 200 fab_clk cycles after a fab reset alone).
Every other check passed, the mutants check at 26 of 30 over all modules and 19 of 20 in control logic.
A second full sign-off run on the same final database was started after that commit and had not ended when this record was written.

=================================  ===========================  ==================================
figure                             signoff-9                    signoff-10
=================================  ===========================  ==================================
cells at synthesis                 99,452 (46,735 without       100,749 (47,433 without buffers),
                                   buffers), 8,391 flops        8,392 flops
setup, slow / typical / fast       +0.239 / +2.144 / +2.682 ns  +0.121 / +2.060 / +2.643 ns
hold, slow / typical / fast        +0.108 / +0.081 / +0.028 ns  +0.149 / +0.116 / +0.023 ns
shift setup at slow, hold at fast  +15.546 / +0.032 ns          +15.128 / +0.023 ns
ctl_clk, slow                      2.429 / 0.457 ns             2.289 / 0.420 ns
fab_clk, slow                      2.402 / 0.430 ns             2.244 / 0.384 ns
io_clk, slow                       2.006 / 0.189 ns             1.904 / 0.095 ns
scan_clk in shift, slow            2.457 / 0.495 ns             2.453 / 0.443 ns
ctl_clk SRAM pins from the mean    +0.056 to +0.359 ns          +0.055 to +0.315 ns
fab_clk SRAM pins from the mean    -0.090 to +0.021 ns          -0.058 to +0.131 ns
clock-pin slew at typical          110.9 ps                     86.9 ps
hold buffers                       1.00% (747 cells)            1.00% (754 cells)
select loop at slow                +0.239 ns                    +0.121 ns
standard-cell area                 1,223,925 um2                1,225,907 um2
static IR drop, VDD / VSS          0.183% / 0.259%              0.227% / 0.283%
starting utilization               52.33%                       52.46%
bench throughput                   2.969 cycles per line        2.969 cycles per line
=================================  ===========================  ==================================

Clock rows are insertion / skew from ``make clock-report``; the other figures are sign-off's, from the first sign-off run.

Worst paths from sign-off's timing:

- setup at slow in func: ``u_merge_buffer.entry_state[3]`` to ``u_scheduler.bank_met[29]`` (+0.121 ns), a select-loop path;
- hold at fast in func and shift: ``u_ahb_regs.ctrl[23]`` to the scan input of ``u_config_sync.status_fab[117]`` (+0.023 ns), and at a DFI output ``dfi_wrdata[292]`` (+0.037 ns).

Setup at slow has 0.118 ns less margin than in signoff-9, hold at fast 5 ps less.
``make handoff`` then built every view from the final database and read each back (6 min), and the integration notes were measured on this database and the first sign-off run, whose failed check gives none of their figures.
``signoff run --release`` was not run on it.
