# Keady-DMC

Keady-DMC is the predictable DDR3 memory controller of a four-core avionics SoC.
It serves one rank of DDR3-1066 x8 devices with 32 data bits and 8 check bits through a DFI 1:4 PHY, takes requests in four criticality classes from a valid/ready fabric port on fab_clk, crosses them to ctl_clk through eight two-port SRAMs, and issues close-page commands in fixed-length windows with refresh credit, ECC scrub and read-modify-write of partial writes.
Registers are on AHB-Lite, and a 148-bit bus in each direction passes through on io_clk.
The block is one flat level, `keady_dmc`, in IHP SG13G2, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/signoff-8.png)

The specification is in `doc/plan.rst` (structure, sizes and margins), `doc/interface.rst` (ports, registers and behaviour) and `doc/design_review.rst` (review cases and what covers them). The chip team's reference is `doc/integration.rst`.

## Sign-off at 98d2250

Commit 98d2250 is signed off, and every check of the project passes on it: `make signoff` gave SIGNOFF PASS (28 checks passed; lock, frozen, rebuilt, levels, faults and record not applicable) and then passed the scan shift simulation, the four-state reset simulation, the clock-tree report, the hold-buffer report, the select-loop report and the final floorplan check, in signoff-8 (runs/signoff-8).
signoff-8 is a clean clone of 98d2250 whose build folder was given the flow folder of signoff-7, a `make signoff` from an empty build folder in a clean clone of 050c8ba; 98d2250 changes only the ECO stage's files, so make reran the ECO, the final stage and the checks, and every stage before them ran the same files from empty in signoff-7.
The lock check applies only where the locked limits lie beside the clone; with them in place it passed on its own (`signoff run --only lock`) after the run. CI asks for it too, and in the CI run at 98d2250 it was not applicable for the same reason. `signoff run --release` was not run on signoff-8.

Against release 1.0, the netlist comes from Yosys's own carry map instead of the flow's Kogge-Stone map, which brings the starting utilization from 52.54% to 52.25% (runs/synth-2); placement repair takes out rebuffer chains; and the ECO moves late clock leaves to earlier taps, which brought the ctl_clk skew at slow from 0.667 ns (signoff-7) to 0.437 ns. The RTL is unchanged.

## Release 1.0

Release 1.0 is commit afef839 with the records that follow it. The design is signed off: `make signoff` gave SIGNOFF PASS (29 checks passed, 5 not applicable) in signoff-5, and `signoff run signoff/keady_dmc.toml --release` on the same results gave SIGNOFF PASS (30 passed). signoff-5 is a clean clone of b90539e, updated to afef839 while it routed; afef839 changes only `flow/eco_edits.tcl`, which the ECO stage reads after routing, so every stage ran the files of afef839 (runs/signoff-5). signoff-6, one `make signoff` of a clean clone of afef839, gave SIGNOFF PASS with the same sign-off figures and project checks (runs/signoff-6), and release 1.0 rests on it.

In release 1.0 the final floorplan check failed on the starting utilization, 52.54% at the frozen outline against 52%; signoff-8 closes that. The SRAM clock pins still land up to 0.27 ns after the ctl_clk register mean, against the plan's 0.1 ns, which no check fails but the plan's review case R19 counts as open.

## Targets and results

