signoff-3: routed with the io drivers and the flag-based select loop
====================================================================

signoff-3 is ``make signoff FLOW_CORES=7`` in a clean clone of bfc0747.
The first routed run since signoff-1, it is also the first with the io drivers of runs/io-1 and the select loop of 06ddd9c.
A clean build of 2c9b726 at 8 threads had stopped in global route (see below), and the same build folder, brought to bfc0747, was resumed at global route, since bfc0747 changed only that stage's hooks.
Both ended with the same sign-off figures, to the picosecond, and the same project checks.

::

    SIGNOFF FAIL keady_dmc (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical
    fail pending/*: nothing fails under the pending row keady_dmc:antenna: remove the row
    fail pending/*: nothing fails under the pending row keady_dmc:clocks: remove the row
    fail hold/func/fast_1p32V_m40C: -0.005013 ns (at least 0), u_read_path.ret_write_en[0]$_DFF_PN0_/Q
      to u_return_ram1.u_macro/A_MEN; 3 of 17015 endpoints miss, by 0.01208 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_return_ram1.u_macro/A_DIN[14] 0.6005 ns (at most 0.5952)
    fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[14], scan_in[6], ...

The antenna and clock checks failed only because their pending rows from signoff-1 still stood, and those rows are removed.
``make signoff`` also ran the project's checks: the scan shift simulation, the four-state reset simulation, the hold-buffer report and the select-loop report passed, and the clock-tree report and the final floorplan check failed.

Results
-------

=================================  ====================  ===========================
figure                             signoff-1 (d50d1af)   signoff-3
=================================  ====================  ===========================
setup, slow, func                  -4.647 ns             +0.252 ns
hold, worst corner                 -0.131 ns (slow)      -0.005 ns (fast, 3 endpoints)
select loop, routed, slow          -1.237 ns             +0.731 ns
slew / capacitance pins over       204 / 166             1 / 0
clock pins over 150 ps at typical  72                    0
antenna nets                       4                     0
global-route overflow              0                     2 in the first route, 0 after
detailed-route violations          0                     0
hold buffers                       2.05%                 1.07% (797 cells)
standard-cell area                 1,123,190 um2         1,228,755 um2
=================================  ====================  ===========================

Worst paths: setup at slow in func from ``u_desc_ram1.u_macro`` to ``u_queue_head.desc_capture[35]`` (+0.252 ns), the SRAM's clock to DOUT into its capture flop; hold at fast in func from ``u_read_path.ret_write_en[0]`` to A_MEN of ``u_return_ram1`` (-0.005 ns) and from ``u_read_path.ret_write_data[2]`` to ``u_return_ram0`` (-0.004 ns).

The clock-tree report at the slow corner on the routed extraction:

::

    func   slow  ctl_clk   sinks 6283  sram 8  insertion 2.513  skew 0.590 ns  sram 0.206 to 0.472 ns from the register mean
    func   slow  fab_clk   sinks 1803  sram 8  insertion 2.563  skew 0.558 ns  sram -0.169 to 0.259 ns from the register mean
    func   slow  io_clk    sinks  298  sram 0  insertion 1.987  skew 0.063 ns
    shift  slow  scan_clk  sinks 8368  sram 0  insertion 2.699  skew 0.766 ns
    FAIL: shift slow scan_clk skew 0.766 ns over 0.6 ns
    shift  typ   scan_clk  sinks 8368  sram 0  insertion 1.906  skew 0.633 ns
    FAIL: shift typ scan_clk skew 0.633 ns over 0.6 ns

In shift, the fab_clk tree is 0.26 ns later on average than the ctl_clk tree (mean 2.310 against 2.051 ns), so the delay cells on the scan_clk side of the fab_clk mux overshoot after routing.
The SRAM clock pins land up to 0.47 ns after the register mean, against the plan's 0.1 ns, and their input hold is repaired.
The final floorplan check failed on the starting utilization only (52.54% at the frozen outline, pending start_utilization).

Stage times of the resumed build at 8 threads: synthesis 1.2 min, global placement 14.8, placement repair 2.9 and legalization 2.6, clock tree with its repair 11.2, global route with repair 17.6, detailed route 33.6, final report 3.0 min.
The sign-off command took 49 min, and the whole ``make signoff`` of the clean clone 159 min at 7 threads.
The routed picture made from the clean build is byte-identical to the one from the resumed build.

``signoff run signoff/keady_dmc.toml --release`` on the clean build's results, with the pending rows of bfc0747, gave the same misses, each now a failure:

::

    SIGNOFF FAIL keady_dmc (not signed off): 26 passed; failed: antenna, slack, clocks, electrical

First attempt at 2c9b726
------------------------

The global route ended its first pass with 2 overflows on Metal5 and its repair with no overflow, and the flow's own antenna repair then stopped:

::

    [INFO GRT-0012] Found 102 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net32211

The io nets were still dont_touch, which odb enforces against diodes.
bfc0747 skips the flow's antenna repair at global route and releases the 592 io nets in ``flow/route_repair.tcl`` after the last timing repair, ahead of its own antenna repair with the 30% margin.
That repair inserted 148 diodes in three rounds and left no violation.

Fixes that followed
-------------------

054e754 put a port buffer on each scan_in port (the chains are stitched after the ports are buffered), a sg13g2_buf_4 ahead of every SRAM input whose slew exceeds 0.35 ns at global route (59 on this design), placed before the last hold repair because a sharper slew raises the SRAM's hold time, and a hold margin of 0.08 ns.
Its run, signoff-4, stopped in global route, its placement missed the ctl_clk bar, and the changes were reverted at 34a5cfc, so these fixes are unjudged. The scan_clk skew in shift and the SRAM clock lead are not yet addressed.

Not run
-------

The ECO stage was not run on this database.
No layout was judged against density, and the SRAMs were black boxes in DRC and LVS.
