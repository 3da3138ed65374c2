Keady-DMC integration notes
===========================

Keady-DMC is a hard block in IHP SG13G2 for the DDR3 controller position of the SoC.
Its long south edge abuts the DFI 1:4 PHY.
The fabric port and the AHB-Lite register port enter on the north edge, and the 148-bit I/O buses cross the block from west to east.
The block is one flat level, ``keady_dmc``, with eight two-port SRAMs inside, and it is delivered as the views listed in `Hand-off views`_.

Every measured figure below comes from the build that the run record *signoff-15* describes, from its final database, its sign-off and the project's checks on that database.
No figure is taken from an earlier run.

.. table:: Sources of the figures, all from signoff-15

   ==========================================================  ==================================================================
   tables                                                      source
   ==========================================================  ==================================================================
   outline, pins, port cells, supply pins, clock pins,         read from the final database of the flow
   SRAM ties and SRAM placement
   clock trees                                                 clock-tree report on the final database (``make clock-report``)
   mean register arrival, port slack, reset bounds             sign-off (``signoff/keady_dmc.toml``), timing and clock checks
   IR drop and power                                           sign-off, IR and power checks
   scan chains                                                 scan shift simulation of the final netlist (``make scan-sim``),
                                                               and the chains traced in the final database
   hand-off views                                              ``make handoff`` on the final database
   ==========================================================  ==================================================================

The sign-off status is given in the README.
What remains open is listed below, and given again where it reaches the chip.

.. table:: Open items of signoff-15

   =========================  ==========================================================================
   item                       figure
   =========================  ==========================================================================
   SRAM clock pins            -0.110 to +0.208 ns from the register mean of ctl_clk and -0.029 to
                              +0.236 ns from that of fab_clk at slow, against the plan's 0.1 ns, with
                              skew and hold met with these pins included
   clock routing rule         clock nets on the default rule (no net of the database has another rule)
   =========================  ==========================================================================

Release 1.5
-----------

Release 1.5 is built from the RTL of release 1.4, which is revision 1.1 of the RTL, given in *Keady-DMC specification*, section Revision 1.1, with the repairs of the read path, the bank timer, the fab reset and the error counts after a fab reset, with the errors of scrub reads in flight at a fab reset counted and logged, and with the configuration copy taken only in a cycle in which no scheduling window can be chosen.
A write to ERR_COUNT clears only the counts whose bytes it writes, and ID reads 0x4B44_0101, as given in *Keady-DMC interface*, section Error counts.
The hand-off views come from the final database of the flow, which is built from this RTL.
The layout has an antenna diode (sg13g2_antennanp) at every SRAM input and beside every gate that an SRAM output drives.
After detailed routing, the flow also places one beside every gate that OpenROAD's antenna check reads within 10% of the cumulative limit of a routing layer.
ECO 1 is not part of the build.
Its scripts and configuration stay in the repository outside the build, and run at commit 14956b1.

Port behaviour, registers and resets are specified in *Keady-DMC interface*, and the floorplan and clocking in *Keady-DMC specification*.

Outline and orientation
-----------------------

The outline is a rectangle with its origin at the lower left corner.
The pin tables below assume the block is placed in R0, with its south edge on the PHY.
A mirror about the vertical axis (MY) reverses the order of the DFI byte lanes along the south edge, so the PHY's lane order must be mirrored with it.

.. table:: Outline, from the final database

   =================================  ===================================================
   item                               value
   =================================  ===================================================
   die                                2715.84 x 1099.98 um (2.987 mm2)
   core                               x 10.08 to 2705.76 um, y 11.34 to 1088.64 um
   margin between die and core        10.08 um west and east, 11.34 um south and north
   signal routing                     Metal1 to Metal5
   supply grid                        Metal1 rails, Metal5 over the SRAMs, TopMetal1
   left to the chip                   TopMetal2, over the whole outline
   =================================  ===================================================

No cell is placed in the margin.
Besides the pin shapes and the wires that reach them, 194 other nets are routed partly in it on Metal2 to Metal5, 33 of them more than 5 um beyond the core, and the nearest wire lies 0.32 um from the die edge.

Signal pins
-----------

