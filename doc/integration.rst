Keady-DMC integration notes
===========================

Keady-DMC is a hard block in IHP SG13G2 for the DDR3 controller position of the SoC.
Its long south edge abuts the DFI 1:4 PHY.
The fabric port and the AHB-Lite register port enter on the north edge, and the 148-bit I/O buses cross the block from west to east.
The block is one flat level, ``keady_dmc``, with eight two-port SRAMs inside, and it is delivered as the views listed in `Hand-off views`_.

The outline, the signal and supply pins, the SRAM placement and the positions of the clock pins and test muxes are read from the placed database of signoff-2, a run from a clean checkout that has not finished yet.
The routed figures (clock trees, IR drop, port slack, scan chains and SRAM ties) still come from signoff-1, the first complete run, and each is marked as such.
signoff-1 had scan_clk on the north edge and an outline 1.92 um wider, so its routed figures describe that earlier pin plan.
The routed figures will be replaced from signoff-2 when that run finishes.
Sign-off gave SIGNOFF FAIL on signoff-1, so the block is not signed off.
Its setup, hold, clock-tree, slew and antenna misses are recorded in the run record *signoff-1*, and those that reach the chip are given below where they apply.
Port behaviour, registers and resets are specified in *Keady-DMC interface*, and the floorplan and clocking in *Keady-DMC specification*.

Outline and orientation
-----------------------

The outline is a rectangle with its origin at the lower left corner.
The pin tables below assume the block is placed in R0, with its south edge on the PHY.
A mirror about the vertical axis (MY) reverses the order of the DFI byte lanes along the south edge, so the PHY's lane order must be mirrored with it.

.. table:: Outline, from the placed database of signoff-2

   =================================  ===================================================
   item                               value
   =================================  ===================================================
   die                                2713.92 x 1099.98 um (2.985 mm2)
   core                               x 10.08 to 2703.84 um, y 11.34 to 1088.64 um
   margin between die and core        10.08 um west and east, 11.34 um south and north
   signal routing                     Metal1 to Metal5
   supply grid                        Metal1 rails, Metal5 over the SRAMs, TopMetal1
   left to the chip                   TopMetal2, over the whole outline
   =================================  ===================================================

The block places nothing in the margin except pin shapes and the wires that reach them.

Signal pins
-----------

Every signal pin is a rectangle that touches the die edge.
North and south pins are 0.2 um wide and 0.8 um deep on Metal2, and west and east pins are 0.8 um deep and 0.2 um wide on Metal3.
Pin centres lie on the block's own tracks, which start at the block origin: Metal2 every 0.48 um in x and Metal3 every 0.42 um in y.
The platform's default tracks run the other way round (Metal2 at 0.42 um, Metal3 at 0.48 um), so a chip routed on them meets most of these pins off its grid.

.. table:: Pins by edge, centres from the placed database of signoff-2

   ======  =====  =====  ==========================  ============  ===============
   edge    pins   layer  along the edge (um)         mean pitch    directions
   ======  =====  =====  ==========================  ============  ===============
   south   807    M2     x 11.52 to 2702.40          3.34 um       332 in, 475 out
   north   319    M2     x 14.40 to 2699.52          8.44 um       191 in, 128 out
   west    298    M3     y 631.68 to 987.00          1.20 um       150 in, 148 out
   east    296    M3     y 631.68 to 987.00          1.20 um       148 in, 148 out
   ======  =====  =====  ==========================  ============  ===============

South edge
~~~~~~~~~~

The DFI pins are grouped by byte lane, so that each lane meets its own slice of the PHY.
The command and control group, with ctl_clk, scan_clk and ctl_rst_n, sits between lanes 1 and 2.
Within a lane the pins run from west to east in this order: the 64 write-data bits of the lane in ascending bit number, the 64 read-data bits of the lane in the same order, and the 8 write-mask bits of the lane.
The data bits of lane L (0 to 3) are bits 40b + 8L to 40b + 8L + 7 of each 40-bit beat b, and those of lane 4 are the check bits 40b + 32 to 40b + 39.
The mask bits of lane L are ``dfi_wrdata_mask[L + 5k]`` for k from 0 to 7.

