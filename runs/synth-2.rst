synth-2: the carry map and the starting utilization
====================================================

The floorplan check failed on the starting utilization in signoff-5 and signoff-6: 52.54% at the frozen outline (cells 755,756 um2, macros 770,133 um2, core 2695.68 x 1077.30 um), against 52% within 0.5 points.
The outline cannot grow, since the locked limits hold the die area to the frozen outline.
The cells had to shrink by at least 1,280 um2.

Cause
-----

The flow's synthesis script adds its own carry map, a Kogge-Stone network (``-extra-map lcu_kogge_stone.v``), whenever SYNTH_OPERATIONS_ARGS is empty.
Without it, Yosys maps carry chains with its own Brent-Kung network, which needs fewer prefix cells.
The design has many counters and compares (timing counters, their flags, the init timer, refresh credit, pointers), so the map counts.

Each figure below is from ``make synth`` on the RTL of 0a7571d, with only the setting named changed (``ABC_AREA = 1`` in each, unless named).
Area is the synthesized standard cells without buffers, as the floorplan measures it.

=============================================  ==========  =======  ==============  =====================
synthesis                                      cells [1]   flops    area            starting utilization
=============================================  ==========  =======  ==============  =====================
flow default, Kogge-Stone map (signoff-5)      47,478      8,368    755,723 um2     52.54%
Yosys's Brent-Kung map                         46,706      8,368    747,281 um2     52.25%
Kogge-Stone map, ABC speed script (not used)   37,221      8,368    757,896 um2     52.62%
=============================================  ==========  =======  ==============  =====================

[1] cells without buffers, delay cells and ties.
The utilization column is computed from the area column and the frozen core; the floorplan check of signoff-7 read 52.25% (cells 747,297 um2).
The speed script was measured only to see whether the mapping script set the area; it gives more area, not less, and was not taken further.

The change sets ``SYNTH_OPERATIONS_ARGS = -top keady_dmc`` in ``flow/config.mk``.
The setting must not be empty, or the flow adds its map again; ``-top`` names the top that the flow's hierarchy step already names, and the netlist is identical to the one of an empty setting with the map left out.

Placement
---------

The first placement of the new netlist (a trial clone at 8 threads) met a repair fault.
Setup repair at placement ended at -0.009 ns by its own count, and after legalization the slack was -2.910 ns:

::

    final |      11 |     212 |      176 |      0 |    93 |    +0.1% |   -0.009 | ... | u_dfi_command.init_timer\[16\]$_DFF_PN0_/D
    worst slack max -2.91

The worst path ran from ``u_dfi_command.init_timer[1]`` through 60 ``rebuffer*`` cells in a row, each driving only the next.
Stacked at one spot before legalization they added almost nothing; spread apart by it, they were 7 ns of wire and buffers.
106 rebuffer cells in all drove only another rebuffer cell.

``flow/place_repair.tcl`` now takes out every rebuffer cell that drives only another rebuffer cell, and runs setup repair again without new buffers (``-skip_buffering``), before legalization; it stops if a chain remains.
On the trial's placement, with every corner loaded, the slack went from -0.233 ns after the first repair (67 chained cells) to -0.233 ns with the chains taken out and +0.054 ns after the second repair, with no chain left.
In signoff-7 the step found 106 chained cells, and the flow's slack after legalization was -0.02 ns.

``make check-place-timing`` on the placed database, slow corner, mode func:

===================  =====================  ==================
figure               CI of 91577fb (old)    signoff-7 (new)
===================  =====================  ==================
ctl_clk worst        -0.235 ns              -0.022 ns
fab_clk worst        +0.161 ns              +0.161 ns
io_clk worst         +3.405 ns              +3.524 ns
select loop worst    -0.235 ns              -0.022 ns
===================  =====================  ==================

The bar is -0.375 ns for ctl_clk and the loop.
The sign-off figures of the new netlist are in runs/signoff-7 and runs/signoff-8.
