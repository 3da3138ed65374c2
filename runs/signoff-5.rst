signoff-5: SIGNOFF PASS with the ECO stage
==========================================

signoff-5 is ``make signoff FLOW_CORES=7`` in a clean clone of b90539e, whose build folder started empty.
While it was in detailed routing, the clone was updated with ``git pull`` to afef839, which changes only ``flow/eco_edits.tcl``.
make reads that file only when the ECO stage starts, after routing, and hashes it then, so every stage of the run used the files of afef839, and the Makefiles that make had read are the same at both commits.
The whole ``make signoff`` took 152.8 min.
signoff-6 repeats it in a clean clone of afef839 (runs/signoff-6).

::

    SIGNOFF PASS keady_dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: check-floorplan-final
    FAIL: starting utilization 52.54%, specified 52%

``signoff run signoff/keady_dmc.toml --release`` on the same build folder (its own ``--out``) gave ``SIGNOFF PASS keady_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with every figure equal to the run above but the bench's simulation time.
Its DRC check ran 590 rules of the deck, where the full run ran 862; both found none.

The project's checks in ``make signoff``: the scan shift simulation (16 chains, 8,368 flops), the four-state reset simulation, the clock-tree report (both modes, three corners), the hold-buffer report and the select-loop report passed; the final floorplan check failed on the starting utilization, the miss listed as start_utilization.

The stages before the ECO ran the flow of signoff-3, and their global-route log is identical to signoff-3's: 2 overflows on Metal5 in the first route, 0 after repair.
Detailed routing ended with 540,750 vias against signoff-3's 540,949, and 144 um more Metal5 in 2.06 m, so the router is not repeatable to the via between builds.

The ECO (runs/eco-2)
--------------------

::

    eco before slow: setup 0.196 ns, tns 0.00 ns, hold 0.040 ns
    eco before fast: setup 2.447 ns, tns 0.00 ns, hold -0.019 ns
    eco: port buffers on 11 ports: scan_in[14], scan_in[6], scan_in[7], scan_in[8], scan_in[9], scan_out[13], ...
    eco: SRAM input buffers on 1 pins: u_return_ram1.u_macro/A_DIN[14] 0.656 ns
    eco: shift balance: 2 cells removed, 1 added, scan_clk skew at slow 0.919 to 0.651 ns, insertion 2.726 ns, ...
    eco: sram clock taps: 5 gates moved
    eco: 37 cells added, 0 resized, 6 removed
    eco: 3 clock nets with unchanged pins lost their wires in the incremental global route
    eco: 81 nets changed, 84 without wires after global routing, 0.1 min
    eco: detailed route 7.0 min
    eco: 1 rounds of antenna repair, 7.2 min
    eco: 0 routing violations
    eco after slow: setup 0.290 ns, tns 0.00 ns, hold 0.215 ns
    eco after fast: setup 2.447 ns, tns 0.00 ns, hold 0.040 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
    eco: stage 18.2 min

The stage's own figures are on its extraction, the flow's rules scaled by the kit's corner factors; sign-off's follow.

Results
-------

=================================  ===========================  ==================================
figure                             signoff-3 (bfc0747)          signoff-5 (afef839)
=================================  ===========================  ==================================
verdict                            SIGNOFF FAIL                 SIGNOFF PASS
setup, slow, func                  +0.252 ns                    +0.317 ns
hold, fast, func                   -0.005 ns (3 endpoints)      +0.018 ns (DFI output), +0.038 ns
                                                                on registers and SRAMs
hold, slow / typical, func         +0.010 / +0.046 ns           +0.216 / +0.108 ns
hold, shift, fast                  +0.057 ns                    +0.064 ns
select loop, routed, slow          +0.731 ns                    +0.755 ns
slew / capacitance pins over       1 / 0                        0 / 0
ports without a buffer             11                           0
scan_clk in shift, slow            2.699 / 0.766 ns             2.521 / 0.542 ns
scan_clk in shift, typical         1.906 / 0.633 ns             1.792 / 0.468 ns
ctl_clk, slow                      2.513 / 0.590 ns             2.405 / 0.485 ns
fab_clk, slow                      2.563 / 0.558 ns             2.573 / 0.580 ns
ctl_clk SRAM pins from the mean    +0.206 to +0.472 ns          +0.106 to +0.309 ns
fab_clk SRAM pins from the mean    -0.169 to +0.259 ns          -0.188 to +0.262 ns
clock-pin slew at typical          126.5 ps                     128.2 ps
antenna nets                       0                            0
detailed-route violations          0                            0
hold buffers                       1.07% (797 cells)            1.09% (814 cells)
standard-cell area                 1,228,755 um2                1,229,084 um2
static IR drop, VDD / VSS          0.290% / 0.199%              0.290% / 0.163%
=================================  ===========================  ==================================

Clock rows are insertion / skew from ``make clock-report``.

Worst paths from sign-off's reports:

- setup at slow in func: ``u_config_sync.config_shadow[84]`` to ``u_config_sync.config_ctl[84]`` (+0.317 ns), a fab_clk to ctl_clk crossing under its bounded maximum delay; the SRAM read path that set signoff-3's worst (``u_desc_ram1`` to ``u_queue_head.desc_capture``) is no longer the worst;
- hold at fast in func: ``u_write_path.dfi_wrdata[213]`` to its port (+0.018 ns), and among registers and SRAMs ``u_fab_return.ret_read_addr[15]`` to B_ADDR[7] of ``u_return_ram1`` (+0.038 ns);
- hold at slow in func: ``u_fab_return.ret_read_addr[16]`` to B_ADDR[0] of ``u_return_ram2`` (+0.216 ns);
- hold in shift at fast: ``u_merge_buffer.entry_data[502]`` to the scan input of ``u_merge_buffer.entry_data[146]`` (+0.064 ns).

The clock-tree report at slow:

::

    func   slow  ctl_clk        sinks  6283  sram  8  insertion 2.405  mean 2.037  skew 0.485 ns  sram 0.106 to 0.309 ns from the register mean
    func   slow  fab_clk        sinks  1803  sram  8  insertion 2.573  mean 2.181  skew 0.580 ns  sram -0.188 to 0.262 ns from the register mean
    func   slow  io_clk         sinks   298  sram  0  insertion 2.001  mean 1.962  skew 0.062 ns
    shift  slow  scan_clk       sinks  8368  sram  0  insertion 2.521  mean 2.155  skew 0.542 ns
    shift  slow  scan_clk/ctl   sinks  6275  sram  0  insertion 2.521  mean 2.154  skew 0.485 ns
    shift  slow  scan_clk/fab   sinks  1795  sram  0  insertion 2.508  mean 2.117  skew 0.529 ns
    shift  slow  scan_clk/io    sinks   298  sram  0  insertion 2.441  mean 2.402  skew 0.062 ns

The picture is runs/signoff-5.png (``make layout-image`` on the final database).

Open after this run: the starting utilization (check-floorplan-final), the SRAM clock pins' distance from the register mean against the plan's 0.1 ns, and the clock nets' default rule; each is in ``signoff/pending``.
