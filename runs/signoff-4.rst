signoff-4: stopped in global route
==================================

``make signoff FLOW_CORES=8`` ran in a clean clone of 054e754, which adds to signoff-3 a port buffer on each scan_in port, buffers on SRAM inputs over 0.35 ns of slew at global route, and a hold margin of 0.08 ns.
It stopped in global route after 41 minutes:

::

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Placement ended at -0.41 ns (slow, func, ideal clocks), and the tree and its repair at +0.051 ns of setup and +0.080 ns of hold on placement parasitics.
The first global route had no overflow.
The flow's repair at global route then inserted 173 buffers and resized 103 cells, and the incremental route after its legalization stopped on overflow, before the project's own repair and the SRAM input buffers in ``flow/route_repair.tcl`` ran.
The router wrote no congestion report, so where the overflow lay is not known.
signoff-3 passed the same step with 2 overflows in its first route, so the incremental route fails or passes on small changes of the placement, as the select loop did at placement before 06ddd9c.

A trial global route of the same tree database, at the slow corner only and with the flow's settings, ended its first route with 2 overflows, both horizontal in the fab strip north of the return row near x = 850 um, where the clock-rule trial of runs/signoff-3 also overflowed.
The CI placement of 6a5d8f1, with the same flow, missed the ctl_clk placement bar (-0.409 against -0.375 ns, on ``u_scheduler.bank_ready[29]``).
The changes of 054e754 were reverted at 34a5cfc, so the flow is again that of signoff-3.

Not run: detailed routing, sign-off and the project's checks. The fixes of 054e754 are therefore unjudged.
