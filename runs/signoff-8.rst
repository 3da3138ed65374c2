signoff-8: late clock leaves moved in the ECO, every check passed
==================================================================

signoff-8 is ``make signoff`` at the default 6 threads in a clean clone of 98d2250, whose build folder was given signoff-7's flow folder (``build/flow``) before it started.
98d2250 changes only the ECO stage's files (``flow/eco.mk``, ``flow/eco.tcl``, ``flow/eco_edits.tcl``) against signoff-7's commit, so make found the inputs of synthesis, floorplan, placement, clock trees and routing unchanged by content and reran the ECO, the final stage, sign-off and the project's checks.
The stages up to routing therefore ran from an empty build folder in signoff-7, with the same files.
The whole ``make signoff`` took 87 min.
The clone had no copy of the locked limits beside it during the run; ``signoff run signoff/keady_dmc.toml --only lock --out build/signoff/lock`` with the copy in place then passed (2 of 2 items).

::

    SIGNOFF PASS keady_dmc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    check_floorplan: pass
    make signoff: every step passed

``signoff run --release`` was not run on this build.

The project's checks: the scan shift simulation (16 chains, 8,368 flops), the four-state reset simulation, the clock-tree report (both modes, three corners), the hold-buffer report (1.03%, 770 cells), the select-loop report (+0.512 ns routed at slow, 577 of 577 loop registers timed, no hold cell on the worst loop paths) and the final floorplan check (starting utilization 52.25%) passed.

The ECO
-------

::

    eco before slow: setup 0.316 ns, tns 0.00 ns, hold 0.009 ns
    eco before fast: setup 2.538 ns, tns 0.00 ns, hold -0.025 ns
    eco: port buffers on 13 ports: scan_in[10], scan_in[14], scan_in[5], scan_in[6], scan_in[8], scan_in[9], ...
    eco: SRAM input buffers on 0 pins:
    eco: leaf clkbuf_leaf_234_ctl_clk_int_regs latest 2.592 ns, 0.731 ns after the ctl_clk earliest, moved from clock_split_net_5649113 to clknet_7_114__leaf_ctl_clk_int_regs (2.127 ns expected)
    eco: leaf clkbuf_leaf_206_ctl_clk_int_regs latest 2.624 ns, 0.763 ns after the ctl_clk earliest, moved from clock_split_net_5749114 to clock_split_net_8449141 (2.301 ns expected)
    eco: late leaf taps: 18 leaves moved
    eco: shift balance: 1 cells removed, 0 added, scan_clk skew at slow 0.617 to 0.531 ns, insertion 2.433 ns, ctl_clk tree latest 2.403 ns
    eco: sram clock taps: 1 gates moved
    eco edited slow: setup 0.316 ns, tns 0.00 ns, hold -0.308 ns
    eco: 77 cells added, 0 resized, 11 removed
    eco: 0 routing violations
    eco after slow: setup 0.316 ns, tns 0.00 ns, hold 0.174 ns
    eco after fast: setup 2.536 ns, tns 0.00 ns, hold 0.037 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
    eco: stage 22.5 min