.. table:: South edge from west to east, from the placed database of signoff-2

   ======================  ===================  ===============================================================================
   group                   x (um)               pins
   ======================  ===================  ===============================================================================
   lane 0                  11.52 to 462.24      ``dfi_wrdata``, ``dfi_rddata`` bits 0 to 7 of each beat, mask bits 0, 5 to 35
   lane 1                  465.60 to 916.32     bits 8 to 15 of each beat, mask bits 1, 6 to 36
   command and control     919.68 to 1340.16    ``ctl_clk`` (919.68), ``scan_clk`` (923.04), ``ctl_rst_n``, ``dfi_address[63:0]``,
                                                ``dfi_bank[11:0]``, ``ras_n``, ``cas_n``, ``we_n``, ``cs_n``, ``cke``, ``odt``,
                                                ``reset_n``, ``wrdata_en``, ``rddata_en``, ``rddata_valid``, ``init_complete``,
                                                ``init_start``, ``ctrlupd_ack``, ``ctrlupd_req``, ``phyupd_ack``,
                                                ``phyupd_req``, ``phyupd_type[1:0]``
   lane 2                  1343.52 to 1794.24   bits 16 to 23 of each beat, mask bits 2, 7 to 37
   lane 3                  1797.60 to 2248.32   bits 24 to 31 of each beat, mask bits 3, 8 to 38
   lane 4 (check bits)     2251.68 to 2702.40   bits 32 to 39 of each beat, mask bits 4, 9 to 39
   ======================  ===================  ===============================================================================

Each bus in the command group runs in ascending bit order from west to east, and the groups follow in the order listed.
The phase of a DFI bit is given by its position in the bus, as in *Keady-DMC interface*, section DFI.

North edge
~~~~~~~~~~

.. table:: North edge from west to east, from the placed database of signoff-2

   ===================  ===================  ==================================================================
   group                x (um)               pins
   ===================  ===================  ==================================================================
   AHB-Lite             14.40 to 732.00      ``ahb_*`` in name order (``haddr``, ``hrdata``, ``hready``,
                                             ``hreadyout``, ``hresp``, ``hsel``, ``hsize``, ``htrans``,
                                             ``hwdata``, ``hwrite``)
   request channel      740.64 to 1112.16    ``fab_req_*``
   write data channel   1120.32 to 1745.28   ``fab_wdata_*``
   clock, reset, test   1753.92 to 2049.60   ``fab_clk`` (1753.92), ``fab_rst_n``, ``test_mode``, ``scan_en``,
                                             ``scan_in[15:0]``, ``scan_out[15:0]``
   read data channel    2057.76 to 2691.36   ``fab_rdata_*``
   interrupt            2699.52              ``fab_irq``
   ===================  ===================  ==================================================================

West and east edges
~~~~~~~~~~~~~~~~~~~

The I/O buses occupy the same 355 um on both edges, from the bottom of the write-data SRAM row to the top of the return row.
On the west edge ``io_to_l2_in[i]`` and ``l2_to_io_out[i]`` alternate, bit 0 at the south end.
``io_clk`` (y 808.92) and ``io_rst_n`` (y 809.76) lie between bits 73 and 74.
On the east edge ``io_to_l2_out[i]`` and ``l2_to_io_in[i]`` alternate at exactly the y of the same bit on the west edge, with two free slots opposite ``io_clk`` and ``io_rst_n``.
With pins 1.2 um apart on Metal3, the chip needs a channel free of cells beside both edges to fan the buses out.

Power pins
----------

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running the full height of the die.
VDD and VSS alternate every 37.8 um, so each net repeats every 75.6 um.

.. table:: TopMetal1 supply pins, left edges of the straps from the placed database of signoff-2

   =====  =====  ===================================  ===============
   net    pins   x of the left edge (um)              y (um)
   =====  =====  ===================================  ===============
   VSS    36     22.58 + 75.6 k, k = 0 to 35          0 to 1099.98
   VDD    35     60.38 + 75.6 k, k = 0 to 34          0 to 1099.98
   =====  =====  ===================================  ===============

The SRAM supplies (VDD!, VDDARRAY! and VSS!) are joined to these nets inside the block, and no other supply pin exists.

The chip's TopMetal2 straps run east to west over the block and must cross every one of the 71 pins, with TopVia2 at each crossing.
Because each pin spans the full height, the crossings can lie at any y.
The pitch of the crossings adds little drop along the pins.
At the mean current of 3.1 mA a pin (108 mA at 1.2 V over 35 VDD pins, taken as spread evenly over 1100 um of TopMetal1 at 0.021 ohm/sq), crossings 200 um apart add about 0.1 mV midway between them, and crossings only at the north and south ends add about 4.1 mV (0.34%).
These two figures are estimates, not measurements.