Every signal pin is a rectangle that touches the die edge.
North and south pins are 0.2 um wide and 0.8 um deep on Metal2, and west and east pins are 0.8 um deep and 0.2 um wide on Metal3.
Pin centres lie on the block's own tracks, which start at the block origin: Metal2 every 0.48 um in x and Metal3 every 0.42 um in y.
The platform's default tracks run the other way round (Metal2 at 0.42 um, Metal3 at 0.48 um), so a chip routed on them meets most of these pins off its grid.

.. table:: Pins by edge, centres from the final database

   ======  =====  =====  ==========================  ============  ===============
   edge    pins   layer  along the edge (um)         mean pitch    directions
   ======  =====  =====  ==========================  ============  ===============
   south   807    M2     x 11.52 to 2704.32          3.34 um       332 in, 475 out
   north   319    M2     x 14.40 to 2701.44          8.45 um       191 in, 128 out
   west    298    M3     y 631.68 to 987.00          1.20 um       150 in, 148 out
   east    296    M3     y 631.68 to 987.00          1.20 um       148 in, 148 out
   ======  =====  =====  ==========================  ============  ===============

The cells that each pin's net meets inside the block are listed below.
They are not all placed at their pins. Half of them lie within 44 um of their pins, and the farthest lies 826 um away (``dfi_rddata[42]``, centre to centre, x plus y).
The wire between the pin and its cell is inside the port budgets below.

.. table:: Cells on the pin nets, from the final database

   ==============================================  =====  ==================================================================
   pins                                            count  cells on the pin's net
   ==============================================  =====  ==================================================================
   inputs that logic reads                         776    one buffer (sg13g2_buf_1 to sg13g2_buf_16)
   inputs that logic reads, with a diode           32     one buffer and one antenna diode (sg13g2_antennanp)
   ``scan_in[5]``                                  1      one buffer and two antenna diodes
   ``scan_in[9]``                                  1      one delay cell (sg13g2_dlygate4sd3_1), from hold repair
   ``test_mode``                                   1      two buffers (sg13g2_buf_4 and sg13g2_buf_8)
   inputs that no logic reads                      10     none (for example ``ahb_htrans[0]`` and ``dfi_phyupd_type``)
   outputs that switch                             856    one driving buffer (sg13g2_buf_1 to sg13g2_buf_8)
   outputs that switch, from hold repair           3      one driving delay cell (sg13g2_dlygate4sd3_1), on ``dfi_address[45]``,
                                                          ``dfi_address[46]`` and ``dfi_address[50]``
   ``dfi_wrdata_mask``                             40     one tie cell (sg13g2_tielo) each
   ==============================================  =====  ==================================================================

Each of the 592 I/O pass-through nets has one sg13g2_buf_16 driver.
On an input it is the port buffer, which drives the register alone or with one or two antenna diodes.
On an output it is a repeater within 71 um of the output register, whose net crosses the block to a sg13g2_buf_4 within 88 um of the pin.

South edge
~~~~~~~~~~

The DFI pins are grouped by byte lane, so that each lane meets its own slice of the PHY.
The command and control group, with ctl_clk, scan_clk and ctl_rst_n, sits between lanes 1 and 2.
Within a lane the pins run from west to east in this order: the 64 write-data bits of the lane in ascending bit number, the 64 read-data bits of the lane in the same order, and the 8 write-mask bits of the lane.
The data bits of lane L (0 to 3) are bits 40b + 8L to 40b + 8L + 7 of each 40-bit beat b, and those of lane 4 are the check bits 40b + 32 to 40b + 39.
The mask bits of lane L are ``dfi_wrdata_mask[L + 5k]`` for k from 0 to 7.