The 18 leaves are 11 of ctl_clk and 7 of fab_clk; one leaf (``clkbuf_leaf_200``) found no earlier tap within 350 um.
Eight ``clock_split`` buffers and one level-6 fab_clk buffer were left without loads and removed, and the SRAM tap left one more ``clock_split`` buffer without loads.
Moving leaves earlier broke hold on 31 endpoints (-0.308 ns at slow on the ECO's extraction), and the ECO's hold repair mended them all.
A trial of the same step on signoff-7's final database, on the clock report's extraction, had moved 10 leaves; the ECO's own extraction reads the trees later, so more leaves passed its 0.5 ns bar.

Results
-------

=================================  ===========================  ==================================
figure                             signoff-7 (050c8ba)          signoff-8 (98d2250)
=================================  ===========================  ==================================
make signoff                       failed: clock-report         every step passed
setup, slow / typical / fast       +0.336 / +1.968 / +2.629 ns  +0.336 / +1.968 / +2.629 ns
hold, slow / typical / fast        +0.096 / +0.089 / +0.036 ns  +0.167 / +0.111 / +0.039 ns
hold in shift, fast                +0.040 ns                    +0.055 ns
ctl_clk, slow                      2.456 / 0.667 ns             2.225 / 0.437 ns
fab_clk, slow                      2.524 / 0.529 ns             2.418 / 0.424 ns
scan_clk in shift, slow            2.494 / 0.667 ns             2.344 / 0.517 ns
scan_clk in shift, typical         --                           1.608 / 0.394 ns
ctl_clk SRAM pins from the mean    -0.019 to +0.184 ns          -0.014 to +0.268 ns
fab_clk SRAM pins from the mean    -0.038 to +0.051 ns          -0.033 to +0.056 ns
clock-pin slew at typical          --                           75.4 ps
tree pins over 130 ps at typical   --                           63 of 10,311, worst 0.220 ns
hold buffers                       1.00% (746 cells)            1.03% (770 cells)
standard-cell area                 1,221,432 um2                1,221,416 um2
vias                               523,660                      523,815
static IR drop, VDD / VSS          --                           0.227% / 0.229%
=================================  ===========================  ==================================

Clock rows are insertion / skew from ``make clock-report``; signoff-7's come from its clock report, and the dashes mark figures not read from it.
The worst tree-pin slew is now at the input of ``clkbuf_leaf_234``, whose new feed from the level-7 buffer is about 300 um long; no register clock pin is near the 150 ps limit.
The ctl_clk SRAM pins moved later against the mean, since the mean fell with the late leaves while three SRAM clock gates found no closer tap.

Worst paths from sign-off's reports:

- setup at slow in func: ``u_queue_head.head_line[83]`` to ``u_scheduler.bank_met[48]`` (+0.336 ns);
- hold at fast in func: ``u_write_path.dfi_wrdata[43]`` to its port (+0.039 ns), and among registers and SRAMs ``u_read_path.ret_write_data[11]`` to ``u_return_ram0`` (+0.040 ns);
- hold in shift at fast: ``u_write_path.dfi_wrdata[10]`` to the scan input of ``u_read_path.capture_data[206]`` (+0.055 ns).

The select-loop report's worst loop path is +0.512 ns, from ``u_merge_buffer.entry_state[0]`` to ``u_scheduler.bank_met[48]``. The report times every path into the loop's registers on the project's own extraction, so sign-off's worst path, +0.336 ns from ``u_queue_head.head_line[83]`` into the same register, reads at least 0.176 ns better there: on this path the report is optimistic against sign-off, and sign-off's figure is the one that binds.

The clock-tree report at slow:

::

    func   slow  ctl_clk        sinks  6283  sram  8  insertion 2.225  mean 1.958  skew 0.437 ns  sram -0.014 to 0.268 ns from the register mean
    func   slow  fab_clk        sinks  1803  sram  8  insertion 2.418  mean 2.173  skew 0.424 ns  sram -0.033 to 0.056 ns from the register mean
    func   slow  io_clk         sinks   298  sram  0  insertion 2.000  mean 1.951  skew 0.100 ns
    shift  slow  scan_clk       sinks  8368  sram  0  insertion 2.344  mean 2.020  skew 0.517 ns
    shift  slow  scan_clk/ctl   sinks  6275  sram  0  insertion 2.260  mean 1.996  skew 0.433 ns
    shift  slow  scan_clk/fab   sinks  1795  sram  0  insertion 2.303  mean 2.059  skew 0.424 ns
    shift  slow  scan_clk/io    sinks   298  sram  0  insertion 2.344  mean 2.295  skew 0.100 ns

The picture is runs/signoff-8.png (the layout-image script on the final database).

Open after this run: the ctl_clk SRAM clock pins up to 0.268 ns from the register mean against the plan's 0.1 ns (sram_clock_lead), and the clock nets' default rule (clock_rule), each in ``signoff/pending``.