In signoff-1, sign-off measured the static drop inside the block with ideal supplies over the whole length of every TopMetal1 pin, at the typical corner with the power of the throughput workload (129.5 mW).
The limit is 3% of 1.2 V on each rail for the block and the chip together, because their drops add, and the rest is left to the chip.

.. table:: Static IR drop in signoff-1 and the part left to the chip

   =====  ======================  =========================  ==================================
   rail   block (measured)        worst point (um)           left to the chip, at the pins
   =====  ======================  =========================  ==================================
   VSS    4.0 mV (0.334%)         990, 722.4                 32.0 mV (2.67%)
   VDD    2.35 mV (0.196%)        2702.6, 725.8              33.7 mV (2.80%)
   =====  ======================  =========================  ==================================

The chip's figure must cover the drop from its supply to the TopMetal1 pins, the chip's own TopVia2, and the drop along the pins between its crossings.

Clocks
------

Each functional clock runs from its pin to a test mux near the die centre (x 1347 to 1372 um, y 563 um) and from there into its tree.
The test mux selects scan_clk in test mode, so in shift all three trees are driven from the scan_clk pin.
The ctl_clk, fab_clk and io_clk pins each drive a single sg13g2_buf_16 placed beside the pin, so no clock pin drives the long trunk to the muxes itself.
These buffers are inserted with the clock trees and are therefore not yet in the placed database of signoff-2.
In signoff-1 the io_clk pin still drove the trunk without such a buffer.

.. table:: Clock pins, from the placed database of signoff-2

   =============  =====  ===================  ============
   clock          edge   pin centre (um)      period
   =============  =====  ===================  ============
   ``ctl_clk``    south  x 919.68             7.5 ns
   ``fab_clk``    north  x 1753.92            10 ns
   ``io_clk``     west   y 808.92             12.5 ns
   ``scan_clk``   south  x 923.04             40 ns
   =============  =====  ===================  ============

The PHY and fabric PLL trees are balanced against these figures.
Insertion is the latest arrival at any sink (register or SRAM clock pin) after the clock pin, mean is the mean register arrival, and skew is the latest minus the earliest sink.
The figures are late arrivals with the 5% derate of the constraints, on the flow's own extraction (``make clock-report``).
The targets are 2.7 ns of insertion and 0.6 ns of skew per domain in both modes, SRAM clock pins included.

.. table:: Clock trees of signoff-1 (ns)

   =====  ======  ============  =====  =========  =====  =====  ===================  ==========================
   mode   corner  clock         sinks  insertion  mean   skew   SRAM pins from mean  against 2.7 and 0.6 ns
   =====  ======  ============  =====  =========  =====  =====  ===================  ==========================
   func   slow    ``ctl_clk``   6173   3.155      2.100  1.231  +0.155 to +1.055     both missed
   func   slow    ``fab_clk``   1803   3.070      2.259  0.965  -0.077 to +0.811     both missed
   func   slow    ``io_clk``    298    2.906      2.700  0.269                       insertion missed
   func   typ     ``ctl_clk``   6173   2.135      1.424  0.827  +0.091 to +0.711     skew missed
   func   typ     ``fab_clk``   1803   2.026      1.518  0.607  -0.055 to +0.508     skew missed
   func   typ     ``io_clk``    298    1.916      1.784  0.172                       met
   func   fast    ``ctl_clk``   6173   1.515      1.032  0.575  +0.057 to +0.483     met
   func   fast    ``fab_clk``   1803   1.400      1.092  0.377  -0.044 to +0.308     met
   func   fast    ``io_clk``    298    1.334      1.251  0.109                       met
   shift  slow    ``scan_clk``  8258   2.747      2.205  0.755                       both missed
   shift  typ     ``scan_clk``  8258   1.821      1.493  0.464                       met
   shift  fast    ``scan_clk``  8258   1.291      1.090  0.304                       met
   =====  ======  ============  =====  =========  =====  =====  ===================  ==========================

