signoff-12: scrub errors counted through a fab reset, laid out and signed off from an empty build folder
========================================================================================================

signoff-12 is the layout of the RTL in which a scrub read in flight at a fab reset still counts and logs its error (e69155d), together with the earlier repairs of the read path, the bank timer, the fab reset and the error counts.
It was built at the default 8 threads in a clean clone with an empty build folder.
Every stage ran once, at 1957323, in 178 min, and ``make signoff`` ran at the same commit in 64 min.
The locked limits were not beside the clone during ``make signoff``, so its sign-off run reports the lock check as not applicable. The lock check passed in a function run from the working checkout at the same commit, and in the release run below, which had the locked limits beside it.

Cause and fix
-------------

The fab reset's link clear marked every read tag for discard, scrub reads included, and the discard gated the error events as well as the line's data.
A scrub read whose data returned while the link was held was therefore neither counted in ERR_COUNT nor logged in ERR_ADDR, and set no interrupt.
The read path now passes the error events of scrub tags whatever the discard, and the line's data is still dropped, so the reset can discard a corrected scrub line's write-back.
resets_fab adds eight fab resets that fall 0 to 3 cycles after the scrub ACT of a line with an error, and judges every decoded line by the time its data returned after the fall.

==============================  =============================  ==================================
resets_fab                      RTL before the mend (71280ab)  mended RTL (e69155d)
==============================  =============================  ==================================
seeds 1 to 5                    fail, 22 to 27 errors          pass
seeds 6 to 11                   not run                        pass
scrub errors in flight per run  --                             5 to 10 corrected, 4 uncorrectable
==============================  =============================  ==================================

The fault ``scrub_error_fab_reset_bad.patch`` puts the discard back on the error events, and sign-off's faults check passed 11 of 11.

Synthesis and placement
-----------------------

The RTL synthesizes to 99,430 cells, 46,723 without buffers, delay cells and ties, with 8,393 flops (signoff-11: 99,071, 46,543 and 8,393).
The starting utilization is 52.31% (cells 749,031 um2).
Global placement converged at the step coefficient of 1.04 without the routability mode, with its timing-driven passes at overflows of 0.632 and 0.191.
Placement took out 31 rebuffer-chain cells and ended at -0.07 ns.

The tree stage and routing
--------------------------

::

    clock balance pass 1: 223 delay cells, ... reference ctl_clk 2.671 fab_clk 2.452 io_clk 2.006
    rebuffer chains: 15 cells drive only another rebuffer cell
    repair round 1: worst setup -0.191 ns, hold 0.051 ns
    repair round 2: worst setup -0.191 ns, hold 0.051 ns
    repair round 3: worst setup -0.191 ns, hold 0.051 ns

The first global route had no overflow and 7.26 m of wire (signoff-11: 7.21 m).
Its last repair took out 13 chain cells and ended at -0.30 ns on global-route parasitics (signoff-11: -0.41 ns).
The tree stage took 59 min, global routing 25 min and detailed routing 41 min. The tree stage shared the machine with CI and a function run for about 40 min of its time, and in signoff-11 it took 34 min.
Detailed routing ended with no violation.

The ECO stage
-------------

::

    eco before slow: setup 0.170 ns, tns 0.00 ns, hold -0.033 ns
    eco before fast: setup 2.569 ns, tns 0.00 ns, hold -0.017 ns
    eco before: 0 setup and 7 hold endpoints fail, 122 slew and 0 capacitance pins over
    eco: port buffers on 10 ports: scan_in[14], scan_in[5], ..., scan_out[8]
    eco: SRAM input buffers on 0 pins:
    eco: late leaf taps: 23 leaves moved
    eco: shift balance: 1 cells removed, 1 added, scan_clk skew at slow 0.673 to 0.474 ns, insertion 2.518 ns, ctl_clk tree latest 2.518 ns
    eco: sram clock taps: 1 gates moved
    eco: 64 cells added, 0 resized, 9 removed
    eco: 0 routing violations
    eco after slow: setup 0.170 ns, tns 0.00 ns, hold 0.170 ns
    eco after fast: setup 2.569 ns, tns 0.00 ns, hold 0.028 ns
    eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
    eco: stage 25.3 min

The late-leaf taps moved 23 leaves of ctl_clk and fab_clk that ended 0.50 to 0.62 ns after their clock's earliest sink, where signoff-11 moved none.

The project's checks
--------------------

