release-1.1-2: release 1.1 made in one make signoff
===================================================

release-1.1-2 is ``make signoff`` at commit 14956b1, the commit that recorded release-1.1, in a clean clone with an empty build folder at the default 6 threads and the locked limits beside it, followed by ``signoff run --release`` on both configurations.
At 14956b1 the RTL is that of revision 1.0, and revision 1.1 is ECO 1 on its routed database (runs/eco1-1).
This run makes release 1.1.

==========  ==========================================================================================
time (UTC)  step
==========  ==========================================================================================
13:24       ``make signoff`` starts: the frozen design to its final database, ECO 1 and the patched copy's synthesis
15:36       the frozen design's final stage ends; ECO 1 follows
16:01       sign-off of both configurations side by side (``-j 5`` each, ``--record``), with the project's checks on both final databases
16:43       ``make signoff: every step passed`` (198 min in all)
16:43       ``signoff run --release`` on both configurations side by side (``-j 5`` each)
17:08       both release runs end
==========  ==========================================================================================

::

    SIGNOFF PASS keady_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS keady_dmc_eco1: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every step passed
    SIGNOFF PASS keady_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS keady_dmc_eco1: 32 passed; not applicable: rebuilt, levels

The last two lines are the release runs.
The project's checks passed on both final databases: the scan shift simulation through 16 chains, the four-state reset simulation, the clock-tree report in both modes at three corners, the hold-buffer report (1.04%, 778 cells), the select-loop report and the final floorplan check, and on ECO 1 the same checks with the four-state simulation of the patched RTL.

Every figure that sign-off reports equals that of release-1.1 to the picosecond, since both builds ran the same stage inputs at 6 threads: setup +0.307 ns and hold +0.038 ns at fast in func on both designs, shift hold +0.051 ns, IR drop 0.229%.
ECO 1 added the same 7 cells and routed the same nets, and its frozen check passed with the except list of release-1.1, so placement repair gave its nets the same names.
The run's rows of ``runs/signoff.csv`` equal those of release-1.1.

Not run here: ``make handoff`` (release-1.1 built the views from the same ECO 1 database), and CI.