signoff-1 therefore missed the clock targets at the slow corner in both modes, and the skew target at typical for ctl_clk and fab_clk.
The skew of ctl_clk and fab_clk is set by the SRAM clock pins, which arrive late instead of about 0.3 ns ahead of the register mean.
In shift at slow the three trees below scan_clk reach 2.431 ns (ctl), 2.413 ns (fab) and 2.747 ns (io), with 0.439, 0.288 and 0.269 ns of skew within each tree.
The sinks of ctl_clk and fab_clk include the 8 SRAM clock pins of each domain, and scan_clk has none, because the SRAM clocks stop in shift.
Register clock pins reached 311.8 ps of slew at the typical corner against 150 ps (72 of 8258 pins), which sign-off failed.

The chip can rely on the DFI and fabric budgets only where the PHY and the fabric clock their registers at the mean arrival of the matching domain, at each corner.
The mean grows by a factor of about two from fast to slow, so a PHY tree that does not track it loses the difference from the DFI budget.
In the chip's timing the Liberty models carry these delays in their port arcs.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its domain, so the chip's edge at the far end is taken to coincide with that mean.
An input delay is the time after that edge at which the outside drives the pin, and an output delay is the time before the next edge by which the outside needs the value (negative for hold).

.. table:: Port budgets of the constraints

   ====================  =========================================  ==========  ================  ================  ========================
   interface             ports                                      clock       input max, min    output max, min   driver, load
   ====================  =========================================  ==========  ================  ================  ========================
   DFI                   ``dfi_*``                                  ctl_clk     2.6, 0.4 ns       2.6, -0.3 ns      sg13g2_buf_4, 10 fF
   fabric port           ``fab_req_*``, ``fab_wdata_*``,            fab_clk     4.5, 0.5 ns       4.5, 0.5 ns       sg13g2_buf_4, 20 fF
                         ``fab_rdata_*``, ``fab_irq``
   AHB-Lite              ``ahb_*``                                  fab_clk     4.5, 0.5 ns       4.5, 0.5 ns       sg13g2_buf_4, 20 fF
   I/O pass-through      ``io_to_l2_*``, ``l2_to_io_*``             io_clk      6.8, 0.4 ns       6.8, 0.4 ns       sg13g2_buf_4, 20 fF
   shift, every port     data inputs, ``scan_in``, all outputs      scan_clk    10.0, 0.5 ns      10.0, 0.0 ns      sg13g2_buf_4, 10 fF
   ====================  =========================================  ==========  ================  ================  ========================

Setup uncertainty is 0.225 ns on ctl_clk, 0.3 ns on fab_clk, 0.375 ns on io_clk and 1.2 ns on scan_clk, and hold uncertainty is 0.05 ns on each.
Cells and nets are derated by 5% early and late.

.. table:: Mean register arrival after the clock pin in signoff-1, as sign-off computed it for the budgets (ns)

   ==========  ============  ===========  ============  =============================
   corner      ``ctl_clk``   ``fab_clk``  ``io_clk``    ``scan_clk`` (shift)
   ==========  ============  ===========  ============  =============================
   slow        2.060         2.212        2.653         2.162
   typical     1.352         1.441        1.695         1.418
   fast        0.944         1.000        1.143         0.998
   ==========  ============  ===========  ============  =============================

These means come from sign-off's own extraction and differ from the clock-tree report above by up to 0.09 ns.
Every register on a port path lies within 0.134 ns of the mean for ctl_clk and fab_clk and within 0.221 ns for io_clk at every corner (0.541 ns for scan_clk at slow).

.. table:: Worst port slack of signoff-1 in func, by sign-off's timing (ns)

   ====================  ===================  ===========================  ===================  ===========================
   interface             input setup, slow    input hold, worst corner     output setup, slow   output hold, worst corner
   ====================  ===================  ===========================  ===================  ===========================
   DFI                   2.147                0.346 (fast)                 1.698                0.078 (fast)
   fabric port           -0.427               0.453 (fast)                 2.960                0.654 (fast)
   AHB-Lite              -0.878               0.441 (fast)                 3.972                0.713 (fast)
   ``io_to_l2``          2.154                0.440 (fast)                 2.189                0.736 (fast)
   ``l2_to_io``          2.211                0.403 (fast)                 2.032                0.710 (fast)
   ====================  ===================  ===========================  ===================  ===========================