.. table:: South edge from west to east, from the final database

   ======================  ===================  ===============================================================================
   group                   x (um)               pins
   ======================  ===================  ===============================================================================
   lane 0                  11.52 to 462.72      ``dfi_wrdata``, ``dfi_rddata`` bits 0 to 7 of each beat, mask bits 0, 5 to 35
   lane 1                  466.08 to 916.80     bits 8 to 15 of each beat, mask bits 1, 6 to 36
   command and control     920.16 to 1341.12    ``ctl_clk`` (920.16), ``scan_clk`` (923.52), ``ctl_rst_n``, ``dfi_address[63:0]``,
                                                ``dfi_bank[11:0]``, ``ras_n``, ``cas_n``, ``we_n``, ``cs_n``, ``cke``, ``odt``,
                                                ``reset_n``, ``wrdata_en``, ``rddata_en``, ``rddata_valid``, ``init_complete``,
                                                ``init_start``, ``ctrlupd_ack``, ``ctrlupd_req``, ``phyupd_ack``,
                                                ``phyupd_req``, ``phyupd_type[1:0]``
   lane 2                  1344.48 to 1795.68   bits 16 to 23 of each beat, mask bits 2, 7 to 37
   lane 3                  1799.04 to 2249.76   bits 24 to 31 of each beat, mask bits 3, 8 to 38
   lane 4 (check bits)     2253.12 to 2704.32   bits 32 to 39 of each beat, mask bits 4, 9 to 39
   ======================  ===================  ===============================================================================

Each bus in the command group runs in ascending bit order from west to east, and the groups follow in the order listed.
The phase of a DFI bit is given by its position in the bus, as in *Keady-DMC interface*, section DFI.

North edge
~~~~~~~~~~

.. table:: North edge from west to east, from the final database

   ===================  ===================  ==================================================================
   group                x (um)               pins
   ===================  ===================  ==================================================================
   AHB-Lite             14.40 to 732.48      ``ahb_*`` in name order (``haddr``, ``hrdata``, ``hready``,
                                             ``hreadyout``, ``hresp``, ``hsel``, ``hsize``, ``htrans``,
                                             ``hwdata``, ``hwrite``)
   request channel      741.12 to 1112.64    ``fab_req_*``
   write data channel   1121.28 to 1746.72   ``fab_wdata_*``
   clock, reset, test   1754.88 to 2051.04   ``fab_clk`` (1754.88), ``fab_rst_n``, ``test_mode``, ``scan_en``,
                                             ``scan_in[15:0]``, ``scan_out[15:0]``
   read data channel    2059.20 to 2693.28   ``fab_rdata_*``
   interrupt            2701.44              ``fab_irq``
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

.. table:: TopMetal1 supply pins, left edges of the straps from the final database

   =====  =====  ===================================  ===============
   net    pins   x of the left edge (um)              y (um)
   =====  =====  ===================================  ===============
   VSS    36     22.58 + 75.6 k, k = 0 to 35          0 to 1099.98
   VDD    35     60.38 + 75.6 k, k = 0 to 34          0 to 1099.98
   =====  =====  ===================================  ===============

Each pin is stored as three shapes, the full strap and 1.64 um at each end, so the database holds 108 VSS and 105 VDD pin shapes.
The SRAM supplies (VDD!, VDDARRAY! and VSS!) are joined to these nets inside the block, and no other supply pin exists.

The chip's TopMetal2 straps run east to west over the block and must cross every one of the 71 pins, with TopVia2 at each crossing.
Because each pin spans the full height, the crossings can lie at any y.
The pitch of the crossings adds little drop along the pins.
At the mean current of 3.2 mA a pin (110 mA at 1.2 V over 35 VDD pins, taken as spread evenly over 1100 um of TopMetal1 at 0.021 ohm/sq), crossings 200 um apart add about 0.1 mV midway between them, and crossings only at the north and south ends add about 4.1 mV (0.35%).
These two figures are estimates, not measurements.

Sign-off measured the static drop inside the block with ideal supplies over the whole length of every TopMetal1 pin, at the typical corner with the power of the throughput workload (132.5 mW).
The limit is 3% of 1.2 V on each rail for the block and the chip together, because their drops add, and the rest is left to the chip.

.. table:: Static IR drop in signoff-15 and the part left to the chip

   =====  ======================  =========================  ==================================
   rail   block (measured)        worst point (um)           left to the chip, at the pins
   =====  ======================  =========================  ==================================
   VSS    3.15 mV (0.262%)        153.8, 895.5               32.9 mV (2.74%)
   VDD    2.12 mV (0.177%)        2699.8, 891.6              33.9 mV (2.82%)
   =====  ======================  =========================  ==================================

