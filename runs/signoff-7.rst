signoff-7: the Brent-Kung netlist from a clean clone
=====================================================

signoff-7 is ``make signoff`` at the default 6 threads in a clean clone of 050c8ba, with an empty build folder, run once from start to end.
050c8ba synthesizes with Yosys's own carry map and takes rebuffer chains out after the placement repair (runs/synth-2).
The clone had no copy of the locked limits beside it, so sign-off's lock check was not applicable in this run; CI runs it.
It took 212 min, with CI runs and the trial of the next ECO on the machine at the same time.

::

    SIGNOFF PASS keady_dmc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL: func slow ctl_clk skew 0.667 ns over 0.6 ns
    FAIL: shift slow scan_clk skew 0.667 ns over 0.6 ns
    FAIL: shift slow scan_clk/ctl skew 0.667 ns over 0.6 ns
    make signoff: failed: clock-report

The floorplan check passed on the final database for the first time since signoff-1: ``starting utilization 52.25% (cells 747297 um2, macros 770133 um2, core 2695.68 x 1077.30 um)``.
The scan shift simulation (16 chains, 8,368 flops), the four-state reset simulation, the hold-buffer report (1.00%, 746 cells) and the select-loop report (+0.512 ns routed at slow) passed.
The clock report failed on the ctl_clk skew at slow, in both modes.

Flow
----

===========================================  ===========================  ============================
figure                                       signoff-5 (afef839)          signoff-7 (050c8ba)
===========================================  ===========================  ============================
cells at synthesis, without buffers          47,478                       46,706
ctl_clk at ``make check-place-timing``       -0.235 ns (CI of 91577fb)    -0.022 ns
flow's setup slack after the tree            +0.02 ns                     -0.03 ns
flow's setup slack after global route        +0.05 ns                     -0.23 ns
global-route overflow after repair           0                            0
detailed-route vias                          540,750                      523,281
wire length                                  6.34 m                       6.13 m
===========================================  ===========================  ============================

At global route the setup repair stopped at -0.228 ns on ``u_scheduler.bank_met[29]``, where signoff-5's had reached +0.05 ns.
On the routed extraction the ECO stage read +0.316 ns at slow before its edits, and sign-off read +0.336 ns, so the loss was in the global-route estimate only.

Sign-off figures
----------------

=================================  ===========================  ==================================
figure                             signoff-5                    signoff-7
=================================  ===========================  ==================================
setup, slow / typical / fast       +0.317 / +1.664 / +2.430 ns  +0.336 / +1.968 / +2.629 ns
hold, slow / typical / fast        +0.216 / +0.108 / +0.018 ns  +0.096 / +0.089 / +0.036 ns
hold in shift, fast                +0.064 ns                    +0.040 ns
standard-cell area                 1,229,084 um2                1,221,432 um2
hold buffers                       1.09% (814 cells)            1.00% (746 cells)
static IR drop, VDD                0.290%                       0.229%
=================================  ===========================  ==================================

The clock tree
--------------

The clock report at slow in func:

::

    func   slow  ctl_clk        sinks  6283  sram  8  insertion 2.456  mean 1.963  skew 0.667 ns  sram -0.019 to 0.184 ns from the register mean
    func   slow  fab_clk        sinks  1803  sram  8  insertion 2.524  mean 2.180  skew 0.529 ns  sram -0.038 to 0.051 ns from the register mean
    func   slow  io_clk         sinks   298  sram  0  insertion 2.000  mean 1.951  skew 0.100 ns

The earliest ctl_clk registers came at 1.789 ns, in the queue head in the west.
Every register after 2.38 ns hung from one of two leaf buffers, ``clkbuf_leaf_206`` (2.456 ns) and ``clkbuf_leaf_234`` (2.430 ns).
Both were fed from the level-7 buffer ``clkbuf_7_114__f`` at (2129, 344) um through a ``clock_split`` buffer each, 665 and about 250 um to the north, near their registers: the wire and the split buffer took 0.42 and 0.40 ns past the level-7 output at 1.911 ns.
The tree stage had clustered these registers with a branch far from them.
The ECO stage of signoff-8 moves such leaves to earlier tree nets (runs/signoff-8).