Two inputs miss their budget at the slow corner, because logic lies between them and their first flop.
``fab_rdata_ready`` misses on 21 endpoints of the read-return buffer by up to 0.427 ns, and ``ahb_haddr[8]`` on 3 bits of ``ahb_hrdata`` by up to 0.878 ns.
Both pass at typical and fast.
For inputs the figures are the worst path of each endpoint as sign-off lists them, so a port path to an endpoint whose worst path starts inside the block is not counted.
In shift in signoff-1, every port path met its budget at every corner, with at least 22.8 ns of setup slack and 0.170 ns of hold slack.

Resets
------

Each domain has its own active-low reset.
A reset is asserted asynchronously and released through a synchronizer in its own domain, so the chip can release it at any time.
The reset of one domain also reaches the other domain through a two-flop synchronizer and clears the link between fab_clk and ctl_clk there, which needs the other domain's clock to run during the reset.
The minimum lengths assume that ctl_clk and fab_clk both run.
*Keady-DMC interface*, section Resets, gives the full behaviour.

=============  ==========  ===========  =====================================================================================
reset          domain      minimum low  effect of this reset alone
=============  ==========  ===========  =====================================================================================
``ctl_rst_n``  ctl_clk     100 ns       The ctl_clk logic is reset and ``dfi_reset_n`` and ``dfi_cke`` fall at once, so the
                                        DRAM contents are lost. From the fourth fab_clk edge after it falls, the request and
                                        write-data channels accept nothing, and unanswered requests are discarded, except a
                                        read already being read out, which is returned whole. The registers keep their
                                        values, and DRAM initialization runs again after the configuration copy.
``fab_rst_n``  fab_clk     100 ns       The fab_clk logic and the registers are reset, and the fabric port accepts nothing.
                                        From the third ctl_clk edge after it falls, no queued request is started, and queued work is
                                        discarded. Windows already started finish, and refresh continues.
``io_rst_n``   io_clk      50 ns        The pass-through registers are cleared to 0. Nothing else is affected.
=============  ==========  ===========  =====================================================================================

After the later of ctl_rst_n and fab_rst_n is released, the fabric port accepts again within 8 fab_clk cycles.
The constraints bound each reset from its pin to every register it reaches by half a period of its domain in func (3.75 ns, 5.0 ns and 6.25 ns) and by 20 ns in shift.
The path from the chip's reset source to the pin is the chip's.

Test
----

The block is tested by scan in 16 chains on scan_clk.
In shift mode (test_mode and scan_en at 1) every flop is clocked by scan_clk through the three test muxes, the reset inputs act directly without their synchronizers, and both clocks of every SRAM are stopped by the clock gates of its wrapper.

==================  =======  =============  ====================================================================
port                func     shift          notes
==================  =======  =============  ====================================================================
``test_mode``       0        1              selects scan_clk at the test muxes, bypasses the reset synchronizers
``scan_en``         0        1              selects the scan input of every flop, stops the SRAM clocks
``scan_clk``        static   25 MHz         no function outside test mode
``scan_in[15:0]``   0        chain inputs   the functional constraints set them to 0, so the chip must hold them low
``scan_out[15:0]``  0        chain outputs  last flop of each chain gated by ``test_mode``
==================  =======  =============  ====================================================================

The test muxes are plain multiplexers (sg13g2_mux2_2), so test_mode must change only while the clocks are stopped or every reset is asserted.
During shift the tester must hold the three resets high, because in test mode they reach the flops directly.
Capture (test_mode at 1, scan_en at 0) was not timed in signoff-1, because the specification names only the functional and shift modes.
The chip's test flow must time it before capture patterns are used.

Each chain lies inside one clock tree, so shift needs no lockup latch.
The lengths below were traced from scan_in to scan_out in the final database of signoff-1, and ``make scan-sim`` flushed all 16 chains (8,258 flops) on its final netlist.

=============  ==========  =============
chains         tree        flops each
=============  ==========  =============
0 to 10        ctl_clk     514
11             ctl_clk     511
12 and 13      fab_clk     599
14             fab_clk     597
15             io_clk      298
=============  ==========  =============

A full load therefore takes 599 shift cycles.

SRAM test pins
~~~~~~~~~~~~~~

The kit's SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) has a BIST port on each side, which the block does not use.
Every tie is a tie cell inside the block, and none of these pins reaches a block port.

