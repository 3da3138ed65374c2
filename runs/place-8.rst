place-8: wire RC, signal slew and the select loop
==================================================

The flow's estimates now use the layer RC fitted to the routed extraction (runs/parasitics-1), and the first run with them, from a clean build at commit 8653929 at 7 threads, was stopped in the clock-tree stage.
With the new values, placement met neither the ctl_clk bar nor the command-select loop's, and repair after the tree made no progress on the loop.
The placement check of that run read:

::

    ctl_clk worst -1.082 ns, bar -0.375 ns
    fab_clk worst -0.274 ns, bar -0.500 ns
    io_clk worst 2.584 ns, bar -0.625 ns
    select loop worst -1.082 ns at u_scheduler.rfc_ready[1]$_DFF_PN0_/D, bar -0.375 ns

After the tree, repair_timing over all 243 failing endpoints stood at -1.091 ns after 1,000 iterations, and a separate trial of setup repair over every endpoint on the placed database ended at -0.98 ns.

Cause
-----

The loop's worst path ran from a merge-buffer entry through the held-line compare to the refresh counter.
Two single-drive gates on long wires took 2.2 ns of it, with slews that the kit's limit of 2.5 ns allows:

::

     1    0.095    1.701    1.434    3.538 v _091496_/Y (sg13g2_nand4_1)
     1    0.060    0.926    0.768    7.665 ^ _095965_/Y (sg13g2_o21ai_1)

The kit has no stronger NAND4, so only a buffer beside the driver helps, and setup repair did not place one.
The placed database had many such nets at the slow corner:

==============  ==================
slew over       nets
==============  ==================
1.5 ns          239
1.0 ns          3,797
0.75 ns         9,194
==============  ==================

Fix
---

A trial on the placed database of 8653929 set a maximum transition of 0.75 ns on the design, ran repair_design with the flow's 20% margin, legalized, and repaired setup over every endpoint:

=============================================  ===========  ===========  ==============================
step                                           worst        TNS          cost
=============================================  ===========  ===========  ==============================
placed (8653929)                               -1.08 ns     --           --
repair_design, 0.75 ns limit, legalized        -0.74 ns     -23.50 ns    709 s, 4,085 buffers, +4.5%
repair_timing over every endpoint, legalized   +0.02 ns     0.00 ns      46 s
=============================================  ===========  ===========  ==============================

The flow SDC now sets ``set_max_transition 0.75`` on the design, so that every repair_design of the flow (placement, after the tree, global route) holds it, and the setup repair at placement covers every failing endpoint.
The sign-off constraints are unchanged and keep the kit's limits.

The clean run at 9de33ad (signoff-2) placed the same netlist differently, and its placement repair ended at -0.951 ns on the loop all the same:

::

    ctl_clk worst -0.951 ns, bar -0.375 ns
    select loop worst -0.951 ns at u_scheduler.bank_ready[21]$_DFF_PN0_/D, bar -0.375 ns

Its worst path has no slew over 0.55 ns. The trial repeated on its placed database found only 741 nets to mend under the 0.75 ns limit (16 s), after which setup repair over every endpoint (529 s) stopped at -0.87 ns.
The path runs 48 cells from window_scrub through scrub eligibility, the source priority and the start phase to the bank counter reload, four of them repeaters on one long wire.
The +0.02 ns of the trial was therefore a property of one placement, not of the loop: with wires at their fitted values the loop is too deep for one ctl_clk cycle.
The CI placement of 6f86259, which keeps the frozen outline (1.92 um wider than that of signoff-2), ended at -0.103 ns on the loop (u_scheduler.bank_ready[36]), within the bar, so the loop passes or fails at placement with small changes of the placement.
The RTL of the loop is the fix that remains, and it is listed open (select_loop).

Clock tree trials on the same placement
---------------------------------------

Two trees were built from one placement made just before 39ac76b, with estimates from the kit's values raised by a fifth, differing only in the distance between tree buffers:

=======================  ======================  =====================
distance between         latest ctl_clk register  delay cells to balance
buffers                  at placement             early registers
=======================  ======================  =====================
500 um                   2.676 ns                 185
300 um                   2.799 ns                 411
=======================  ======================  =====================

The flow keeps 500 um.
On the 500 um tree read with the fitted values at the typical corner, 245 clock-network pins were over 130 ps of slew, most of them leaf-buffer inputs on upper-level nets that run along the return SRAM row.
Splitting the far loads of each such net onto a sg13g2_buf_16 per group within 150 um (``flow/cts_repair.tcl``) left 87, with the worst at 0.176 ns apart from the io_clk port and the trunk inputs of the muxes, which now get a buffer of their own.

Not run
-------

The stopped run reached no routing. The trials ran outside the flow on copies of the databases, at 2 to 4 threads, and their figures are estimates on placement parasitics at the slow corner.
