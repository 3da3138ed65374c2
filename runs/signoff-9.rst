signoff-9: the repaired RTL laid out from an empty build folder
===============================================================

signoff-9 is the layout of the repaired RTL (1861faf, with revision 1.1's register rule in the RTL), built at the default 6 threads in a clean clone with an empty build folder and the locked limits beside it.
Synthesis, floorplan and placement ran once, at 1861faf.
The tree stage ran three times, at 1861faf, e81ace8 and 697f3bf, and the stages after it ran once, from 697f3bf.
Sign-off and the project's checks ran with ``make signoff`` at d50f729, whose changes after 697f3bf touch no input of the flow's stages, so make found every stage unchanged by content.

Synthesis and placement
-----------------------

The repaired RTL synthesizes to 99,452 cells, 46,735 without buffers, delay cells and ties, with 8,391 flops (release-1.1: 99,377, 46,706 and 8,368).
Most of the 23 new flops are the mode registers of CL, CWL and the write recovery (13); the rest are synchronizer stages, the load enables of both shadows, the configuration registers' write decode and one more bit of each slot counter.

::

    ctl_clk worst -0.090 ns, bar -0.375 ns
    fab_clk worst 0.143 ns, bar -0.500 ns
    io_clk worst 3.569 ns, bar -0.625 ns
    select loop worst -0.090 ns at u_scheduler.bank_met[51]$_DFF_PN1_/D, bar -0.375 ns
    starting utilization 52.33% (cells 749647 um2, macros 770133 um2, core 2695.68 x 1077.30 um)
    scan chains: 16 complete, 8391 of 8391 flops

Sign-off's early checks and its structure, size and crossings checks passed on the placed database.

The tree stage
--------------

The first tree stage (1861faf) ended its three repair rounds at -1.224, -1.141 and -2.821 ns at slow:

::

    repair round 1: worst setup -1.224 ns, hold 0.050 ns
    repair round 2: worst setup -1.141 ns, hold 0.050 ns
    repair round 3: worst setup -2.821 ns, hold 0.050 ns

The worst path, from ``u_merge_buffer.entry_state[3]`` to ``u_scheduler.window_merge_index[0]``, ran through 49 rebuffer cells in a row (``rebuffer51253`` to ``rebuffer51301``), each driving only the next, which setup repair had strung there.
Placement had already met the same trap, and its stage takes such chains out.
The tree stage and the last repair at global route now do the same after every repair (``flow/rebuffer_chains.tcl``): the chain cells are removed, setup is repaired without new buffers, and hold again.
The run was stopped in global route.

The same tree also showed a late fab_clk branch.
Three leaves of the fabric return registers hung from ``clkbuf_6_63__f_fab_clk_int_regs`` at (1832.6, 310.0) um through ``clock_split_1448207`` at (2659.8, 986.6) um, 1.5 mm away, and reached their registers at 2.886 ns, 0.68 ns after the fab_clk mean of 2.210 ns.
The early-sink balance then delayed the whole domain towards them, with 313, 254, 120 and 8 delay cells in four passes (release-1.1: 253 and 3).
A trial buffer halfway along that trunk made the leaves later, at 2.901 ns.
The second tree stage (e81ace8) moved late leaves to nearer taps with the ECO stage's procedure ahead of the balance; it moved 40 leaves, seven of them onto one SRAM clock delay net, and the fab_clk latest rose to 2.964 ns, so it was stopped and reverted.
The third (697f3bf) balances each clock to a reference set in its first pass, the latest register but at most 0.4 ns after the mean, and leaves the late leaves to the ECO stage's late-leaf taps after routing:

::

    clock balance pass 1: 146 delay cells, ... reference ctl_clk 2.689 fab_clk 2.610 io_clk 1.994
    clock balance pass 2: 13 delay cells
    clock balance pass 3: 1 delay cells
    rebuffer chains: 53 cells drive only another rebuffer cell
    repair round 1: worst setup -0.219 ns, hold 0.050 ns
    rebuffer chains: 10 cells drive only another rebuffer cell
    repair round 2: worst setup -0.174 ns, hold 0.050 ns
    rebuffer chains: 58 cells drive only another rebuffer cell
    repair round 3: worst setup -0.144 ns, hold 0.050 ns

At global route the last repair left 21 chain cells to remove, and the stage ended at -0.46 ns on global-route parasitics (release-1.1: -0.23 ns).

Detailed routing ended without violations.

The ECO stage
-------------

::

    eco before slow: setup 0.217 ns, tns 0.00 ns, hold -0.014 ns
    eco before fast: setup 2.627 ns, tns 0.00 ns, hold -0.026 ns
    eco: late leaf taps: 0 leaves moved
    eco: shift balance: 1 cells removed, 0 added, scan_clk skew at slow 0.506 to 0.531 ns, insertion 2.524 ns, ctl_clk tree latest 2.529 ns
    eco: sram clock taps: 1 gates moved
    eco: 56 cells added, 0 resized, 1 removed
    eco: 0 routing violations
    eco after slow: setup 0.217 ns, tns 0.00 ns, hold 0.117 ns
    eco after fast: setup 2.626 ns, tns 0.00 ns, hold 0.035 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
    eco: stage 18.5 min

After routing, the fab_clk leaves that the balance had left late were less than 0.5 ns after the earliest fab_clk register, so the late-leaf taps moved none; the clock report below reads fab_clk at 2.402 ns of insertion and 0.430 ns of skew at slow.
Six SRAM clock gates of ctl_clk found no tap within 150 um that brings their pins nearer the mean.

The project's checks
--------------------

::

    PASS scan-sim: 16 chains, 8391 flops, 1006 shift cycles, SRAM clock edges 0 on 16 pins
    xcheck: PASS
    func   slow  ctl_clk   sinks 6301  sram 8  insertion 2.429  mean 2.070  skew 0.457 ns  sram 0.056 to 0.359 ns from the register mean
    func   slow  fab_clk   sinks 1808  sram 8  insertion 2.402  mean 2.114  skew 0.430 ns  sram -0.090 to 0.021 ns from the register mean
    func   slow  io_clk    sinks  298  sram 0  insertion 2.006  mean 1.938  skew 0.189 ns
    shift  slow  scan_clk  sinks 8391  sram 0  insertion 2.457  mean 2.112  skew 0.495 ns
    func   typ   tree pins 10277  slew worst 0.239 ns at clkbuf_leaf_154_ctl_clk_int_regs/A  58 over 0.130 ns
    clock_tree_report: pass (func and shift, slow, typical and fast)
    func   747 hold buffers, 12191 of 1223925 um2 of standard cells, 1.00%
    hold_buffer_report: pass (func and shift)
    func   select loop worst 0.239 ns on ctl_clk, from u_queue_head.head_line[6]$_DFFE_PP_/Q to u_scheduler.bank_met[51]$_DFF_PN1_/D
    select_loop_report: pass (func and shift)
    starting utilization 52.33% (cells 749647 um2, macros 770133 um2, core 2695.68 x 1077.30 um)
    check_floorplan: pass
    SBY [shadow_prove] DONE (PASS, rc=0)
    SBY [shadow_bad] DONE (FAIL, rc=0)

The worst tree-pin slew at slow is 0.287 ns, at the input of ``clock_split_1448207``, the buffer at the end of the 1.5 mm fab_clk trunk.

Sign-off
--------

``make signoff`` took 48 min, most of it the sign-off run at ``-j 4``, whose longest checks were drc (41 min), faults (8 patched benches) and mutants.

::

    SIGNOFF PASS keady_dmc: 30 passed; not applicable: frozen, rebuilt, levels, record
    make signoff: every step passed

Every check passed, the faults and the lock included, and every project check passed in the same ``make signoff``.
The eight planted faults each failed the bench: the three repairs of the read path and scheduler and the write recovery in streams, regs and refresh, the mode-register latency and the fab reset in resets_fab, and the three ERR_COUNT cases in regs.
The mutants check caught 26 of 30 over all modules and 18 of 20 in control logic.

=================================  ===========================  ==================================
figure                             release-1.1 (frozen design)  signoff-9
=================================  ===========================  ==================================
cells at synthesis                 99,377 (46,706 without       99,452 (46,735 without buffers),
                                   buffers), 8,368 flops        8,391 flops
setup, slow / typical / fast       +0.307 / +1.933 / +2.606 ns  +0.239 / +2.144 / +2.682 ns
hold, slow / typical / fast        +0.145 / +0.111 / +0.038 ns  +0.108 / +0.081 / +0.028 ns
shift setup at slow, hold at fast  +15.988 / +0.051 ns          +15.546 / +0.032 ns
ctl_clk, slow                      2.325 / 0.495 ns             2.429 / 0.457 ns
fab_clk, slow                      2.503 / 0.439 ns             2.402 / 0.430 ns
io_clk, slow                       2.089 / 0.098 ns             2.006 / 0.189 ns
scan_clk in shift, slow            2.425 / 0.541 ns             2.457 / 0.495 ns
ctl_clk SRAM pins from the mean    -0.008 to +0.290 ns          +0.056 to +0.359 ns
fab_clk SRAM pins from the mean    -0.045 to +0.051 ns          -0.090 to +0.021 ns
clock-pin slew at typical          81.7 ps                      110.9 ps
hold buffers                       1.04% (778 cells)            1.00% (747 cells)
select loop at slow                +0.307 ns                    +0.239 ns
standard-cell area                 1,221,657 um2                1,223,925 um2
static IR drop, VDD / VSS          0.226% / 0.229%              0.183% / 0.259%
starting utilization               52.25%                       52.33%
bench throughput                   2.937 cycles per line        2.969 cycles per line
=================================  ===========================  ==================================

Clock rows are insertion / skew from ``make clock-report``; the other figures are sign-off's.
The throughput moved because the scheduler now credits the decoded-line slots from the latest read arrival: 16 reads in a row take 45 ctl_clk cycles instead of 43.

Worst paths from sign-off's report:

- setup at slow in func: ``u_queue_head.head_line[6]`` to ``u_scheduler.bank_met[51]`` (+0.239 ns);
- hold at fast in func: ``u_read_path.ret_write_data[5]`` to ``u_return_ram0`` A_DIN[5] (+0.028 ns), and at a DFI output ``dfi_wrdata[171]`` (+0.053 ns);
- hold in shift at fast: ``u_fab_return.fab_rdata_data[18]`` to the scan input of ``u_fab_return.fab_rdata_data[24]`` (+0.032 ns).

Hold at fast has 10 ps less margin than in release-1.1; the ECO stage's own extraction read +0.035 ns.
The SRAM clock pins of ctl_clk stand further from the register mean than in release-1.1, and stay on the pending list (``sram_clock_lead``).

``signoff run --release -j 6`` on the same results then passed every release bar in 21 min:

::

    SIGNOFF PASS keady_dmc: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff`` then built every view from the final database and read each back, and the integration notes were measured on this database.
CI was run at 0165350 in a clean clone beside the release run (6 passed, 21.3 min).