The chip's figure must cover the drop from its supply to the TopMetal1 pins, the chip's own TopVia2, and the drop along the pins between its crossings.

Clocks
------

Each functional clock runs from its pin to a test mux near the die centre (x 1347.84 to 1372.80 um, y 563.22 um) and from there into its tree.
The test mux selects scan_clk in test mode, so in shift all three trees are driven from the scan_clk pin.
Each of the four clock pins drives a single sg13g2_buf_16, placed within 51 um of the pin, so no clock pin drives the long trunk to the muxes itself.

.. table:: Clock pins, from the final database

   =============  =====  ===================  ============
   clock          edge   pin centre (um)      period
   =============  =====  ===================  ============
   ``ctl_clk``    south  x 920.16             7.5 ns
   ``fab_clk``    north  x 1754.88            10 ns
   ``io_clk``     west   y 808.92             12.5 ns
   ``scan_clk``   south  x 923.52             40 ns
   =============  =====  ===================  ============

The PHY and fabric PLL trees are balanced against these figures.
Insertion is the latest arrival at any sink (register or SRAM clock pin) after the clock pin, mean is the mean register arrival, and skew is the latest minus the earliest sink.
The figures are late arrivals with the 5% derate of the constraints, on sign-off's extraction at each corner (``make clock-report``).
The targets are 2.7 ns of insertion and 0.6 ns of skew per domain in both modes, SRAM clock pins included.

.. table:: Clock trees in signoff-15, by the clock-tree report on the final database (ns)

   =====  ======  ============  =====  =========  =====  =====  ===================  ==========================
   mode   corner  clock         sinks  insertion  mean   skew   SRAM pins from mean  against 2.7 and 0.6 ns
   =====  ======  ============  =====  =========  =====  =====  ===================  ==========================
   func   slow    ``ctl_clk``   6303   2.223      1.954  0.415  -0.110 to +0.208     met
   func   slow    ``fab_clk``   1808   2.342      2.067  0.436  -0.029 to +0.236     met
   func   slow    ``io_clk``    298    1.849      1.803  0.072                       met
   func   typ     ``ctl_clk``   6303   1.453      1.265  0.296  -0.108 to +0.124     met
   func   typ     ``fab_clk``   1808   1.545      1.361  0.307  -0.027 to +0.157     met
   func   typ     ``io_clk``    298    1.218      1.184  0.059                       met
   func   fast    ``ctl_clk``   6303   1.015      0.873  0.242  -0.100 to +0.093     met
   func   fast    ``fab_clk``   1808   1.083      0.953  0.229  -0.020 to +0.105     met
   func   fast    ``io_clk``    298    0.858      0.824  0.057                       met
   shift  slow    ``scan_clk``  8393   2.487      2.141  0.518                       met
   shift  typ     ``scan_clk``  8393   1.634      1.390  0.367                       met
   shift  fast    ``scan_clk``  8393   1.149      0.970  0.273                       met
   =====  ======  ============  =====  =========  =====  =====  ===================  ==========================

Every insertion and skew target is therefore met in both modes.
In shift the three trees below scan_clk reach 2.384 ns (ctl), 2.487 ns (fab) and 2.322 ns (io) at slow, with 0.415, 0.436 and 0.072 ns of skew within each tree.
*Keady-DMC specification*, section Clocks and scan, places each SRAM clock pin at the register mean of its domain.
In signoff-15 the SRAM clock pins of ctl_clk arrive from 0.110 ns before to 0.208 ns after that mean at slow, and those of fab_clk from 0.029 ns before to 0.236 ns after it.
Hold at the SRAM inputs is repaired against these late clocks.
The sinks of ctl_clk and fab_clk include the 8 SRAM clock pins of each domain, and scan_clk has none, because the SRAM clocks stop in shift.
Register clock pins reached at most 78.4 ps of slew at the typical corner against 150 ps, so sign-off found none over.
On all pins of the trees (buffers, gates, muxes and clock pins) the clock-tree report gives at most 0.385 ns at slow and 0.321 ns at typical, both at the input of ``clkbuf_leaf_231_fab_clk_int_regs``.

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
   shift, every port     data inputs, ``scan_in``, all outputs      scan_clk    10.0, 0.5 ns      10.0, 0.0 ns      sg13g2_buf_4, as func
   ====================  =========================================  ==========  ================  ================  ========================

