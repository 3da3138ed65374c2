signoff-11: error counts restarted at the fab reset, laid out and signed off from an empty build folder
======================================================================================================

signoff-11 is the layout of the RTL whose error counts restart when the ctl side sees a fab reset (04018b9), together with the earlier repairs of the read path, the bank timer and the fab reset and the configuration clear in one flop.
It was built at the default 8 threads in a clean clone with an empty build folder and the locked limits beside it.
Every stage ran once, at 04018b9, in 146 min.
``make signoff`` then ran at 415ca32, which adds the bench case and the documents, so make found every stage unchanged.

Synthesis and placement
-----------------------

The RTL synthesizes to 99,071 cells, 46,543 without buffers, delay cells and ties, with 8,393 flops (signoff-10: 100,749, 47,433 and 8,392).
The two flags that the error counts no longer need are gone, and the new flag of the status snapshot brings one flop on each side of the crossing.
ABC's mapping moved again across the netlist, this time by 1,700 fewer cells, and the starting utilization fell to 52.34%.

Global placement converged at the step coefficient of 1.04 without the routability mode, as in signoff-10, with its timing-driven passes at overflows of 0.63 and 0.195.
Placement took out 72 rebuffer-chain cells and ended at -0.15 ns.

The tree stage and routing
--------------------------

::

    clock balance pass 1: 208 delay cells, ... reference ctl_clk 2.729 fab_clk 2.513 io_clk 2.035
    rebuffer chains: 39 cells drive only another rebuffer cell
    repair round 1: worst setup -0.234 ns, hold 0.048 ns
    repair round 2: worst setup -0.244 ns, hold 0.051 ns
    repair round 3: worst setup -0.202 ns, hold 0.051 ns

The first global route had no overflow and 7.21 m of wire (signoff-10: 7.36 m).
Its last repair took out 28 chain cells and ended at -0.41 ns on global-route parasitics (signoff-10: -0.59 ns).
The tree stage took 34 min, global routing 26 min and detailed routing 37 min.

Detailed routing ended with one violation that its last 20 iterations did not remove:

::

    violation type: Short
            srcs: net:net48324 net:VDD
            bbox = (774.2800, 765.2600) - (774.4800, 767.2600) on Layer Metal5

The ECO stage's incremental detailed route, which runs over the whole database, ended without it (``eco: 0 routing violations``), and sign-off's routing, DRC and LVS checks found no short.

The ECO stage
-------------

::

    eco before slow: setup 0.164 ns, tns 0.00 ns, hold -0.123 ns
    eco before fast: setup 2.453 ns, tns 0.00 ns, hold -0.059 ns
    eco before: 0 setup and 20 hold endpoints fail, 140 slew and 0 capacitance pins over
    eco: port buffers on 13 ports: scan_in[10], scan_in[14], ..., scan_out[9]
    eco: SRAM input buffers on 1 pins: u_return_ram1.u_macro/B_ADDR[3] 0.546 ns
    eco: late leaf taps: 0 leaves moved
    eco: shift balance: 1 cells removed, 0 added, scan_clk skew at slow 0.530 to 0.467 ns, insertion 2.484 ns, ctl_clk tree latest 2.429 ns
    eco: sram clock taps: 4 gates moved
    eco: 64 cells added, 0 resized, 4 removed
    eco after slow: setup 0.164 ns, tns 0.00 ns, hold 0.158 ns
    eco after fast: setup 2.453 ns, tns 0.00 ns, hold 0.037 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
    eco: stage 18.8 min

The project's checks
--------------------

::

    PASS scan-sim: 16 chains, 8393 flops, 1006 shift cycles, SRAM clock edges 0 on 16 pins
    xcheck: PASS
    func   slow  ctl_clk   sinks 6303  sram 8  insertion 2.274  mean 1.994  skew 0.398 ns  sram 0.131 to 0.270 ns from the register mean
    func   slow  fab_clk   sinks 1808  sram 8  insertion 2.192  mean 1.978  skew 0.346 ns  sram -0.065 to 0.026 ns from the register mean
    func   slow  io_clk    sinks  298  sram 0  insertion 1.834  mean 1.768  skew 0.092 ns
    shift  slow  scan_clk  sinks 8393  sram 0  insertion 2.463  mean 2.125  skew 0.478 ns
    func   slow  tree pins 10309  slew worst 0.278 ns at clock_split_347988/A  118 over 0.130 ns
    clock_tree_report: pass (func and shift, slow, typical and fast)
    func   672 hold buffers, 10946 of 1214793 um2 of standard cells, 0.90%
    hold_buffer_report: pass (func and shift)
    func   select loop worst 0.176 ns on ctl_clk, from u_scheduler.dfi_phyupd_ack$_DFF_PN0_/Q to u_scheduler.bank_met[12]$_DFF_PN1_/D
    func   580 of 580 loop registers timed, 0 below zero
    func   0 hold cells on the worst loop paths
    select_loop_report: pass (func and shift)
    starting utilization 52.34% (cells 749928 um2, macros 770133 um2, core 2695.68 x 1077.30 um)
    check_floorplan: pass
    SBY [shadow_prove] DONE (PASS, rc=0)
    SBY [shadow_bad] DONE (FAIL, rc=0)
    regs-clear-check: PASS (the fab reset reaches the six registers only through flops; the bad copy fails)

