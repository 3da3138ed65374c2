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

Not checked
-----------

The stricter check was not run on signoff-13's own GDS.