The driver and load stand for the chip's side, and the block's own cell on the pin's net (see `Signal pins`_) is inside the budget.
On the I/O pass-through, the budget on each side covers the path between the pin and its register through the one sg13g2_buf_16 of the net (and the sg13g2_buf_4 at an output pin).

Setup uncertainty is 0.225 ns on ctl_clk, 0.3 ns on fab_clk, 0.375 ns on io_clk and 1.2 ns on scan_clk, and hold uncertainty is 0.05 ns on each.
Cells and nets are derated by 5% early and late.

.. table:: Mean register arrival after the clock pin in signoff-15, from sign-off's timing (ns)

   ==========  ============  ===========  ============  =============================
   corner      ``ctl_clk``   ``fab_clk``  ``io_clk``    ``scan_clk`` (shift)
   ==========  ============  ===========  ============  =============================
   slow        1.860         1.967        1.716         2.038
   typical     1.204         1.295        1.127         1.323
   fast        0.831         0.906        0.784         0.923
   ==========  ============  ===========  ============  =============================

The budgets count from the register whose arrival lies nearest this mean at each corner, within 0.001 ns of it.
These means carry no late derate, so they lie about 5% below the late means of the clock-tree report above.
Every register on a port path lies within 0.114 ns of the mean for ctl_clk, 0.133 ns for fab_clk and 0.043 ns for io_clk, and within 0.217 ns for scan_clk, each at slow, where the spread is largest.

.. table:: Worst port slack in func, by sign-off's timing in signoff-15 (ns)

   ====================  ===================  ===========================  ===================  ===========================
   interface             input setup, slow    input hold, worst corner     output setup, slow   output hold, worst corner
   ====================  ===================  ===========================  ===================  ===========================
   DFI                   2.831                0.338 (fast)                 2.491                0.029 (fast)
   fabric port           0.722                0.430 (fast)                 3.356                0.646 (fast)
   AHB-Lite              0.570                0.493 (fast)                 4.012                0.625 (fast)
   ``io_to_l2``          3.653                0.439 (fast)                 3.683                0.645 (fast)
   ``l2_to_io``          3.759                0.431 (fast)                 3.333                0.642 (fast)
   ====================  ===================  ===========================  ===================  ===========================

Every port path met its budget in func at every corner.
The smallest margins are the output hold of ``dfi_wrdata[194]`` at fast (0.029 ns) and the input setup from ``ahb_haddr[2]`` to a bit of ``ahb_hrdata`` at slow (0.570 ns), where logic lies between the pin and its first flop.
For inputs the figures are the worst path of each endpoint as sign-off lists them, so a port path to an endpoint whose worst path starts inside the block is not counted.
The reset inputs are bounded separately, as given in `Resets`_.

.. table:: Worst port slack in shift, by sign-off's timing in signoff-15 (ns)

   ====================  ===================  ===========================  ===================  ===========================
   interface             input setup, slow    input hold, worst corner     output setup, slow   output hold, worst corner
   ====================  ===================  ===========================  ===================  ===========================
   DFI                   26.915               0.446 (fast)                 26.642               0.313 (fast)
   fabric port           24.378               0.379 (fast)                 26.886               0.190 (fast)
   AHB-Lite              24.226               0.442 (fast)                 27.542               0.170 (fast)
   ``io_to_l2``          27.218               0.465 (fast)                 27.022               0.299 (fast)
   ``l2_to_io``          27.325               0.457 (fast)                 26.673               0.296 (fast)
   ``scan_in``           27.332               0.480 (fast)
   ``scan_out``                                                            27.223               0.213 (fast)
   ====================  ===================  ===========================  ===================  ===========================

In shift every port path met its budget at every corner.

Resets
------

Each domain has its own active-low reset.
A reset is asserted asynchronously and released through a synchronizer in its own domain, so the chip can release it at any time.
The reset of one domain also reaches the other domain through a two-flop synchronizer and clears the link between fab_clk and ctl_clk there, which needs the other domain's clock to run during the reset.
The minimum lengths assume that ctl_clk and fab_clk both run.
At power-up both resets must be low together for at least 100 ns, since the six registers that the configuration copy is made from are cleared only then.
*Keady-DMC interface*, section Resets, gives the full behaviour.