Figures come from signoff-8 at 98d2250 unless a row names another commit and run. Bench, coverage and mutant figures are sign-off's own. Timing is flat, since the design has one level.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, even mix over four classes and eight banks | at most 3.0 ctl_clk cycles per line | 2.937 | 98d2250, signoff-8 |
| queue head to first DFI command, no contention | at most 5 cycles | 5 (writes), 3 (reads) | 98d2250, signoff-8 |
| DFI read data to first return-SRAM word, no contention | at most 5 cycles | 4 | 98d2250, signoff-8 |
| bench runs, on RTL and on both netlists from random starts | all pass | 18 of 18 items on RTL; gatesim 24 of 24 | 98d2250, signoff-8 |
| coverage | 90% of lines and branches | 99.76% and 98.364%, no exclusions | 98d2250, signoff-8 |
| mutants | 85% of all, 70% in control logic | 26 of 30, 19 of 20 in control logic | 98d2250, signoff-8 |
| cells at synthesis | planned at the first synthesis count | 46,706 without buffers, delay cells and ties (99,377 with them), 8,368 flops | 98d2250, signoff-8 |
| starting utilization and outline | 52%, about 2.5:1, long side south, frozen outline | 52.25% (cells 747,297 um2, macros 770,133 um2), core 2695.68 x 1077.30 um, die 2715.84 x 1099.98 um (2.987 mm2) | 98d2250, signoff-8 |
| setup, slow, typical and fast, both modes | met | met: +0.336 ns at slow in func (u_queue_head.head_line[83] to u_scheduler.bank_met[48]), +1.968 at typical, +2.629 at fast; shift +15.997 ns | 98d2250, signoff-8 |
| hold, slow, typical and fast, both modes | met | met: +0.039 ns at fast in func (DFI output dfi_wrdata[43]; +0.040 ns on registers and SRAMs), +0.167 at slow, +0.111 at typical; shift +0.055 ns at fast | 98d2250, signoff-8 |
| command-select loop in one ctl_clk cycle | met | +0.512 ns routed at slow (`make loop-report`), no hold cell on it | 98d2250, signoff-8 |
| clock insertion and skew per domain, SRAM pins included | 2.7 ns and 0.6 ns | slow, func: ctl_clk 2.225 / 0.437, fab_clk 2.418 / 0.424, io_clk 2.000 / 0.100 ns; shift: scan_clk 2.344 / 0.517 ns (1.608 / 0.394 at typical) | 98d2250, signoff-8 |
| clock-pin slew at typical | at most 150 ps | 75.4 ps at worst (sign-off's clocks check) | 98d2250, signoff-8 |
| SRAM clock pins at the register mean | within 0.1 ns (plan, R19) | -0.014 to +0.268 ns from the ctl_clk mean, -0.033 to +0.056 ns from the fab_clk mean, at slow | 98d2250, signoff-8 |
| slew, capacitance, fanout, port buffers | within limits | none over (worst SRAM input 0.483 ns against 0.595 at slow); every switching port buffered | 98d2250, signoff-8 |
| hold buffers | under 8% of standard-cell area | 1.03% (770 cells) | 98d2250, signoff-8 |
| static IR drop | under 3% per rail | VDD 0.227%, VSS 0.229%, fed over every TopMetal1 pin shape | 98d2250, signoff-8 |
| routing, DRC, LVS | clean | no overflow after repair, no router violation, no open or short; drc (862 rules) and lvs pass (the SRAMs as black boxes, density not checked by sign-off) | 98d2250, signoff-8 |
| antennas | none | none | 98d2250, signoff-8 |
| scan | 16 chains flushed on the final netlist | 16 of 16, 8,368 flops | 98d2250, signoff-8 |
| no control output unknown after reset | none | none (`make xcheck`) | 98d2250, signoff-8 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all read back (`make handoff`, views written in 287 s): GDS of 2715.84 x 1099.98 um with the eight SRAM layouts, LEF with 1,720 signal pins (Metal2 1,126, Metal3 594) and TopMetal1 supply pins (VDD 105, VSS 108), six Liberty models, each written in a session of its own with one corner loaded (func 2,424 arcs, shift 2,468; mean clock to output at slow, typical and fast 2.999, 1.933 and 1.329 ns in func), netlists with and without supplies (74,039 instances), SPEF at three corners (74,672 nets annotated), SDC of both modes | 98d2250, on signoff-8's database |

The RTL of d50d1af was frozen with the outline above. It has changed twice since; the synthesis of 050c8ba changes the netlist, not the RTL. At 9de33ad a failing bench case was fixed: with CTRL.START cleared while ctl_rst_n was low, the ctl side applied the configuration copy sent before its reset and ran DRAM initialization again. At 06ddd9c the command-select loop was rebuilt on registered compare flags, for its placed and routed misses (-0.951 ns at placement in signoff-2, -1.237 ns routed in signoff-1), and `make select-equivalence` proves the new scheduler equal to the old one at every port and register.

## Closed and open

Closed:

- The specification, the interface document, the review table with rows R1 to R19, and the integration notes.
- Two Murphi models of request ordering across classes, the merge buffer and scrub (`make model`, outside CI), each shown to fail on planted faults (`make model-faults`).
- The whole RTL at full size, one module per file, with the eight SRAMs, clock gates, clock muxes and synchronizers behind wrappers.
- A testbench written from the interface document, with a DDR3 device and PHY model that checks every timing rule, the refresh rules and rate, and a reference model of everything the ports see. It passes from random starts, measures the return latency from the ports exactly, and kills all but one of the control mutants.
- The flow to GDS from a clean checkout, with the estimates' wire RC fitted to the routed extraction (runs/parasitics-1), repair over every failing endpoint, clock trees from a delay budget, SRAM clock gates beside their macros, the io bus on one strong driver a net (runs/io-1), which routes without overflow, rebuffer chains taken out after placement repair (runs/synth-2), and an ECO stage on the routed database (runs/eco-2, runs/signoff-8): port buffers, a buffer at any slow SRAM input, late clock leaves moved to earlier taps, shift balance at the test muxes, SRAM clock taps nearer the register mean, and repair on the routed extraction, rerouting only the nets it changes, in about 20 minutes.
- Sign-off: SIGNOFF PASS in signoff-8 at 98d2250; release 1.0 (afef839) passed in signoff-5, with the release bars as well.
- Setup and hold at every corner and mode, the select loop in one cycle, clock insertion and skew in both modes, clock-pin slew, slew, capacitance, fanout and port buffers, antennas, routing, DRC, LVS, IR drop, hold buffers, scan flush and reset state, and the starting utilization (signoff-8).
- `make signoff`, from a clean checkout to GDS, then the sign-off command and the project's scan shift simulation, four-state reset simulation, clock-tree report, hold-buffer report, select-loop report and floorplan check; every step passed in signoff-8. Each of the project's checks was seen to fail on a bad input (`make scan-sim-bad`, `xcheck-bad`, `clock-report-bad`, `hold-report-bad`, `loop-report-bad`, the floorplan check on a chain that ended on a synchronizer, and the bad task of `make select-equivalence`).
- `make handoff`, which builds and reads back every view for the chip (`make handoff-bad` fails on a damaged copy).
- CI (`bash .ci/run`): sign-off's lock, design, bench, coverage and mutants checks; the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; sign-off's early checks on the placed database; sign-off's structure, size and crossings checks on the placed netlist; the floorplan check; and the placed slack of each clock and of the select loop against 5% of the period. A miss that `signoff/pending` lists is reported as listed; none is listed now, and CI passed at 98d2250 with 6 checks passed and none listed (30 min).

Open (each in `signoff/pending` with its figure):

- The SRAM clock pins land up to 0.268 ns after the register mean of ctl_clk, against the plan's 0.1 ns (R19). The ECO moved 1 of the 16 SRAM clock gates to an earlier tap; three ctl_clk gates have no closer tap within 150 um. Skew and hold with these pins included are met.
- Clock nets are routed on the default rule: with a double-width rule the router still took it off 12 nets, in the crowded fab strip.
- Mutant survivors: an inverted SRAM write clock, which no zero-delay simulation can see; unreset synchronizer and buffer-state flops and one read-slot counter bit, whose effects (a shifted first configuration apply, lower throughput within the target, a read delayed by a cycle) no rule of the specification fixes; and refresh due before initialization, which is equivalent.
- Weaknesses: hold at fast has 0.039 ns of margin on a DFI output and 0.040 ns on an SRAM input; the select-loop report, on the project's own extraction, reads the loop at +0.512 ns where sign-off reads +0.336 ns into the same register (runs/signoff-8); the ECO moves late clock leaves to taps up to 350 um away, timed without the new wire until it is routed, and one such input reached 0.242 ns of slew at slow; signoff-8 reused signoff-7's stages up to routing, so no single build from an empty folder has run every stage of 98d2250; the flow's incremental global route after repair stops on any overflow, and it did so in signoff-4; detailed routing is not repeatable to the via between builds (signoff-3 and signoff-5 routed the same global route with 540,949 and 540,750 vias; signoff-6 matched signoff-5), so figures of two builds differ by picoseconds; the loop scripts count every path into a scheduler register as the loop.

## Use

The tools are those of the machine image: `signoff`, OpenROAD and ORFS (`$FLOW_HOME`), Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, xvfb and the IHP SG13G2 kit (`$PDK_ROOT`).
`signoff` is the project's sign-off command; only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything that CI runs |
| `make function` | sign-off's lock, design, bench, coverage and mutants checks |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make early` | sign-off's early checks on the placed database |
| `make placed-logic` | sign-off's structure, size and crossings checks on the placed database |
| `make place-report`, `make place-image` | placed timing per clock and mode, and the placement picture (needs xvfb) |
| `make check-floorplan` | floorplan, macro, pin, layer and scan-chain targets on the placed database |
| `make check-place-timing` | placed setup slack of each clock and of the command-select loop against 5% of the period |
| `make cts`, `make route`, `make eco`, `make final` | clock trees with repair, global and detailed routing with repair and fill, the ECO on the routed database (runs/eco-2, runs/signoff-8), and the final database and GDS |
| `make signoff` | everything from a clean build to GDS, the full sign-off run (recorded in `runs/signoff.csv`) and the project's checks below; several hours |
| `make scan-sim`, `make scan-sim-bad` | shift simulation of the final netlist through all 16 chains, and the same on a netlist broken on purpose |
| `make xcheck`, `make xcheck-bad` | four-state Icarus simulation: no control output unknown after reset, and the same with ctl_rst_n never asserted |
| `make clock-report`, `make clock-report-bad` | insertion and skew per domain, corner and mode on extracted parasitics, and the same with one register's clock delayed |
| `make hold-report`, `make hold-report-bad` | hold-buffer area by clock pair and mode, and the same with delay cells added to 10% |
| `make loop-report`, `make loop-report-bad` | setup slack of the command-select loop on the routed database at the slow corner in both modes, with the hold cells on its paths, and the same with delay cells added to the loop |
| `make handoff`, `make handoff-bad` | the views for the chip in `build/handoff` (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC), each read back, and the read-back of a damaged copy |
| `make check-floorplan-final` | the floorplan check on the final database |
| `make select-equivalence` | the k-induction proof that the flag-based select loop equals the scheduler of b39f5e0, and its bad case |
| `make layout-image` | the routed layout picture (needs xvfb) |
| `make model`, `make model-faults` | the Murphi ordering models (needs the Debian package rumur) |

`build/` holds every result, and each flow stage runs again only when the content of its inputs changes. The figures above are from commit 98d2250 (signoff-8), whose flow the current commit runs unchanged.
