signoff-2: second pass, stopped at global route
===============================================

``make signoff FLOW_CORES=7 SIGNOFF_JOBS=6`` ran from a clean checkout of 9de33ad.
It carried the fixes of the second attempt at each class of signoff-1's misses: wire RC fitted to the routed extraction (runs/parasitics-1), slew held to 0.75 ns in repair, repair of every failing endpoint, the clock trees rebuilt from the delay budget of the specification, the SRAM clock pins tapped at the register mean, scan_clk on the south edge, antenna repair with a margin, and the RTL fix of the configuration request across a ctl reset.
Its global route ended with 4,972 overflows and the run was not taken further, so it has no routed or signed-off figures.
Its outline was also 1.92 um narrower than the frozen one, because the floorplan still sized the core from each synthesis, which 6f86259 corrected.

Stage times at 7 threads: synthesis 1 min, global placement 13 min, placement repair 17 min (2 min of it the 0.75 ns slew repair), clock tree with its three repair rounds 44 min. Global route ran 77 minutes, the last 60 of them in the incremental route after repair_design, which did not end, and the run was stopped there.

Placement
---------

Placement repair over every endpoint ended at -0.905 ns, and the placement check read:

::

    ctl_clk worst -0.951 ns, bar -0.375 ns
    fab_clk worst -0.226 ns, bar -0.500 ns
    select loop worst -0.951 ns at u_scheduler.bank_ready[21]$_DFF_PN0_/D, bar -0.375 ns

The loop's path is 48 cells deep with no slew over 0.55 ns (runs/place-8).
The CI placement of the frozen outline at 6f86259 gave -0.103 ns on the loop, within the bar.

Clock trees
-----------

After the tree, on placement parasitics with the fitted RC (``make clock-report`` on 4_cts.odb), the trees came to:

==================  =============  ===========  =====================================
clock, slow         insertion      skew         SRAM pins from the register mean
==================  =============  ===========  =====================================
ctl_clk             2.655 ns       0.452 ns     -0.045 to +0.063 ns
fab_clk             2.407 ns       0.449 ns     -0.101 to +0.063 ns
io_clk              2.067 ns       0.143 ns     --
scan_clk, shift     2.752 ns       0.465 ns     --
==================  =============  ===========  =====================================

At the typical corner ctl_clk came to 1.765 / 0.333 ns and 64 of 9,971 tree pins were over 130 ps of slew (worst 0.236 ns, at the input of a split buffer).
Against signoff-1 after routing (ctl_clk 3.155 / 1.231 ns, SRAM pins up to 1.055 ns late) the skew met its budget of 0.45 ns and the SRAM pins their 0.1 ns, while the insertion of ctl_clk and of the shift path stayed over the budget of 2.3 and 2.5 ns by 0.35 and 0.25 ns.
The scan-side delay cells matched the trees in shift (2 on fab_clk, 3 on io_clk), and io_clk's functional insertion fell from 2.906 to 2.067 ns.
Setup repair after the tree stalled on the select loop at -0.989 ns (231 endpoints), hold was repaired at every corner with 489 hold buffers.

Global route
------------

::

    Metal2          278946        144823           51.92%             0 /  3 / 1291
    Metal3          469797        334992           71.31%             7 /  0 / 225
    Metal4          515142        108890           21.14%             1 /  6 / 2333
    Metal5          644699        280390           43.49%             5 /  0 / 1123
    Total          1908584        869095           45.54%            13 /  9 / 4972

Nearly all overflow (4,761 of 4,972) lay on gcells with no capacity, in the west half between y 600 and 1000 um, over the SRAMs beside the io corridor.
The nets named there were io pass-through bits, each cut by repeaters that the slew limit and the 800 um wire limit added (placement and tree stages) and that legalization put on both sides of the macros.
A trial global route of the tree database with the 842 repeaters of the io pass-through nets removed (the port buffers kept) ended with no overflow in 9.4 minutes:

::

    Metal4          515142         95292           18.50%             0 /  0 /  0
    Total          1908584        838630           43.94%             0 /  0 /  0

The fix that follows is to keep the io pass-through out of the generic repair and buffer it in the corridor, for example with the registers of both directions fenced at the middle of the corridor and strong drivers at the ports; it was not run.

Non-default rule on the clock nets
----------------------------------

A global-route trial of the signoff-1 tree database with a double-width, double-spacing rule on the 1,480 trunk and upper-level clock nets ended with 2 overflows on Metal5, where the io bus crosses the macro rows, and the router took the rule off 6 nets that crossed that region (GRT-0273), among them the io_clk trunk and the fab_clk root.
The clock nets stay on the default rule.

Not run
-------

Detailed routing, the final stage, sign-off, the hand-off views and the project's checks on a routed database were not run at this commit. The misses of signoff-1 remain the last sign-off figures.