=============  ==========  ===========  =====================================================================================
reset          domain      minimum low  effect of this reset alone
=============  ==========  ===========  =====================================================================================
``ctl_rst_n``  ctl_clk     100 ns       The ctl_clk logic is reset and ``dfi_reset_n`` and ``dfi_cke`` fall at once, so the
                                        DRAM contents are lost. From the fourth or fifth fab_clk edge after it falls, the request
                                        and write-data channels accept nothing, and unanswered requests are discarded, except a
                                        read already being read out, which is returned whole. The registers keep their
                                        values, and DRAM initialization runs again after the configuration copy.
``fab_rst_n``  fab_clk     100 ns       The fab_clk logic is reset, and so are the registers except the six that the
                                        configuration copy is made from, and the fabric port accepts nothing. From the third or
                                        fourth ctl_clk edge after it falls, no window is chosen for a queued request, and queued
                                        work is discarded. Windows already started finish, and refresh continues.
``io_rst_n``   io_clk      50 ns        The pass-through registers are cleared to 0. Nothing else is affected.
=============  ==========  ===========  =====================================================================================

After the later of ctl_rst_n and fab_rst_n is released, the fabric port accepts again within 8 fab_clk cycles.
In func the constraints bound each reset from its pin to the two flops of its synchronizer by half a period of its domain (3.75 ns, 5.0 ns and 6.25 ns).
The other registers of the domain take the reset from the second flop through its clear-to-Q arc, which the timing does not follow, so their assertion is not bounded.
In shift the pin reaches every register of its domain directly, and the constraints bound it to all of them by 20 ns.
In signoff-15 sign-off found at least 3.124 ns of slack against the func bounds (recovery from ``ctl_rst_n`` at slow) and 16.128 ns against the shift bound (recovery from ``fab_rst_n`` at slow).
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
Capture (test_mode at 1, scan_en at 0) is not timed, because the specification names only the functional and shift modes.
The chip's test flow must time it before capture patterns are used.

Each chain lies inside one clock tree, so shift needs no lockup latch.
The lengths below come from ``make scan-sim`` on the final netlist, which flushed all 16 chains (8,393 flops), and the trees from the chains traced in the final database, which hold the same 8,393 flops.

=============  ==========  =============
chains         tree        flops each
=============  ==========  =============
0 to 10        ctl_clk     525
11             ctl_clk     520
12 to 14       fab_clk     600
15             io_clk      298
=============  ==========  =============

A full load therefore takes 600 shift cycles.

SRAM test pins
~~~~~~~~~~~~~~

The kit's SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) has a BIST port on each side, which the block does not use.
Every tie is a tie cell inside the block, and none of these pins reaches a block port.

.. table:: SRAM pins tied in the wrapper, as read from the final database

   ===============================================================  =========  ==========================================
   SRAM pins                                                        tied to    reason
   ===============================================================  =========  ==========================================
   ``A_BIST_EN``, ``B_BIST_EN``                                     0          BIST inputs deselected
   ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``   0          unused while BIST is deselected
   ``*_BIST_ADDR[7:0]``, ``*_BIST_DIN[31:0]``, ``*_BIST_BM[31:0]``  0          unused while BIST is deselected
   ``A_DLY``, ``B_DLY``                                             1          the kit's setting for the delay pins
   ``A_REN``                                                        0          port A only writes
   ``A_BM[31:0]``                                                   1          port A writes whole words
   ``A_DIN[31:10]`` of ``u_desc_ram1``                              0          the descriptor has 42 bits
   ``B_WEN``, ``B_DIN[31:0]``, ``B_BM[31:0]``                       0          port B only reads
   ``A_DOUT[31:0]``                                                 open       port A only writes
   ``B_DOUT[31:10]`` of ``u_desc_ram1``                             unread     the descriptor has 42 bits
   ===============================================================  =========  ==========================================

The SRAMs are therefore outside scan and have no memory test port.
In shift their clocks are stopped and their outputs are held constant, so the capture flops beside them see no SRAM data.
The SRAM arrays are exercised only by functional traffic through the fabric port.

