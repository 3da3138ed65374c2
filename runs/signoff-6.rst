signoff-6: the release run from a clean clone of afef839
=========================================================

signoff-6 is ``make signoff FLOW_CORES=7`` in a clean clone of afef839, with an empty build folder, run once from start to end.
It took 177.6 min, with signoff-5's last checks, its hand-off and a CI run on the machine at the same time.

::

    SIGNOFF PASS keady_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: check-floorplan-final
    FAIL: starting utilization 52.54%, specified 52%

Every figure of sign-off's report equals signoff-5's, except the bench's simulation time, and its ``runs/signoff.csv`` is byte-identical to the one committed from signoff-5.
Detailed routing gave the same 540,750 vias as signoff-5, and the ECO stage the same figures (19.1 min here, 18.2 min in signoff-5).
The project's checks gave the same lines as in signoff-5: the scan shift simulation, the four-state reset simulation, the clock-tree report in both modes at three corners, the hold-buffer report (1.09%, 814 cells) and the select-loop report (+0.755 ns) pass, and the final floorplan check fails on the listed starting utilization.

The figures, worst paths and clock trees are those of runs/signoff-5, and release 1.0 rests on this run.
The hand-off views in the README were built by ``make handoff`` on signoff-5's database, which has the same sign-off figures; they were not rebuilt from this one.
