Runs
====

Each row is one run of the flow from a clean build at the commit given, at 6 threads, except route-1, which took the database of place-7 on through the clock tree and routing.
Slack is setup at the slow corner in mode func, from ``make place-report``, with scan flops, clock gates, 5% derates and the specification's uncertainty, and ideal clocks.
Overflow is the estimate of a five-pass global route of the placed database, which overstates what the flow's router leaves.
Area is standard cells and macros from the placed database.
Hold, DRC and routing were not run in the placement rows. In the sign-off rows (``signoff run`` on the routed design), WNS and TNS are over all clocks at the slow corner in func, hold is the worst over every corner and mode, overflow is the flow's global route, DRC is sign-off's drc check, and area is standard cells without fill; route-1 and signoff-1 ran at 8 and 7 threads. cts-1 is a trial whose flow changes were held back (its record says why); its hold is ctl_clk at the slow corner, and its overflow is the flow's global route after the tree.

==========  =======  =========  ===========  ===========  ===========  =========  ========  ===  ==================
run         commit   stage      ctl_clk WNS  ctl_clk TNS  fab_clk WNS  hold       overflow  DRC  area
==========  =======  =========  ===========  ===========  ===========  =========  ========  ===  ==================
synth-1     f420ab1  synthesis                                                                    see record
place-1     c6f26da  placement  -0.860 ns    -68.25 ns    -0.001 ns    --         5,176     --   61.8% of core
place-2     55735b6  placement  -0.388 ns    -4.01 ns     +0.039 ns    --         --        --   --
place-3     650c5ef  placement  -0.463 ns    -5.71 ns     +0.086 ns    --         --        --   --
place-4     f420ab1  placement  -0.312 ns    -5.86 ns     +0.239 ns    --         5,784     --   1,729,279 um2, 58%
place-5     fd13497  placement  -0.031 ns    -0.031 ns    +0.134 ns    --         4,830     --   1,663,150 um2, 58%
place-6     6e622ca  placement  -0.214 ns    -0.333 ns    +0.117 ns    --         3,775     --   1,662,919 um2, 58%
cts-1       418418f  cts        -0.31 ns     -17.3 ns     -0.019 ns    +0.051 ns  2,003     --   64.7% of core
place-7     4279100  placement  +0.002 ns    --           +0.241 ns    --         0         --   --
route-1     4279100  sign-off   -2.455 ns    -279.3 ns    --           -0.607 ns  0         0    1,070,204 um2 cells
signoff-1   d50d1af  sign-off   -4.647 ns    -445.6 ns    --           -0.131 ns  0         0    1,123,190 um2 cells
place-8     8653929  placement  -1.082 ns    --           -0.274 ns    --         --        --   --
signoff-2   9de33ad  global rt  -0.951 ns    --           -0.226 ns    +0.050 ns  4,972     --   --
ci-6f86     6f86259  placement  -0.103 ns    --           +0.069 ns    --         --        --   --
io-1        9de33ad  global rt  --           --           --           --         0         --   see record
signoff-3   bfc0747  sign-off   +0.252 ns    0            +0.515 ns    -0.005 ns  0         0    1,228,755 um2 cells
signoff-4   054e754  global rt  --           --           --           --         GRT-0232  --   --
eco-2       afef839  eco        --           --           --           +0.017 ns  --        --   see record
signoff-5   afef839  sign-off   +0.317 ns    0            --           +0.018 ns  0         0    1,229,084 um2 cells
signoff-6   afef839  sign-off   +0.317 ns    0            --           +0.018 ns  0         0    1,229,084 um2 cells
synth-2     0a7571d  synthesis                                                                    see record
signoff-7   050c8ba  sign-off   +0.336 ns    0            --           +0.036 ns  0         0    1,221,432 um2 cells
signoff-8   98d2250  sign-off   +0.336 ns    0            --           +0.039 ns  0         0    1,221,416 um2 cells
rel-1.1     b49c101  sign-off   +0.307 ns    0            --           +0.038 ns  0         0    1,221,657 um2 cells
eco1-1      c6cfe49  sign-off   +0.307 ns    0            --           +0.038 ns  --        0    1,221,724 um2 cells
rel-1.1-2   14956b1  sign-off   +0.307 ns    0            --           +0.038 ns  0         0    1,221,657 um2 cells
signoff-9   d50f729  sign-off   +0.239 ns    0            --           +0.028 ns  0         0    1,223,925 um2 cells
signoff-10  8ad5ed5  sign-off   +0.121 ns    0            --           +0.023 ns  0         0    1,225,907 um2 cells
signoff-11  04018b9  sign-off   +0.176 ns    0            --           +0.029 ns  0         0    1,214,793 um2 cells
signoff-12  1957323  sign-off   +0.185 ns    0            --           +0.023 ns  0         0    1,215,612 um2 cells
signoff-13  31644f8  sign-off   +0.289 ns    0            --           +0.017 ns  0         0    1,222,325 um2 cells
signoff-14  2a322b8  sign-off   +0.212 ns    0            --           +0.027 ns  0         0    1,236,762 um2 cells
signoff-15  090a6bb  sign-off   +0.212 ns    0            --           +0.027 ns  0         0    1,236,936 um2 cells
==========  =======  =========  ===========  ===========  ===========  =========  ========  ===  ==================

