signoff-14: antenna diodes at the SRAM pins
===========================================

signoff-14 is the layout of release 1.4's RTL with an antenna diode (sg13g2_antennanp) at every SRAM input and beside every gate that an SRAM output drives (2a322b8).
It was built at the default 8 threads in the working checkout, with a build folder that was empty at the start, every stage at 2a322b8 in 148 min of tool time, and ``make signoff`` ran at 9cb03b6, which adds only a paragraph of the plan, with every stage found unchanged by content.

Cause and fix
-------------

Sign-off's antenna check sees an SRAM only through its LEF.
In the GDS the wire inside the macro counts too, and the LEF gives an input up to 16.4 um2 of Metal2 inside the macro on 0.2 um2 of gate, 41% of the kit's cumulative limit of 200.
A stricter copy of the kit's antenna deck, in which a diode or a driver protects a gate only through the metals that join it, therefore finds SRAM input nets over the limit in layouts that pass sign-off.
``flow/macro_diodes.tcl`` now puts a diode on every SRAM input's net at the pin, just beyond the 20 um keep-out band, and one beside every gate that an SRAM output drives, after the last repair at global route and again after the ECO's edits.
``make antenna-check`` runs the stricter deck on the final GDS.

::

    macro diodes: 2448 at SRAM inputs, 234 beside gates that SRAM outputs drive
    max displacement           49.6 u
    macro diodes: 0 at SRAM inputs, 0 beside gates that SRAM outputs drive      (ECO stage)

=================================  ==================================  ==================================
stricter antenna check             1a88767, rebuilt at 4 threads       9cb03b6 (signoff-14)
=================================  ==================================  ==================================
nets over 200                      8 (14 gates)                        1 (2 gates)
worst at an SRAM input             265 on Metal3 (u_return_ram0)       none over
SRAM instances with a net over     u_return_ram0, u_return_ram1        none
other nets over                    3 (201 to 202)                      u_fab_return.capture_data[43],
                                                                       201 on Metal4
deck time                          13 min                              13 min
=================================  ==================================  ==================================

The rebuild of 1a88767 took the placed and clock-tree databases of this run (the stages up to the tree are equal by content) and routed them at 4 threads, so it is not the layout of signoff-13; its faults are of the kind described above, on other nets.
The check's own cases passed: the bare wire on an SRAM input failed at 316 and the wire joined to a diode passed.
The one net left over the limit is a miss, listed as ``antenna_check`` in ``signoff/pending``.
The diodes beside the gates that SRAM outputs drive do not cover a gate behind a buffer, and the check names the instance of a standard-cell gate only by its cell and place, since the GDS and DEF origins differ.

Routing and the ECO stage
-------------------------

The first global route had no overflow and 7.32 m of wire, and its last repair ended at -0.34 ns on global-route parasitics.
The tree stage took 25 min, global routing 38 min and detailed routing 49 min, and detailed routing ended with no violation.

::

    eco before: 0 setup and 18 hold endpoints fail, 144 slew and 0 capacitance pins over
    eco: sram clock taps: 4 gates moved
    eco: 33 cells added, 0 resized, 6 removed
    eco: 0 routing violations
    eco after slow: setup 0.197 ns, tns 0.00 ns, hold 0.112 ns
    eco after typ: setup 1.720 ns, tns 0.00 ns, hold 0.083 ns
    eco after fast: setup 2.465 ns, tns 0.00 ns, hold 0.029 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over

The project's checks and sign-off
---------------------------------

::

    PASS scan-sim: 16 chains, 8393 flops, 1006 shift cycles, SRAM clock edges 0 on 16 pins
    xcheck: PASS
    func   slow  ctl_clk   sinks 6303  sram 8  insertion 2.223  mean 1.954  skew 0.415 ns  sram -0.111 to 0.204 ns from the register mean
    func   slow  fab_clk   sinks 1808  sram 8  insertion 2.339  mean 2.063  skew 0.437 ns  sram -0.026 to 0.236 ns from the register mean
    func   762 hold buffers, 12421 of 1236762 um2 of standard cells, 1.00%
    func   select loop worst 0.212 ns on ctl_clk
    check_floorplan: pass
    regs-clear-check: PASS (the fab reset reaches the six registers only through flops; the bad copy fails)
    antenna-check-cases: the check failed the bare wire and passed the wire with a diode, as it must
    antenna-check: FAIL: 2 gates over a limit, in 1 groups of one instance and ratio
    SIGNOFF PASS keady_dmc: 30 passed; not applicable: frozen, rebuilt, levels, record
    make signoff: failed: antenna-check

Sign-off ran in 58 min, and its antenna check (OpenROAD's, by the LEF) found 0 nets over a rule.
The mutants check caught 26 of 30 and 19 of 20 in control logic, with the survivors of signoff-13, and the faults check 12 of 12.

=================================  ===========================  ==================================
figure                             signoff-13                   signoff-14
=================================  ===========================  ==================================
setup, slow / typical / fast       +0.289 / +2.142 / +2.713 ns  +0.212 / +2.144 / +2.714 ns
hold, slow / typical / fast        +0.135 / +0.077 / +0.017 ns  +0.092 / +0.083 / +0.027 ns
shift setup at slow, hold at fast  +16.118 / +0.058 ns          +16.115 / +0.056 ns
ctl_clk, slow                      2.228 / 0.419 ns             2.223 / 0.415 ns
fab_clk, slow                      2.358 / 0.435 ns             2.339 / 0.437 ns
io_clk, slow                       1.848 / 0.078 ns             1.848 / 0.075 ns
scan_clk in shift, slow            2.492 / 0.522 ns             2.483 / 0.514 ns
ctl_clk SRAM pins from the mean    -0.131 to +0.182 ns          -0.111 to +0.204 ns
fab_clk SRAM pins from the mean    -0.052 to +0.207 ns          -0.026 to +0.236 ns
clock-pin slew at typical          81.1 ps                      78.4 ps
hold buffers                       1.02% (765 cells)            1.00% (762 cells)
select loop at slow                +0.289 ns                    +0.212 ns
standard-cell area                 1,222,325 um2                1,236,762 um2
static IR drop, VDD / VSS          0.183% / 0.265%              0.176% / 0.262%
power at typical, workload         132.6 mW                     132.6 mW
=================================  ===========================  ==================================

Clock rows are insertion / skew from ``make clock-report``; the other figures are sign-off's.

Not checked
-----------

The stricter check was not run on signoff-13's own GDS, and no release run, ``make handoff`` or CI run was made from this layout.
The one net over the limit was not repaired, since a repair means another ECO stage and sign-off run.