::

    PASS scan-sim: 16 chains, 8393 flops, 1006 shift cycles, SRAM clock edges 0 on 16 pins
    xcheck: PASS
    func   slow  ctl_clk   sinks 6303  sram 8  insertion 2.279  mean 1.936  skew 0.480 ns  sram -0.039 to 0.343 ns from the register mean
    func   slow  fab_clk   sinks 1808  sram 8  insertion 2.342  mean 2.050  skew 0.468 ns  sram -0.053 to 0.155 ns from the register mean
    func   slow  io_clk    sinks  298  sram 0  insertion 1.852  mean 1.775  skew 0.116 ns
    shift  slow  scan_clk  sinks 8393  sram 0  insertion 2.475  mean 2.165  skew 0.468 ns
    func   slow  tree pins 10302  slew worst 0.384 ns at clock_split_3347669/A  127 over 0.130 ns
    clock_tree_report: pass (func and shift, slow, typical and fast)
    func   770 hold buffers, 12581 of 1215612 um2 of standard cells, 1.03%
    hold_buffer_report: pass (func and shift)
    func   select loop worst 0.185 ns on ctl_clk, from u_merge_buffer.entry_state[3]$_DFFE_PN0P_/Q to u_scheduler.bank_met[55]$_DFF_PN1_/D
    func   580 of 580 loop registers timed, 0 below zero
    func   0 hold cells on the worst loop paths
    select_loop_report: pass (func and shift)
    starting utilization 52.31% (cells 749031 um2, macros 770133 um2, core 2695.68 x 1077.30 um)
    check_floorplan: pass
    regs-clear-check: PASS (the fab reset reaches the six registers only through flops; the bad copy fails)

The config-shadow proof passed and its bad case failed.
The SRAM clock pins of ctl_clk land up to 0.343 ns after the register mean and those of fab_clk up to 0.155 ns, against the plan's 0.1 ns (``sram_clock_lead``). The ECO stage moved one gate to a closer tap and found none within reach for nine pins.

Sign-off
--------

::

    PASS  mutants      2 of 2 items passed, 3344 s
    PASS  faults       11 of 11 items passed, 484 s
    SIGNOFF PASS keady_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The mutants check caught 26 of 30 over all modules and 20 of 20 in control logic, with the same four survivors as signoff-11.
Every project check in ``make signoff`` passed (``make signoff: every step passed``).

=================================  ===========================  ==================================
figure                             signoff-11                   signoff-12
=================================  ===========================  ==================================
cells at synthesis                 99,071 (46,543 without       99,430 (46,723 without buffers),
                                   buffers), 8,393 flops        8,393 flops
setup, slow / typical / fast       +0.176 / +1.899 / +2.548 ns  +0.185 / +2.132 / +2.682 ns
hold, slow / typical / fast        +0.145 / +0.094 / +0.029 ns  +0.157 / +0.098 / +0.028 ns
shift setup at slow, hold at fast  +15.906 / +0.081 ns          +16.053 / +0.023 ns
ctl_clk, slow                      2.274 / 0.398 ns             2.279 / 0.480 ns
fab_clk, slow                      2.192 / 0.346 ns             2.342 / 0.468 ns
io_clk, slow                       1.834 / 0.092 ns             1.852 / 0.116 ns
scan_clk in shift, slow            2.463 / 0.478 ns             2.475 / 0.468 ns
ctl_clk SRAM pins from the mean    +0.131 to +0.270 ns          -0.039 to +0.343 ns
fab_clk SRAM pins from the mean    -0.065 to +0.026 ns          -0.053 to +0.155 ns
clock-pin slew at typical          94.3 ps                      115.6 ps
tree-pin slew at slow              0.278 ns                     0.384 ns
hold buffers                       0.90% (672 cells)            1.03% (770 cells)
select loop at slow                +0.176 ns                    +0.185 ns
standard-cell area                 1,214,793 um2                1,215,612 um2
static IR drop, VDD / VSS          0.181% / 0.203%              0.225% / 0.406%
starting utilization               52.34%                       52.31%
bench throughput                   2.969 cycles per line        2.969 cycles per line
=================================  ===========================  ==================================

Clock rows are insertion / skew from ``make clock-report``; the other figures are sign-off's.
The shift figure is the recovery check from ``io_rst_n``, the lowest of the shift setup checks.

Worst paths from sign-off's timing:

- setup at slow in func: ``u_merge_buffer.entry_state[3]`` to ``u_scheduler.bank_met[55]`` (+0.185 ns), a select-loop path;
- hold at fast in func: ``u_read_path.ret_write_data[5]`` to ``u_return_ram0`` A_DIN[5] (+0.028 ns), and at a DFI output ``dfi_wrdata[132]`` (+0.051 ns);
- hold in shift at fast: ``u_config_sync.status_shadow[64]`` to ``u_config_sync.status_fab[64]`` (+0.023 ns).

``signoff run --release -j 6`` on the same results, at 444c8d7 (which adds only ``runs/signoff.csv``) and with the locked limits beside the clone, then passed every release bar in 28 min:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS keady_dmc: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff`` built every view from the final database and read each back, and the integration notes were measured on this database and this sign-off run.
CI (``bash .ci/run``) ran at 1957323 in a clean clone with an empty HOME, beside the tree stage, and passed: 6 passed, none listed, in 24.5 min.

Not checked
-----------

resets_fab was not run on the RTL before the mend at seeds 6 to 11, nor on either netlist with the new case outside sign-off's gatesim check.
With MERGE_DEPTH 6, which the plan allows and checks at 2 only, the partial run fails with 11 scoreboard errors (a DRAM write of line 0x003adf1 that no pending write predicts), on the RTL before and after the mend alike. The cause was not looked for.