.. table:: SRAM pins tied in the wrapper, as read back from the final database of signoff-1

   ===============================================================  =========  ==========================================
   SRAM pins                                                        tied to    reason
   ===============================================================  =========  ==========================================
   ``A_BIST_EN``, ``B_BIST_EN``                                     0          BIST inputs deselected
   ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``   0          unused while BIST is deselected
   ``*_BIST_ADDR[7:0]``, ``*_BIST_DIN[31:0]``, ``*_BIST_BM[31:0]``  0          unused while BIST is deselected
   ``A_DLY``, ``B_DLY``                                             1          the kit's setting for the delay pins
   ``A_REN``                                                        0          port A only writes
   ``B_WEN``, ``B_DIN[31:0]``, ``B_BM[31:0]``                       0          port B only reads
   ``A_DOUT[31:0]``                                                 open       port A only writes
   ===============================================================  =========  ==========================================

The SRAMs are therefore outside scan and have no memory test port.
In shift their clocks are stopped and their outputs are held constant, so the capture flops beside them see no SRAM data.
The SRAM arrays are exercised only by functional traffic through the fabric port.

Keep-outs
---------

The block uses Metal1 to Metal5 and TopMetal1 over its whole outline, so the chip must place nothing inside it and route over it only on TopMetal2.
Pins are reached at the die edge on their own layer.
Inside the block the SRAMs are fixed as follows, each with rows cut 10 um from its edges and a placement blockage that widens this to 20 um on its pin edge.

.. table:: SRAM placement, from the placed database of signoff-2

   =================================================  =======  ========================  ====================
   instances, west to east                            orient   y (um)                    pin edge
   =================================================  =======  ========================  ====================
   ``u_return_ram0`` to ``u_return_ram2``             MX       850.50 to 987.47          north
   ``u_wdata_ram0`` to ``u_wdata_ram2``               R0       631.26 to 768.23          south
   ``u_desc_ram0``, ``u_desc_ram1`` (outer columns)   MX       362.88 to 499.85          north
   =================================================  =======  ========================  ====================

The three columns span x 169.92 to 872.75, 1005.12 to 1707.95 and 1840.80 to 2543.63 um.
The SRAM abstracts carry no obstruction above Metal4, and the block puts Metal5 supply straps over them at a 20 um pitch.

Hand-off views
--------------

``make handoff`` builds the views for the chip into ``build/handoff/`` from the final routed database.
They are generated and are not kept in the repository.

- GDS of the block, with the kit's SRAM layouts merged.
- LEF abstract with the outline, the signal pins and their layers, obstructions on Metal1 to TopMetal1, and the TopMetal1 supply pins.
- Liberty timing models at the slow, typical and fast corners, for func and for shift (six models).
- Gate-level Verilog netlist, with and without supply pins.
- SPEF at each corner.
- SDC of func and of shift.

The views describe the run that built them, which need not be signoff-1.

What sign-off did not check
---------------------------

These items were not covered by sign-off in signoff-1, or rest on an abstract or a typical-only model.

=====================  =======================================================================================================
area                   what was left out
=====================  =======================================================================================================
DRC                    The SRAMs were black boxes, and the kit's layout inside them was not checked.
density                No density rule was checked, and no metal fill was inserted (the fill step copies the routed database).
                       The kit asks for 35% to 60% on Metal1 to Metal5 and 25% to 70% on TopMetal1 and TopMetal2 in
                       200 um windows, and the TopMetal1 straps cover about 6% of the area. Fill must therefore be added
                       over the whole outline before tape-out, and the merged GDS checked for density.
LVS                    The SRAMs were black boxes, compared by their pins.
routing                The router's own checker skips some LEF58_ENCLOSURE rules of the kit's LEF, and the KLayout deck
                       that DRC runs was clean.
IR drop                Static only, with ideal supplies along every TopMetal1 pin, at the typical corner with power from a
                       simulation without cell delays (glitch power left out). Each SRAM's current enters at its Metal4
                       supply pins from its abstract. No dynamic drop was analysed.
power                  129.5 mW at the typical corner only, from the same simulation. This figure is an estimate.
SRAM timing            The fast corner pairs the cells at -40 C with the kit's SRAM model at -55 C, the only fast
                       SRAM model in the kit.
capture                Not timed, as given in `Test`_.
equivalence            Compared with scan_en and test_mode at 0, so the scan paths and ``scan_out`` were not compared.
crossings              Structure only, in func. Gray coding, pulse widths and data stability were left to the testbench,
                       and paths inside the SRAMs between their two clocks were not seen.
antenna                Checked and failed on 4 nets on Metal3 (worst ratio 299.3 against 200).
=====================  =======================================================================================================