The SRAM clock pins of ctl_clk land 0.131 to 0.270 ns after the register mean, against the plan's 0.1 ns (``sram_clock_lead``). The ECO stage moved four gates to closer taps and found none within reach for four others.

Sign-off
--------

``make signoff`` took 60 min, most of it the sign-off run at ``-j 4``.

::

    PASS  mutants      2 of 2 items passed, 3156 s
    PASS  faults       10 of 10 items passed, 444 s
    SIGNOFF PASS keady_dmc: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutants check caught 26 of 30 over all modules and 20 of 20 in control logic.
Both new faults, which put back the first-snapshot base in the registers and the rebase in the status synchronizer, fail resets_fab with 14 errors.
Every project check in ``make signoff`` passed.

=================================  ===========================  ==================================
figure                             signoff-10                   signoff-11
=================================  ===========================  ==================================
cells at synthesis                 100,749 (47,433 without      99,071 (46,543 without buffers),
                                   buffers), 8,392 flops        8,393 flops
setup, slow / typical / fast       +0.121 / +2.060 / +2.643 ns  +0.176 / +1.899 / +2.548 ns
hold, slow / typical / fast        +0.149 / +0.116 / +0.023 ns  +0.145 / +0.094 / +0.029 ns
shift setup at slow, hold at fast  +15.128 / +0.023 ns          +15.906 / +0.081 ns
ctl_clk, slow                      2.289 / 0.420 ns             2.274 / 0.398 ns
fab_clk, slow                      2.244 / 0.384 ns             2.192 / 0.346 ns
io_clk, slow                       1.904 / 0.095 ns             1.834 / 0.092 ns
scan_clk in shift, slow            2.453 / 0.443 ns             2.463 / 0.478 ns
ctl_clk SRAM pins from the mean    +0.055 to +0.315 ns          +0.131 to +0.270 ns
fab_clk SRAM pins from the mean    -0.058 to +0.131 ns          -0.065 to +0.026 ns
clock-pin slew at typical          86.9 ps                      94.3 ps
tree-pin slew at slow              0.464 ns                     0.278 ns
hold buffers                       1.00% (754 cells)            0.90% (672 cells)
select loop at slow                +0.121 ns                    +0.176 ns
standard-cell area                 1,225,907 um2                1,214,793 um2
static IR drop, VDD / VSS          0.227% / 0.283%              0.181% / 0.203%
starting utilization               52.46%                       52.34%
bench throughput                   2.969 cycles per line        2.969 cycles per line
=================================  ===========================  ==================================

Clock rows are insertion / skew from ``make clock-report``; the other figures are sign-off's.
signoff-10's figures are from its first sign-off run, which failed only on a fault patch that no longer applied.

Worst paths from sign-off's timing:

- setup at slow in func: ``u_scheduler.dfi_phyupd_ack`` to ``u_scheduler.bank_met[12]`` (+0.176 ns), a select-loop path;
- hold at fast in func: ``u_queue_head.line_address[5]`` to ``u_wdata_ram0`` B_ADDR[5] (+0.029 ns), and at a DFI output ``dfi_wrdata[59]`` (+0.045 ns);
- hold in shift at fast: ``u_fab_return.capture_data[88]`` to the scan input of ``u_fab_return.capture_data[24]`` (+0.081 ns).

``signoff run --release -j 6`` on the same results then passed every release bar in 27 min:

::

    SIGNOFF PASS keady_dmc: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff`` built every view from the final database and read each back, and the integration notes were measured on this database and this sign-off run.
CI (``bash .ci/run``) ran at 415ca32 in a clean clone with an empty HOME beside the sign-off run and passed: 6 passed, none listed, in 41.5 min.
