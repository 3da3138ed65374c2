eco-2: a targeted ECO on the routed database
=============================================

``make eco`` (``flow/eco.mk``, ``flow/eco.tcl``, ``flow/eco_edits.tcl``) now runs between routing and the final stage, and ``make final`` depends on it.
Every trial below ran on the routed database of signoff-3 (``5_3_fillcell.odb`` of the clean build of bfc0747 at 7 threads), outside the flow's build folder, with the ORFS ``run`` target and the stage's settings of ``flow/eco.mk`` as environment.
The flow stages before it are unchanged, so a build of the committed flow reproduces that database: the global-route log of the clean build of b90539e is identical to signoff-3's.

Misses it was written for
-------------------------

Sign-off on signoff-3 failed on three small misses (runs/signoff-3):

- hold -0.005 ns at the fast corner on three return SRAM inputs;
- the slew of ``u_return_ram1.u_macro/A_DIN[14]``, 0.601 against 0.595 ns at slow;
- 11 ports without a buffer or pad: scan_in[6..9, 14], stitched to their first flop after the flow buffered the ports, and scan_out[6..9, 13, 14], driven by the test_mode gates at the chains' ends.

The project's clock-tree report also failed on the scan_clk skew in shift (0.766 ns at slow, 0.633 at typical), and the SRAM clock pins of the ctl_clk domain landed 0.206 to 0.472 ns after the register mean.
Earlier fixes for the first three at 054e754 changed the placement and stopped in global route (runs/signoff-4), so this time every fix is made on the routed database.

What the stage does
-------------------

Each edit is measured on the routed extraction of the three corners, which the stage loads before it edits:

1. A sg13g2_buf_4 beside the pin of every switching port that reaches logic directly (antenna diodes stay on the port net).
2. A sg13g2_buf_4 beside every SRAM input above 0.535 ns of routed slew at slow (90% of the limit), just outside the macro's keep-out. The one such net runs 585 um from a sg13g2_buf_8 south of the return row around to the pins on its north edge, and repair_design placed no buffer on that route.
3. Shift balance: a delay cell on the scan side of the fab_clk or io_clk mux is taken out when that lowers the latest shift arrival, and delay cells go ahead of the ctl_clk mux's scan input while the shift skew at slow falls and the ctl_clk registers stay 0.1 ns ahead of the trees' latest arrival before the edits.
4. SRAM clock taps: each SRAM clock gate whose SRAM pin is more than 0.1 ns from its domain's register mean moves to a register tree net within 150 um, with fewer than 8 loads, whose routed arrival is at least 0.05 ns nearer the target. A tree buffer left without loads is removed.
5. repair_design against the kit's limits (2.5074 ns, and the SRAMs' own) at 10% margin, setup repair at 0.02 ns, hold repair at 0.04 ns; registers and clock gates keep their size, and clock nets are held.
6. Legalization of new cells only, incremental global route, detailed route of the changed nets, antenna rounds, fill.

Trials
------

The stage's own figures (its extraction: the flow's rules scaled by the kit's corner factors) before and after, then sign-off's ``slack``, ``electrical`` and ``clocks`` checks and the project's clock-tree report on the result, after ORFS's final stage.
"--" is a figure that was not measured for that trial.

=========================  ===============  ===============  ===============  ===============
                           A                B                C                D
=========================  ===============  ===============  ===============  ===============
SRAM clock taps            no               yes              yes              yes
SRAM input buffers         no               no               yes              yes
shift balance              first            first            first            final
cells added / removed      37 / 0           36 / 4           38 / 4           38 / 6
nets changed               72               79               83               83
antenna rounds             0                0                1                1
routing violations         0                0                0                0
stage time                 10.4 min         11.5 min         13.6 min         14.5 min
stage: setup at slow       0.195 to 0.189   0.195 to 0.268   0.195 to 0.266   0.195 to 0.266
stage: hold at fast        -0.015 to 0.042  -0.015 to 0.040  -0.015 to 0.039  -0.015 to 0.039
stage: slew pins over      1 after          1 after          0 after          0 after
sign-off setup, slow func  +0.246 ns        +0.312 ns        +0.312 ns        +0.312 ns
sign-off hold, worst       +0.017 ns        +0.017 ns        +0.017 ns        +0.017 ns
sign-off electrical        A_DIN[14] only   A_DIN[14] only   pass             pass
sign-off clocks            pass             pass             --               pass
shift slow, scan_clk       2.717 / 0.540    2.710 / 0.528    --               2.519 / 0.538
shift typical, scan_clk    --               --               --               1.786 / 0.459
ctl_clk SRAM pins, slow    --               +0.110 / +0.311  --               +0.105 / +0.311
=========================  ===============  ===============  ===============  ===============

Clock figures are insertion / skew in ns, and the SRAM pins' earliest / latest offset from the ctl_clk register mean, from ``make clock-report``'s script.
Trial A ran at 8 threads, B at 7, C and D at 8.
The "stage" rows count slew against the kit's limits; "before" was 186 pins against the flow's own 0.75 ns (see below), and 1 against the kit's.

Sign-off's worst hold in C and D is the DFI output dfi_wrdata[213] at fast (+0.017 ns); the worst register or SRAM hold is +0.037 ns at fast (``u_return_ram1.u_macro/B_ADDR[7]``), +0.194 ns at slow and +0.057 ns in shift.
In shift, the fab_clk mux lost both of its buf_2 delay cells (the latest arrival fell from 2.926 to 2.721 ns on the stage's extraction), and one buf_2 went ahead of the ctl_clk mux.

Causes met on the way
---------------------

- The first run of trials A and B repaired against the flow SDC's 0.75 ns slew limit, which the io pass-through nets exceed by design (one sg13g2_buf_16 drives each 2 mm net, runs/io-1; 2.41 ns at slow, under the kit's 2.5074 ns). repair_design put 220 repeaters on them and 89 clock nets lost their wires in the incremental global route. The stage now sets the kit's limit, and those runs were stopped before detailed routing.
- Their second run routed with no violation but left 5 new nets without a wire (``design_is_routed``): nets that the edits made before ``global_route -start_incremental``, and that legalization left in place, were never given to the router. The incremental route now begins before the edits.
- In trials A and B the delay cell ahead of the ctl_clk mux was bounded by the fab_clk tree's latest arrival on the stage's extraction. That extraction puts the ctl_clk tree 0.065 ns earlier against fab_clk than the clock report's, and the ctl_clk tree came out at 2.710 and 2.717 ns against the 2.7 ns limit. The final rule (trial D) first takes out the fab_clk scan-side cells that set the latest arrival, and keeps 0.1 ns of margin.
- The SRAM taps moved 5 of 16 gates; the other late pins had no earlier tap within 150 um. The ctl_clk SRAM pins stay 0.105 to 0.311 ns after the register mean (0.206 to 0.472 in signoff-3), and stay listed (sram_clock_lead).

Compared with eco-1, whose trials took 155 to 189 minutes: the stage edits or repairs about 40 cells instead of 471, keeps registers in place, loses no clock wire in the incremental route, and its one antenna round takes about 5 minutes.

Not judged on the trials: DRC, LVS, antennas, IR drop, the bench on the netlist and the project's other checks. The clean build of signoff-5 runs them all.
