parasitics-1: estimated against extracted wire parasitics
=========================================================

The flow repairs slew, capacitance and timing on estimated parasitics, at placement and after the clock tree (``estimate_parasitics -placement``) and at global route (``estimate_parasitics -global_routing``), from the kit's layer RC.
This record compares those estimates with the sign-off extraction (OpenRCX with the kit's rules, slow corner, capacitance 1.12 times nominal) of the routed database of the previous full run, net by net.
The databases were 3_place, 4_cts, 5_1_grt (with its guides) and 6_final of that run. No flow stage was run again.

::

    CORRELATION_RESULTS=<flow results>/ihp-sg13g2/keady_dmc/base \
    CORRELATION_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef \
    CORRELATION_OUT=<scratch> CORRELATION_RC=<layer RC file, the kit's by default> \
      openroad -no_splash -threads 3 -exit scripts/parasitic_correlation.tcl

Every figure is for the wire alone (total capacitance with coupling, and Elmore delay from the driver to the worst sink), with pin capacitance left out on both sides.
Nets are matched by name, so the placement and clock-tree figures leave out nets that repair created or renamed later.
No clock net of the routed design exists before the tree is built, so the clock wire RC is judged on the estimate after the tree (cts).
A net counts as critical where its driver has negative setup slack at the slow corner (the flow's SDC, the slow Liberty and the extraction, without the sign-off's derates).

Layers
~~~~~~

Signal nets with at least 20 um of routed wire were fitted by least squares on their routed length per layer and their via count.
The median is over nets with at least 80% of their wire on the layer.

=======  =====  ==========  ======  ==========  ======  ========  ======  ========
layer    nets   median      fit     kit         fit     kit       proposed
-------  -----  ----------  ------  ----------  ------  --------  ----------------
\        \      fF/um       fF/um   fF/um       ohm/um  ohm/um    fF/um   ohm/um
=======  =====  ==========  ======  ==========  ======  ========  ======  ========
Metal2   4018   0.167       0.153   0.169       0.436   2.535     0.190   0.45
Metal3   6766   0.218       0.219   0.183       0.441   1.543     0.245   0.45
Metal4   691    0.190       0.176   0.166       0.435   0.631     0.215   0.45
Metal5   1920   0.238       0.238   0.086       0.440   0.684     0.260   0.45
via      \      \           0.116   \           20.09   2.00      \       20.0
=======  =====  ==========  ======  ==========  ======  ========  ======  ========

Metal5 carries 32% of the signal wire, 40% on nets over 100 um and 56% on nets over 1 mm, and the kit gives it 0.086 fF/um against 0.238 extracted.
That single value explains most of the shortfall on long nets.
About half the extracted capacitance of a long net is coupling (median 51%).
The kit's resistances are three to six times the extracted 0.44 ohm/um on Metal2 and Metal3, and its via resistance is a tenth of the 20 ohm per cut that sign-off applies, so short nets with via stacks are underestimated and long ones overestimated in R.
Metal1 carries no routed wire in this design (routing starts at Metal2).

Ratios
~~~~~~

Routed over estimated, per net, with the kit's RC and then with the proposed RC below (same databases, estimates made again).
The length-weighted figure weights each net's ratio by its routed length.

===========  ======  =======  ==========  =====  =====  =====  =====  =====  =====
quantity     stage   nets     subset      kit                  proposed
-----------  ------  -------  ----------  -------------------  -------------------
\            \       \        \           med    p90    lw     med    p90    lw
===========  ======  =======  ==========  =====  =====  =====  =====  =====  =====
cap          grt     signal   all         0.848  1.315  1.493  0.699  0.963  0.851
cap          grt     signal   >100 um     1.176  2.271  1.634  0.867  1.004  0.877
cap          grt     signal   critical    0.864  1.302  1.330  0.705  0.969  0.831
cap          grt     clock    all         0.894  1.155  1.074  0.727  0.912  0.799
cap          grt     clock    >100 um     1.012  1.283  1.155  0.811  0.933  0.831
cap          cts     signal   >100 um     1.281  1.574  1.395  0.836  1.028  0.911
cap          cts     signal   critical    1.234  1.730  1.408  0.806  1.130  0.920
cap          cts     clock    >100 um     1.315  1.643  1.761  0.813  0.969  1.029
cap          place   signal   >100 um     1.291  1.637  1.524  0.843  1.069  0.995
Elmore       grt     signal   >100 um     0.962  2.411  1.282  0.781  1.281  0.801
Elmore       grt     signal   critical    1.018  2.786  1.279  0.694  1.435  0.832
Elmore       grt     clock    >100 um     1.041  1.846  0.939  0.826  1.207  0.805
Elmore       cts     signal   >100 um     0.651  1.533  0.698  0.611  1.231  0.666
Elmore       cts     clock    >100 um     1.344  2.638  1.539  0.811  1.534  0.842
===========  ======  =======  ==========  =====  =====  =====  =====  =====  =====

At global route 66651 signal nets were compared (13603 over 100 um, 6130 critical) and 2613 clock nets (649 over 100 um).
The full table, including means, stands in the script's output (``table.txt``), and the per-net figures in ``nets.csv`` beside it.

Largest growth
~~~~~~~~~~~~~~

The 20 nets whose extraction most exceeds their global-route estimate are all bits of the io pass-through bus, with the kit's RC.

==========  =====================  ==========  =====  ======  =====  ======  ======  ========
net         bit                    driver      HPWL   routed  M5     routed  grt     coupling
\           \                      \           um     um      share  fF      fF      share
==========  =====================  ==========  =====  ======  =====  ======  ======  ========
net23797    io_to_l2_in[141]       buf_8       2278   2770    0.76   732     292     0.75
net23735    l2_to_io_in[108]       buf_8       2203   2260    0.80   630     205     0.79
net23644    l2_to_io_in[92]        buf_8       2249   2287    0.92   622     203     0.78
net23674    l2_to_io_in[56]        buf_8       2108   2149    0.82   608     190     0.81
net31628    l2_to_io_out[90]       buf_2       2161   2169    0.93   601     187     0.80
net23739    l2_to_io_in[101]       buf_8       2228   2233    0.96   609     198     0.78
net23696    l2_to_io_in[32]        buf_8       2169   2306    0.86   622     213     0.77
net23746    io_to_l2_in[95]        buf_8       2072   2079    0.97   590     184     0.81
net23754    io_to_l2_in[88]        buf_8       1850   2431    0.77   656     257     0.77
net23645    l2_to_io_in[91]        buf_8       2210   2259    0.92   595     200     0.76
net23649    l2_to_io_in[83]        buf_8       2220   2265    0.91   598     204     0.75
net23643    l2_to_io_in[96]        buf_8       2222   2248    0.93   602     209     0.78
net31672    l2_to_io_out[135]      buf_2       1804   2573    0.69   677     289     0.74
net23730    l2_to_io_in[113]       buf_8       2228   2318    0.71   588     203     0.75
net23694    l2_to_io_in[34]        buf_8       2163   2261    0.84   604     220     0.75
net23722    l2_to_io_in[121]       buf_8       2223   2256    0.75   622     239     0.78
net31626    l2_to_io_out[94]       buf_2       2058   2102    0.81   574     193     0.77
net23676    l2_to_io_in[53]        buf_8       2046   2111    0.88   585     204     0.80
net23641    l2_to_io_in[98]        buf_8       2108   2169    0.92   579     200     0.77
net31627    l2_to_io_out[93]       buf_2       2110   2122    0.91   574     198     0.77
==========  =====================  ==========  =====  ======  =====  ======  ======  ========

Each of them joins a pin on one edge to the pass-through register of its bit, or that register to the pin on the other edge, because the placer put the register next to one edge.
Their pins lie between y = 746 and 981 um, at the height of the return row (850 to 987 um) and of the io corridor, so the wires cross the die through the io corridor and over the return row, mostly on Metal5, beside the other bits of the bus and the Metal5 straps of the grid.
Routed length is within 7% of the HPWL and within 3% of the guide for 17 of them, so they took no detour.
net23797, net23754 and net31672 are 22% to 43% longer than their HPWL, with 21% to 27% of their wire on Metal4, and their guides were already as long, so global routing moved them off the crowded Metal5 band near the return row.
The growth comes from the layer value (Metal5 at 0.086 fF/um in the kit) and from coupling (75% to 81% of the total, to the neighbouring bits and the straps), not from the floorplan.
Their setup slack is 2.4 to 3.8 ns, so they do not set timing.
They do matter electrically: net31672 (677 fF) and net31628 (601 fF) are driven by a sg13g2_buf_2, whose limit at the slow corner is 600 fF, because repair saw about 190 to 290 fF.
With the proposed RC the global-route estimate of each of these nets is 2% to 10% under its extraction (for example net23735 at 567 against 630 fF).
Raising Metal5 further for them would overstate every other Metal5 net, so the cure for the bus lies in its placement and spacing.
A placement fence at the middle of the io corridor for both register stages would halve each of these wires, and a wider spacing rule on the bus would cut the coupling, both in the pin plan and its fences rather than in the macro rows.

Proposed layer RC
~~~~~~~~~~~~~~~~~

The values stand for the slow-corner extraction, in the kit's units (kohm/um, pF/um).

=============  ===========  ========  ==================================================================================================
value          R            C         reason
=============  ===========  ========  ==================================================================================================
Metal2         4.5E-04      1.90E-04  the p75 of long Metal2 nets (0.186), and R is the fit of 0.436 ohm/um rounded up
Metal3         4.5E-04      2.45E-04  the p75 of long Metal3 nets (0.231 over 100 um, 0.246 over 500 um)
Metal4         4.5E-04      2.15E-04  the p75 of long Metal4 nets (0.216)
Metal5         4.5E-04      2.60E-04  the p75 of long Metal5 nets (0.258), three times the kit's value, because the io bus is packed there
signal wire    1.2E-03      2.65E-04  routed fF per um of HPWL is 0.241 to 0.263 on nets over 100 um, and R with vias is 1.34 ohm/um over 100 um and 1.0 over 300 um
clock wire     2.48603E-03  2.55E-04  after the tree the clock capacitance was 1.76 times the estimate length-weighted, and the kit's R lies above the routed 1.88 ohm/um
Via1 to Via4   2.0E-02      \         20 ohm per cut, as sign-off applies and the fit gives
=============  ===========  ========  ==================================================================================================

With these values the capacitance estimate is at or above the extraction on nets over 100 um for 89% of the signal nets at global route (98% of the clock nets), 87% after the tree (92% of the clock nets) and 84% at placement.
The median overestimate is 15% at global route and 20% after the tree, and the length-weighted clock capacitance after the tree stays 3% under.
Elmore delay is at or above for 74% of the long signal nets at global route and 82% after the tree.
The flow's current ``set_rc.tcl`` (the kit's values with capacitance 1.2 times) leaves long signal nets at global route at median 0.981, p90 1.891 and length-weighted 1.362, because it keeps Metal5 at 0.103 fF/um.

Notes
~~~~~

This ORFS reads the layer RC from ``LAYER_PARASITICS_FILE`` (``scripts/load.tcl``), not from ``SET_RC_TCL``, which only its variable list and the asap7 platform mention.
Its detailed-placement script sources the kit's ``setRC.tcl`` after loading the design whatever that variable says, so every hook of that stage must source the project's file itself.

The estimates are single-valued, while sign-off scales capacitance by 0.88 at the fast corner.
Values chosen for the slow corner therefore overstate wire capacitance at the fast corner by about 27%, which makes hold repair there optimistic on data wires.
``set_layer_rc`` and ``set_wire_rc`` take ``-corner``, so the flow's three corners could each get their own scale.

Not run or not checked: no flow stage was run with the proposed RC, so its effect on repair, area and hold is unknown.
Elmore delays leave out pin capacitance, critical nets are judged without the sign-off's derates, and the coupling was not split by aggressor (bus bits against grid straps).