Keep-outs
---------

The block uses Metal1 to Metal5 and TopMetal1 over its whole outline, so the chip must place nothing inside it and route over it only on TopMetal2.
Pins are reached at the die edge on their own layer.
Inside the block the SRAMs are fixed as follows, each with rows cut 10 um from its edges and a placement blockage that widens this to 20 um on its pin edge.

.. table:: SRAM placement, from the final database

   =================================================  =======  ========================  ====================
   instances, west to east                            orient   y (um)                    pin edge
   =================================================  =======  ========================  ====================
   ``u_return_ram0`` to ``u_return_ram2``             MX       850.50 to 987.47          north
   ``u_wdata_ram0`` to ``u_wdata_ram2``               R0       631.26 to 768.23          south
   ``u_desc_ram0``, ``u_desc_ram1`` (outer columns)   MX       362.88 to 499.85          north
   =================================================  =======  ========================  ====================

The three columns span x 169.92 to 872.75, 1006.08 to 1708.91 and 1842.72 to 2545.55 um.
The SRAM abstracts carry no obstruction above Metal4, and the block runs 14 Metal5 supply straps over each of them, VDD and VSS alternating every 10 um.

Hand-off views
--------------

``make handoff`` builds the views for the chip into ``build/handoff/`` from the final database of the flow and its GDS, and reads each of them back.
They are generated and are not kept in the repository.
In signoff-15 every view read back.

- GDS of the block, with the kit's SRAM layouts merged.
- LEF abstract with the outline, the 1,720 signal pins and their layers, obstructions on Metal1 to TopMetal1, and the TopMetal1 supply pins.
- Liberty timing models at the slow, typical and fast corners, for func and for shift (six models).
- Gate-level Verilog netlist, with and without supply pins, and without fill cells.
- SPEF at each corner, which is sign-off's own extraction when sign-off's record names the same database, as it did in signoff-15.
- SDC of func and of shift. Each clock's budgets count from one register, the one nearest the mean arrival over all three corners, which lay at most 4.4 ps from that mean in signoff-15.

The views describe the database that built them.

What sign-off did not check
---------------------------

These items were not covered by sign-off in signoff-15, or rest on an abstract or a typical-only model.

=====================  =======================================================================================================
area                   what was left out
=====================  =======================================================================================================
DRC                    Sign-off ran 862 rules of the kit's deck on the final GDS with no marker. The SRAMs were black boxes.
density                No metal fill was inserted (the database holds no fill shapes), and sign-off did not check density.
                       The kit asks for 35% to 60% on Metal1 to Metal5 and 25% to 70% on TopMetal1 and TopMetal2 in
                       200 um windows, and the TopMetal1 straps cover about 6% of the area. Fill must therefore be added
                       over the whole outline before tape-out, and the merged GDS checked for density.
LVS                    The SRAMs were black boxes, compared by their pins.
routing                The router's own checker skips some LEF58_ENCLOSURE rules of the kit's LEF.
extraction             The kit's extraction rules are nominal only, so sign-off takes maximum and minimum RC as their
                       capacitance times 1.12 and 0.88, with nominal resistance.
IR drop                Static only, with ideal supplies along every TopMetal1 pin, at the typical corner with power from a
                       simulation without cell delays (glitch power left out). Each SRAM's current enters at its Metal4
                       supply pins from its abstract. No dynamic drop was analysed.
power                  132.5 mW at the typical corner only, from the same simulation. This figure is an estimate.
SRAM timing            The fast corner pairs the cells at -40 C with the kit's SRAM model at -55 C, the only fast
                       SRAM model in the kit.
capture                Not timed, as given in `Test`_.
equivalence            Compared with scan_en and test_mode at 0, so the scan paths and ``scan_out`` were not compared.
crossings              Structure only, in func. Gray coding, pulse widths and data stability were left to the testbench,
                       and paths inside the SRAMs between their two clocks were not seen.
ECO                    The flow's ECO stage repaired on the flow's extraction (its rules scaled by the kit's corner
                       factors), and sign-off then judged the result on its own extraction.
=====================  =======================================================================================================
