eco-1: repair on the routed database
====================================

``make eco`` (``flow/eco.mk``, ``flow/eco.tcl``) repairs the router's database on its own extraction and reroutes only what changed.
It is not part of ``make final`` yet, for the reasons below.
It was tried on the routed database of signoff-1 (d50d1af), outside the flow's build folder.

Cause of the earlier failure
----------------------------

The first version of the stage ended its reroute with 828,195 violations.
OpenRCX's extract_parasitics rewrites the wire of every net that it reads, in its own order and without most of the router's patch shapes.
The router could then not read some wires back (DRT-1010, non-orthogonal segments on SRAM and port pin nets) and could not route beside the rest without violations.
The stage now runs each extraction in a session of its own on a written database, loads the SPEF of each corner, and keeps the routed wires of the repaired session untouched except on nets whose pins changed.

Trials
------

Both trials ran at 4 threads on the same database.
The first used the script without the displacement limit and without holding the registers' size.
The second ran the committed script: resized cells that legalization moved more than 20 um are put back at their old size and place, and registers, latches and clock gates keep their size (see below).
Both ended with no routing and no antenna violations.

==================  ====================  ====================  ====================
slow corner, func   before                first trial           second trial
==================  ====================  ====================  ====================
setup WNS / TNS     -4.731 / -476.73 ns   -1.812 / -219.60 ns   -2.060 / -343.30 ns
setup endpoints     787                   380                   533
hold WNS            -0.128 ns             -0.376 ns             -0.092 ns
hold at typ / fast  -0.059 / +0.002 ns    -0.170 / -0.072 ns    +0.013 / -0.023 ns
slew / cap pins     207 / 171             41 / 43               16 / 35
cells added         --                    331                   471
stage time          --                    188.6 min             155.0 min
==================  ====================  ====================  ====================

In the first trial repair took 2.7 min, the incremental global route 4.1 min, detailed routing 42.9 min and three rounds of antenna repair 93 min, since each round reruns the router's first passes over the whole die.
In the second, detailed routing took 33.8 min and five rounds of antenna repair 111.5 min.
The second trial lost some setup repair with the registers held at their size, and kept hold within 0.1 ns of where it started.
It still moved added cells up to 193.5 um, and 109 clock nets whose pins had not changed lost their wires in the incremental global route.

Hold in the first trial
-----------------------

Hold got worse because capture clocks moved, not through either repair.
Setup repair sized 109 registers from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, which is 0.48 um wider, and legalization moved 80 of them, 39 by more than 20 um and one by 261 um, most of them ``u_fab_request.beat_data`` flops in full rows near the north edge.
Their clock leaf nets were then rerouted over that distance.
On the worst path, a synchronizer's first stage on scan_clk at the slow corner, the leaf buffer's load went from 48 to 238 fF:

::

    before  8  0.048  0.163  0.210  2.396 ^ clock_balance_func_1_15633596/X (sg13g2_buf_2)
                                       0.177 slack (MET)
    after   8  0.238  0.761  0.571  2.773 ^ clock_balance_func_1_15633596/X (sg13g2_buf_2)
                                      -0.376 slack (VIOLATED)

Launch clocks and data paths were unchanged within about 0.02 ns, and the 17 hold buffers of the repair mended every hold miss from before the ECO.
Of the 2,613 clock nets, 243 got new wires, and 199 of those kept their pins, so the incremental global route ripped them up; two of them became slower and explain the remaining misses at the fast corner.
The stage now keeps every register and clock gate at its size (set_dont_use on the scan flops, latches and gates) and reports the clock nets with unchanged pins that lost their wires.

Open
----

The incremental global route left 3,676 nets without wires in the second trial, against 1,807 changed, because it also rips up nets through gcells that the new cells filled, clock nets among them.
Added cells are not held near their drivers, and antenna rounds take most of the stage's time.
At over two and a half hours the stage does not fit the flow's run time, and no sign-off run is repaired by it.