signoff-15 is signoff-14's routed database, whose stages are equal by content at 090a6bb, taken on through an ECO stage at 090a6bb that adds a diode beside every gate within 10% of a cumulative antenna limit, at 8 threads, with sign-off's checks run after 1afcec4, which changes only the antenna report's names (runs/signoff-15); it gave SIGNOFF PASS, and every project check passed, the stricter antenna check included.
signoff-14 is release 1.4's RTL with antenna diodes at the SRAM pins, from an empty folder at 8 threads, every stage at 2a322b8 and sign-off at 9cb03b6, which adds only a paragraph of the plan (runs/signoff-14); it gave SIGNOFF PASS, and the project's stricter antenna check failed on one net.
signoff-13 is the RTL with the configuration copy taken only in a cycle in which no window can be chosen, from an empty folder at 8 threads, every stage at 31644f8 and sign-off at 8b1dc12, which adds only the testbench, a fault and documents (runs/signoff-13); it gave SIGNOFF PASS.
signoff-12 is the RTL with scrub errors counted through a fab reset, from an empty folder at 8 threads, every stage and sign-off at 1957323 (runs/signoff-12); it gave SIGNOFF PASS.
signoff-11 is the RTL with the error counts restarted at the fab reset, from an empty folder at 8 threads, every stage at 04018b9 and sign-off at 415ca32 (runs/signoff-11); it gave SIGNOFF PASS.
signoff-10 is the RTL with the configuration clear in one flop, from an empty folder at 8 threads, every stage and sign-off at 8ad5ed5 (runs/signoff-10); its first sign-off run failed only on a fault patch that no longer applied.
signoff-9 is the repaired RTL from an empty folder: placement at 1861faf, the tree stage and later stages at 697f3bf, sign-off at d50f729 (runs/signoff-9).
rel-1.1-2 is ``make signoff`` of 14956b1 from an empty folder, both designs, with the same figures as rel-1.1 and eco1-1 (runs/release-1.1-2); its row gives the frozen design.
rel-1.1 is the frozen design in release-1.1, built from an empty folder in a clean clone of b49c101 at 6 threads, and eco1-1 is ECO 1 built on its final database in the same folder (runs/release-1.1, runs/eco1-1); parasitics-2 compares the project's extraction with sign-off's on rel-1.1's database and has no row.

synth-2 compares the synthesized area of three syntheses of the same RTL (its record gives the figures). signoff-7 ran at 6 threads in a clean clone of 050c8ba, the first build on Yosys's own carry map; it passed sign-off, and ``make signoff`` failed on the ctl_clk skew in the clock report. signoff-8 ran at 6 threads in a clean clone of 98d2250 with signoff-7's flow folder, so only the ECO, the final stage and the checks ran again; every step of ``make signoff`` passed.
eco-2 is four trials of the ECO stage on signoff-3's routed database; its hold is sign-off's on trial D, and the record gives each trial's figures. signoff-5 ran at 7 threads in a clean clone of b90539e, updated to afef839 during detailed routing (afef839 changes only the ECO stage's edit script); signoff-6 is the same at 7 threads in a clean clone of afef839, with the same figures. Their fab_clk WNS is not given, since sign-off reports the worst over all clocks, which is a fab_clk to ctl_clk crossing under its bounded maximum delay.
signoff-3 ran at 7 threads in a clean clone of bfc0747, and a build at 8 threads, resumed at global route after bfc0747, gave the same figures; its overflow is after the repairs at global route (the first route had 2). io-1 is the global-route trial of one sg13g2_buf_16 per io net on the placement of signoff-2, without a clock tree.
place-8, signoff-2 and ci-6f86 use the fitted wire RC of runs/parasitics-1, and their slack is from ``make check-place-timing`` (the same timing as ``make place-report``, slow corner, mode func). signoff-2 stopped in global route: its hold is the flow's own figure after the tree, and its overflow that of the first global route; ci-6f86 is the placement of the CI run at 6f86259, at 6 threads.

The target at placement is a slack no worse than 5% of each period: -0.375 ns for ctl_clk, -0.5 ns for fab_clk and -0.625 ns for io_clk.
io_clk had about +2.0 ns and scan_clk in mode shift about +23.7 ns in every row.
