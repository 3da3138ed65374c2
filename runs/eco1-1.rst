eco1-1: ECO 1 on the routed frozen design
=========================================

ECO 1 (revision 1.1) was built by ``make eco1`` at commit c6cfe49, in the build folder of release-1.1, from the final database of the frozen design that this folder had built from empty (runs/release-1.1).
make found every stage of the frozen design unchanged (``finish: inputs unchanged``) and ran the ECO stage alone, at 6 threads, in about 16 min: edits 2 min, the two routes 5 min, the final report and GDS 5 min, and the timing of both designs at every corner and mode 4 min.

Three trials on copies of the same build's databases came first.
On the router's database (``5_3_fillcell.odb``, before the released ECO) every changed net was routed again whole: five violations were left, four of them shorts where a new OR gate had been placed under a held Metal2 wire over its pins, and one spacing conflict between a rerouted tree net and a held neighbour.
New cells since take only fill runs with no other net's Metal1 over them and a free Metal2 track over each pin, and a tree net that only loses loads is cut back to the loads it keeps instead of being routed again.
A cut-back net whose remaining wire lies over a moved pin left shorts at that pin, so such a net is routed again whole.
In the last trial the spacing conflict came back at the same place, beside the pin of a moved load, whichever count moved, and the held neighbour there (``_025335_``, the output of the gate next to that load) is now released for a second route.

The first build of ECO 1 in release-1.1, at 6afe93e, ended without a violation in the scratch router, but sign-off's routing and LVS checks failed on it:

::

    FAIL  lvs          9 of 10 items passed, 1287 s
            fail shorts: 1 shorts: eco1_corrected_clear_0 [_105243_/A (32.16, 1045.17)] with _073706_ [_156717_/Y (157.92, 1045.17)]
    FAIL  routing      4 of 7 items passed, 1500 s
            fail rules/Metal_Spacing/Metal2: 2 ...: _025459_ and _073072_ at 63.840 1042.233 um, eco1_corrected_clear_1 and u_ahb_regs.count_corrected[0] at 308.160 1032.965 um
            fail rules/Short/Metal3: 1 ...: _073706_ and eco1_corrected_clear_0 at 219.845 1049.160 um

Each place lies at a patch of a held net, such as ``NEW Metal3 ( 220320 1049160 ) RECT ( -570 -100 0 100 )`` of ``_073706_``.
The wire path iterator that gave the held nets' shapes to the scratch router leaves such patches out, so the router took their metal for free space.
At c8efee4 every held net also gets its patches, read from the DEF, as special shapes, and that sign-off run was stopped.
The build at c8efee4 stopped on a DEF point with an end extension, which some io nets have, and c6cfe49 reads such points; its build, from the same database, is the one recorded below.

The stage
---------

::

    eco1: clear decode, 0 pins active high, 6 active low:  _104822_/Y place37251/X place37253/X place37252/X place37254/X place37250/X
    eco1: read enable _156101_/Y _156945_/Y _156948_/Y / ..., word 0 _156064_/Y place36164/X / _156201_/Y
    eco1: _024775_ keeps its tree, 15 pins of the corrected count move from 5 nets
    eco1: 37344 routed Metal1 and Metal2 shapes near the change
    eco1: eco1_corrected_clear_buffer_0 (sg13g2_buf_2) placed 4.7 um from the centre of its pins
    eco1: eco1_corrected_clear_buffer_1 (sg13g2_buf_2) placed 4.8 um from the centre of its pins
    eco1: eco1_corrected_clear_gate (sg13g2_nand2b_1) placed 1.5 um from the centre of its pins
    eco1: eco1_uncorrectable_clear_gate (sg13g2_nand2b_1) placed 1.9 um from the centre of its pins
    eco1: eco1_id_bit0_gate (sg13g2_a21o_1) placed 8.6 um from the centre of its pins
    eco1: eco1_corrected_lanes_gate (sg13g2_or2_1) placed 2.4 um from the centre of its pins
    eco1: eco1_uncorrectable_lanes_gate (sg13g2_or2_1) placed 3.5 um from the centre of its pins
    eco1: 7 cells added, 15 nets to route, 4 nets that lose loads only, 13 fill cells
    eco1 route: net37244 is routed again whole, since its remaining wiring lies over a moved pin or has extended points
    eco1 route: net37245 keeps its wiring but 24 items
    eco1 route: net37246 keeps its wiring but 22 items
    eco1 route: net37247 keeps its wiring but 5 items
    eco1 route: 74675 nets held as 1048775 special shapes and 115014 patches
    eco1 route: 16 nets to route
    eco1: held nets released after the first route: _025335_
    eco1 route: 17 nets to route
    eco1 finish: 17 nets wired anew, 3 cut back to their remaining loads

The first route ended with one violation, the Metal2 spacing between ``_025335_`` and the new net of CORRECTED at (217.4, 1045.2) um, and the second with none.
Antenna checks found no violation after either route.
The stage added 7 cells and 13 fill cells in the fill runs that it took, moved and removed no other cell, and changed the wiring of 20 nets: the 7 new ones, 12 of the frozen design that the change connects differently, and ``_025335_``.
Every other net, the clock nets among them, was held.

Timing before and after
-----------------------

``make eco1-timing`` times both final databases on sign-off's parasitics and SDC at each corner and mode, for the whole design and for the registers that the change reaches (both counts and the read data).
All figures are slack in ns.

=====  ======  ========================  ===================  ========================  ===================
mode   corner  setup, frozen / ECO 1     setup, change ends   hold, frozen / ECO 1      hold, change ends
=====  ======  ========================  ===================  ========================  ===================
func   slow    +0.307 / +0.307           +0.512 / +0.512      +0.145 / +0.145           +0.679 / +0.679
func   typ     +1.933 / +1.933           +2.388 / +2.385      +0.111 / +0.111           +0.407 / +0.407
func   fast    +2.606 / +2.606           +3.413 / +3.411      +0.038 / +0.038           +0.248 / +0.248
shift  slow    +15.988 / +15.981         +24.173 / +24.172    +0.228 / +0.228           +0.679 / +0.679
shift  typ     +17.567 / +17.563         +26.045 / +26.041    +0.130 / +0.130           +0.407 / +0.407
shift  fast    +18.467 / +18.465         +27.058 / +27.056    +0.051 / +0.051           +0.248 / +0.248
=====  ======  ========================  ===================  ========================  ===================

The worst paths are the same in both designs.
Setup of the change's registers at slow is set by the AHB address inputs into the read data (``ahb_haddr[11]`` to ``ahb_hrdata[25]``) and did not move; the new decode of ID is not on that worst path, and the change's registers lost at most 3 ps elsewhere.
Hold at fast, +0.038 ns on the DFI output ``dfi_wrdata[43]``, is untouched, and no hold buffer was needed.

.. image:: eco1-1.png

The picture shows the ECO's area, near the north edge at its west end beside the AHB pins, with the new cells and their nets highlighted.

What was not checked here
-------------------------

Sign-off's own checks of ECO 1, its equivalence with the patched RTL and its frozen table among them, are in runs/release-1.1.
Why the router sees the spacing conflict with the held ``_025335_`` was not found; in the frozen design the two nets were routed together, and a held net's wire is given to the router as separate rectangles, so an end-of-line rule at a rectangle's end may be what it sees.
