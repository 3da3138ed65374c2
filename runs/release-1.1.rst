release-1.1: both designs from one empty build folder
=====================================================

release-1.1 is the build that revision 1.1 rests on so far: the frozen design and ECO 1 in one build folder that started empty, at the default 6 threads, with sign-off on both configurations and the project's checks on both final databases.
It did not run as one ``make signoff``, and ``signoff run --release`` was not run on both, so release 1.1 is not made by it (see the end).
The clone had the locked limits beside it, so sign-off's lock check applied.

How it ran
----------

=====  ==========  ========================================================================================
start  commit      step
=====  ==========  ========================================================================================
00:33  b49c101     ``make final`` in a clean clone with an empty build folder: the frozen design to its final database and GDS
03:25  b49c101     ``signoff run signoff/keady_dmc.toml -j 5 --record`` on the frozen design's final database
03:54  6afe93e     ``make eco1``: make found every stage of the frozen design unchanged, and ran ECO 1 and its timing
03:56  6afe93e     the project's checks on the frozen design: scan shift, four-state reset, clock-tree, hold-buffer, select-loop and final floorplan
04:08  5d8deaa     ``make eco1-synth``, then ``signoff run signoff/keady_dmc_eco1.toml -j 5 --record``, which failed routing and LVS (runs/eco1-1)
04:24  5d8deaa     ``signoff run signoff/keady_dmc.toml --release -j 3``
04:36  c8efee4     ``make eco1`` again, which stopped on a DEF point with an end extension
04:40  c6cfe49     ``make eco1`` again, from the same frozen database
04:52  c6cfe49     ``signoff run signoff/keady_dmc_eco1.toml -j 8 --record``
04:56  c6cfe49     the project's checks on ECO 1's final database, then ``make handoff``
05:07  c6cfe49     ``signoff run signoff/keady_dmc_eco1.toml --release -j 5``
=====  ==========  ========================================================================================

b49c101 and the later commits hold the same files for every stage of the frozen design, which make confirmed by their content at 03:54.
The configuration ``signoff/keady_dmc.toml`` of b49c101 was split afterwards into that file and ``signoff/keady_dmc_common.toml`` without a change of key or value.
The frozen design's stages took 135 min in the flow's own count: synthesis 1 min, floorplan 0.5, placement 24, clock tree 19.5, global route 35.6, detailed route 51.1, the released ECO 22.1 and the final stage 4.

Frozen design
-------------

::

    SIGNOFF PASS keady_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan-sim: 16 chains, 8368 flops
    xcheck: PASS
    clock_tree_report: pass (func and shift, slow, typical and fast)
    hold_buffer_report: pass (func and shift), 778 hold buffers, 1.04%
    select_loop_report: pass (func and shift), func +0.307 ns
    check_floorplan: pass, starting utilization 52.25%

Sign-off read +0.307 ns of setup at slow and +0.038 ns of hold at fast, 29 ps and 1 ps below signoff-8 on the same design.
Its released ECO began from +0.289 ns and moved 15 clock leaves, where signoff-8's began from +0.316 ns and moved 18, so the two builds differ from detailed routing on.
The select-loop report now reads the loop at sign-off's +0.307 ns (runs/parasitics-2).

ECO 1
-----

ECO 1 was built twice on the frozen database before the build that counts.
The first, at 6afe93e, failed sign-off's routing and LVS checks on three places where new wires met the patches of held nets, and its sign-off run was stopped; c8efee4 and c6cfe49 mend the held-net route (runs/eco1-1).

::

    SIGNOFF PASS keady_dmc_eco1: 31 passed; not applicable: rebuilt, levels, record
    scan-sim: 16 chains, 8368 flops
    xcheck: PASS (on the patched RTL)
    clock_tree_report: pass (func and shift, slow, typical and fast)
    hold_buffer_report: pass (func and shift), 778 hold buffers, 1.04%
    select_loop_report: pass (func and shift), func +0.307 ns
    check_floorplan: pass, starting utilization 52.25%

Sign-off's frozen check passed with Metal1 to Metal5 held except on the ECO's 20 nets, placement and the clock tree kept, and the figures cells_added 7, cells_moved 0, cells_removed 0 and nets_rerouted 20, which meet the goals.
Equivalence passed against the patched copy's own synthesis, so the routed ECO implements revision 1.1's RTL, and the three planted faults each failed the bench.
Setup, hold, clock arrivals and the project's reports equal the frozen design's within 7 ps, since the ECO touched no clock net and no path near the worst ones.
The clock-tree report gives the same figures in both designs.

CI
--

CI (``bash .ci/run`` with an empty HOME, in a clean clone of 01c8322) passed with 7 checks passed and none listed, in 2,136 s (35.6 min).
The function checks of both designs, with the patched copy and its synthesis, ran beside placement, and ``make eco1-function`` took 522 s of it.
Both sign-off runs and ECO 1 ran on the machine at the same time (load about 13 on 15 cores), so this time is not CI's own, and CI alone was not timed.
The later commits change only ECO 1's route scripts, which CI does not run, and documents.

What is still to do for release 1.1
-----------------------------------

``signoff run signoff/keady_dmc.toml --release`` gave SIGNOFF PASS on the frozen design (30 passed, record included), in 42 min.
The same on ECO 1, started at 05:07 beside its first full run, passed 31 checks and failed one:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for keady_dmc_eco1: run once with --record, and commit it
    SIGNOFF FAIL keady_dmc_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The full run with ``--record`` wrote ECO 1's rows at 06:03, after the release run had ended, and the release run was not repeated.
Its DRC ran 590 rules, since the release bars leave out the kit's extra rules for a design of this size, where the full run ran 862.

Release 1.1 therefore still needs one ``make signoff`` from an empty build folder at its commit, which now builds both designs, runs both sign-off runs side by side and the project's checks on both, and then ``signoff run --release`` on both configurations.
At 6 threads that is about 135 min of frozen stages, 16 min of ECO 1 and 70 to 100 min of sign-off, with the project's checks beside it.
Every step of it ran and passed in release-1.1 on one build folder.
