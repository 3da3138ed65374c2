signoff-15: antenna diodes at gates near the limit
===================================================

signoff-15 is the layout of release 1.4's RTL with the SRAM antenna diodes of signoff-14 and, after detailed routing, a diode beside every gate that OpenROAD reads within 10% of a cumulative antenna limit (090a6bb).
Its stages up to routing are those of signoff-14, taken from signoff-14's build folder, whose inputs are equal by content at 090a6bb, so they were not run again.
``make signoff`` at 090a6bb, at the default 8 threads, ran the ECO stage (46 min) and the final stage (5 min) and then sign-off and the project's checks, which ran after 1afcec4 had changed only the names in the antenna report.

Cause and fix
-------------

In signoff-14 the stricter antenna check found one gate net over the limit, the D input of u_fab_return.capture_data[43] at 201 on Metal4, where OpenROAD's check read 199.73 and so left it unrepaired.
The deck measures gate area and wire in the GDS, and OpenROAD takes the gate area from the LEF and the wire from its own model of the route.
On signoff-14's GDS, with the deck's limit lowered to 150 for a trial, the deck read the 104 gates that both tools read at 150 or more up to 2.5% above OpenROAD.

The ECO stage now lowers the cumulative limits of the routing layers by 10% for one check of OpenROAD's, restores them at once, and puts an sg13g2_antennanp beside every gate so flagged (``flow/antenna_margin.tcl``).
The new diodes are legalized with every other cell held, and their nets are routed again, in up to three rounds.
A gate that already has a diode on its net within 50 um gets no second one.

::

    eco: 35 diodes beside gates within 10% of a cumulative antenna limit in 3 rounds, 31.1 min
    eco: 0 rounds of antenna repair, 0.3 min
    eco: 1 gates left within 10% of a cumulative antenna limit
    eco: 0 routing violations

The first round placed 33 diodes, up to 59.6 um from their gates in full rows, and the next two rounds one each on a net that rerouting had brought within the margin.
The gate left within the margin is the scan input of u_queue_head.g_class_sync[0].g_bit[1].u_desc_head_sync.sync_stages[2], at 188.29 on Metal2 by OpenROAD. Its diode stands 23 um away, since the row beside the gate is full, and the router joined it above Metal2.

=================================  ==================================  ==================================
stricter antenna check             signoff-14                          signoff-15
=================================  ==================================  ==================================
gates over 200                     2 (1 net)                           none
worst gate, deck limit at 150      201 on Metal4                       191 on Metal2 (sync_stages[2]
                                   (capture_data[43])                  above)
worst SRAM gate, same trial        160 on Metal4 (u_return_ram0)       160 on Metal4 (u_return_ram0)
deck time                          13 min                              23 min
=================================  ==================================  ==================================

The figures of the trial rows come from a copy of the stricter deck with its limit for gates without a diode set to 150, run once on each layout outside ``make antenna-check``.
``make antenna-check`` itself passed on signoff-15 with every rule read and no gate over 200.

Timing after the ECO stage
--------------------------

::

    eco after slow: setup 0.197 ns, tns 0.00 ns, hold 0.110 ns
    eco after typ: setup 1.704 ns, tns 0.00 ns, hold 0.083 ns
    eco after fast: setup 2.455 ns, tns 0.00 ns, hold 0.028 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over

The project's checks and sign-off
---------------------------------

::

    PASS scan-sim: 16 chains, 8393 flops, 1006 shift cycles, SRAM clock edges 0 on 16 pins
    xcheck: PASS
    func   slow  ctl_clk   sinks 6303  sram 8  insertion 2.223  mean 1.954  skew 0.415 ns  sram -0.110 to 0.208 ns from the register mean
    func   slow  fab_clk   sinks 1808  sram 8  insertion 2.342  mean 2.067  skew 0.436 ns  sram -0.029 to 0.236 ns from the register mean
    func   762 hold buffers, 12421 of 1236936 um2 of standard cells, 1.00%
    func   select loop worst 0.212 ns on ctl_clk
    check_floorplan: pass
    regs-clear-check: PASS (the fab reset reaches the six registers only through flops; the bad copy fails)
    antenna-check-cases: the check failed the bare wire and passed the wire with a diode, as it must
    antenna-check: PASS: 31 rules read, no gate over a limit
    SIGNOFF PASS keady_dmc: 30 passed; not applicable: frozen, rebuilt, levels, record
    make signoff: every step passed

Sign-off ran in about 55 min, and the mutants check caught 26 of 30 and 19 of 20 in control logic, with the survivors of signoff-14, and the faults check 12 of 12.

=================================  ==================================  ==================================
figure                             signoff-14                          signoff-15
=================================  ==================================  ==================================
setup, slow / typical / fast       +0.212 / +2.144 / +2.714 ns         +0.212 / +2.144 / +2.714 ns
hold, slow / typical / fast        +0.092 / +0.083 / +0.027 ns         +0.090 / +0.083 / +0.027 ns
shift setup at slow, hold at fast  +16.115 / +0.056 ns                 +16.128 / +0.057 ns
ctl_clk, slow                      2.223 / 0.415 ns                    2.223 / 0.415 ns
fab_clk, slow                      2.339 / 0.437 ns                    2.342 / 0.436 ns
io_clk, slow                       1.848 / 0.075 ns                    1.849 / 0.072 ns
scan_clk in shift, slow            2.483 / 0.514 ns                    2.487 / 0.518 ns
ctl_clk SRAM pins from the mean    -0.111 to +0.204 ns                 -0.110 to +0.208 ns
fab_clk SRAM pins from the mean    -0.026 to +0.236 ns                 -0.029 to +0.236 ns
clock-pin slew at typical          78.4 ps                             78.4 ps
hold buffers                       1.00% (762 cells)                   1.00% (762 cells)
select loop at slow                +0.212 ns                           +0.212 ns
standard-cell area                 1,236,762 um2                       1,236,936 um2
static IR drop, VDD / VSS          0.176% / 0.262%                     0.177% / 0.262%
power at typical, workload         132.6 mW                            132.5 mW
=================================  ==================================  ==================================

Clock rows are insertion / skew from ``make clock-report``; the other figures are sign-off's.
The shift setup figure is the smaller of setup and recovery at slow, and in both runs it is recovery at a reset input.

Not checked
-----------

No stage up to routing was run again for this record, and a build of 090a6bb from an empty folder was not made; detailed routing is not repeatable to the via between builds, so such a build can place the margin diodes on other nets.
The 2.5% gap between the two tools was measured on one layout, on the gates that both read at 150 or more, and the margin of 10% rests on it.
