# Keady-DMC

Keady-DMC is the predictable DDR3 memory controller of a four-core avionics SoC.
It serves one rank of DDR3-1066 x8 devices with 32 data bits and 8 check bits through a DFI 1:4 PHY, takes requests in four criticality classes from a valid/ready fabric port on fab_clk, crosses them to ctl_clk through eight two-port SRAMs, and issues close-page commands in fixed-length windows with refresh credit, ECC scrub and read-modify-write of partial writes.
Registers are on AHB-Lite, and a 148-bit bus in each direction passes through on io_clk.
The block is one flat level, `keady_dmc`, in IHP SG13G2, built with OpenROAD-flow-scripts and the project's own Tcl hooks.
Revision 1.1 clears the two error counts of ERR_COUNT by field and reads ID 0x4B44_0101. It is built as ECO 1 (`eco/`), a script on the routed database of the frozen design, whose RTL, testbench, constraints and flow are unchanged.

![routed layout of ECO 1](runs/release-1.1.png)

The specification is in `doc/plan.rst` (structure, sizes and margins, and the section Revision 1.1 on ECO 1), `doc/interface.rst` (ports, registers and behaviour) and `doc/design_review.rst` (review cases and what covers them). The chip team's reference is `doc/integration.rst`.

## Status

Figures come from release-1.1 (runs/release-1.1), a build from an empty folder in a clean clone at 6 threads. The frozen design's stages ran from empty at b49c101, whose files for them equal those of the current commit; the clone was then brought to the commits of ECO 1, and make found every stage of the frozen design unchanged. ECO 1 was built at c6cfe49. Sign-off, the ECO and the project's checks were started as separate commands there, not as one `make signoff`.

| design | configuration | sign-off | project's checks |
|---|---|---|---|
| frozen design (revision 1.0 RTL) | `signoff/keady_dmc.toml` | SIGNOFF PASS, 29 passed (lock included) | all passed: scan shift, four-state reset, clock-tree, hold-buffer, select-loop and final floorplan checks |
| ECO 1 (revision 1.1) | `signoff/keady_dmc_eco1.toml` | SIGNOFF PASS, 31 passed (lock, frozen and faults included) | all passed: the same checks on ECO 1's final database, and the four-state reset check on the patched RTL |

Release 1.1 is not made yet. It needs one `make signoff` from an empty build folder at its commit, with SIGNOFF PASS for both configurations and every project check on both, and then `signoff run --release` on both. release-1.1 ran the same steps on one build folder, but in pieces and across several commits. `signoff run --release` gave SIGNOFF PASS (30 passed) on the frozen design; on ECO 1 it passed 31 checks and failed only its record check, because it started before the other ECO 1 run had written ECO 1's rows into `runs/signoff.csv`, and it was not run again. Until then revision 1.1 is not signed off as a release.

Release 1.0 is commit afef839. `make signoff` gave SIGNOFF PASS on it in signoff-5 and signoff-6, with the release bars as well, but the project's final floorplan check failed on it (starting utilization 52.54% against 52%), so by the project's own rule release 1.0 was not signed off. Commit 98d2250 was the first on which SIGNOFF PASS and every project check passed in one run (signoff-8), and release-1.1 passed them again on a build from an empty folder, as separate commands.

## Targets and results

Figures come from release-1.1: the frozen design's column from its build at b49c101, and ECO 1's from its build at c6cfe49 on that database (runs/release-1.1, runs/eco1-1). Bench, coverage and mutant figures are sign-off's own, on the frozen RTL and on the patched copy. Timing is flat, since the design has one level.

| target | specification | frozen design | ECO 1 |
|---|---|---|---|
| throughput, even mix over four classes and eight banks | at most 3.0 ctl_clk cycles per line | 2.937 | 2.937 |
| queue head to first DFI command, no contention | at most 5 cycles | 5 | 5 |
| DFI read data to first return-SRAM word, no contention | at most 5 cycles | 4 | 4 |
| bench runs, on RTL and on both netlists from random starts | all pass | 18 of 18 items on RTL; gatesim 24 of 24 | 18 of 18 items on RTL; gatesim 24 of 24 |
| coverage | 90% of lines and branches | 99.76% and 98.364% | 99.76% and 98.732% |
| mutants | 85% of all, 70% in control logic | 26 of 30, 19 of 20 in control logic | 26 of 30, 20 of 20 in control logic |
| faults planted in the new logic | each fails a check | none listed | 3 of 3 fail the bench |
| cells at synthesis | planned at the first synthesis count | 46,706 without buffers, delay cells and ties (99,377 with them), 8,368 flops | 46,956 without buffers, delay cells and ties (99,879 with them), 8,368 flops (the patched copy, synthesized on its own; the layout adds 7 cells to the frozen netlist) |
| starting utilization and outline | 52%, about 2.5:1, long side south, frozen outline | 52.25% (cells 747,297 um2, macros 770,133 um2), die 2715.84 x 1099.98 um (2.987 mm2) | 52.25% at the frozen outline |
| setup, slow, typical and fast, both modes | met | +0.307 ns at slow in func (u_merge_buffer.entry_state[0] to u_scheduler.bank_met[48]), +1.933 at typical, +2.606 at fast; shift +15.988 ns | +0.307 ns at slow in func, +1.933 at typical, +2.606 at fast; shift +15.981 ns |
| hold, slow, typical and fast, both modes | met | +0.038 ns at fast in func (DFI output dfi_wrdata[43]; +0.043 ns at an SRAM input), +0.145 at slow, +0.111 at typical; shift +0.051 ns at fast | +0.038 ns at fast in func, +0.145 at slow, +0.111 at typical; shift +0.051 ns at fast |
| command-select loop in one ctl_clk cycle | met | +0.307 ns at slow (`make loop-report`, on sign-off's parasitics), no hold cell on it | +0.307 ns at slow |
| clock insertion and skew per domain, SRAM pins included | 2.7 ns and 0.6 ns | slow, func: ctl_clk 2.325 / 0.495, fab_clk 2.503 / 0.439, io_clk 2.089 / 0.098 ns; shift: scan_clk 2.425 / 0.541 ns (1.598 / 0.376 at typical) | slow, func: ctl_clk 2.325 / 0.495, fab_clk 2.503 / 0.439, io_clk 2.089 / 0.098 ns; shift: scan_clk 2.425 / 0.541 ns (1.598 / 0.376 at typical) |
| clock-pin slew at typical | at most 150 ps | 81.7 ps at worst (sign-off's clocks check) | 81.7 ps at worst |
| SRAM clock pins at the register mean | within 0.1 ns (plan, R19) | -0.008 to +0.290 ns from the ctl_clk mean, -0.045 to +0.051 ns from the fab_clk mean, at slow | -0.008 to +0.290 ns from the ctl_clk mean, -0.046 to +0.051 ns from the fab_clk mean, at slow |
| slew, capacitance, fanout, port buffers | within limits | none over (worst SRAM input 0.508 ns against 0.595 at slow); every switching port buffered | none over (worst u_return_ram0.u_macro/A_DIN[8] 0.508 ns against 0.595 at slow); every switching port buffered |
| hold buffers | under 8% of standard-cell area | 1.04% (778 cells) | 1.04% (778 cells) |
| static IR drop | under 3% per rail | VDD 0.226%, VSS 0.229%, fed over every TopMetal1 pin shape | VDD 0.226%, VSS 0.229% |
| routing, DRC, LVS | clean | no overflow after repair, no router violation, no open or short; drc (862 rules) and lvs pass (the SRAMs as black boxes, density not checked by sign-off) | no router violation, no open or short; drc (862 rules) and lvs pass |
| antennas | none | none | none |
| scan | 16 chains flushed on the final netlist | 16 of 16, 8,368 flops | 16 of 16, 8,368 flops |
| no control output unknown after reset | none | none (`make xcheck`) | none (`make eco1-xcheck`, on the patched RTL) |
| ECO figures | goals of *Keady-DMC specification*, section Revision 1.1: at most 7 cells added, none moved, at most 20 nets rerouted | -- | 7 cells added, 0 moved, 0 removed, 20 nets rerouted (one of them a released neighbour); sign-off's frozen check passes with Metal1 to Metal5 held |
| equivalence | final netlist equal to the RTL's synthesis | equiv and rtl pass | equiv passes against the patched copy's own synthesis, and rtl against the patched RTL |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | -- | all read back (`make handoff` from ECO 1's final database, views written in 681 s): GDS of 2715.84 x 1099.98 um with the eight SRAM layouts, LEF with 1,720 signal pins (Metal2 1,126, Metal3 594) and TopMetal1 supply pins (VDD 105, VSS 108), six Liberty models, each written in a session of its own (func 2,424 arcs, shift 2,468; mean clock to output at slow, typical and fast 2.999, 1.932 and 1.327 ns in func), netlists with and without supplies (74,066 instances), SPEF at three corners (74,691 nets annotated), SDC of both modes |

## Closed and open

Closed:

- The specification, the interface document with revision 1.1, the review table with rows R1 to R19 and E1 to E5, and the integration notes, whose figures now come from ECO 1's database.
- Two Murphi models of request ordering across classes, the merge buffer and scrub (`make model`, outside CI), each shown to fail on planted faults (`make model-faults`).
- The whole RTL at full size, one module per file, with the eight SRAMs, clock gates, clock muxes and synchronizers behind wrappers.
- A testbench written from the interface document, with a DDR3 device and PHY model that checks every timing rule, the refresh rules and rate, and a reference model of everything the ports see. It passes from random starts and measures the return latency from the ports exactly. Its patch for revision 1.1 adds byte, halfword and word clears of ERR_COUNT against the snapshot edge, saturated counts, clears after each reset and the new ID to the existing runs, and each of three faults planted in the new logic fails it.
- The flow to GDS from a clean checkout, with the estimates' wire RC fitted to the routed extraction (runs/parasitics-1), repair over every failing endpoint, clock trees from a delay budget, SRAM clock gates beside their macros, the io bus on one strong driver a net (runs/io-1), rebuffer chains taken out after placement repair (runs/synth-2), and the released ECO stage on the routed database (runs/eco-2, runs/signoff-8).
- ECO 1 (runs/eco1-1): a stage on the frozen design's final database that finds the clear decode, its tree, the lane registers and the read of ID by case analysis, adds 7 cells in fill runs next to their loads, moves no cell, and routes only its own nets and one neighbour that a first route could not pass, with every other net held as special wiring in a scratch session. It ends without routing or antenna violations, with setup and hold at every corner and mode within 7 ps of the frozen design's (runs/eco1-1), and sign-off's frozen check with Metal1 to Metal5 held passes.
- The project's clock-tree, hold-buffer and select-loop reports read sign-off's parasitics at each corner, and equal sign-off pin by pin (runs/parasitics-2); the select-loop report now reads +0.307 ns, as sign-off does.
- `make signoff` builds both designs from a clean checkout and runs sign-off on both configurations side by side, with the project's checks on both final databases. Each of the project's checks was seen to fail on a bad input (`make scan-sim-bad`, `xcheck-bad`, `clock-report-bad`, `hold-report-bad`, `loop-report-bad`, the floorplan check on a chain that ended on a synchronizer, and the bad task of `make select-equivalence`).
- `make handoff`, which builds and reads back every view for the chip from ECO 1's final database (`make handoff-bad` fails on a damaged copy).
- CI (`bash .ci/run`): sign-off's lock, design, bench, coverage and mutants checks on both designs, with the patched copy and its synthesis, beside the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; sign-off's early checks on the placed database; sign-off's structure, size and crossings checks on the placed netlist; the floorplan check; and the placed slack of each clock and of the select loop against 5% of the period. CI passed at 01c8322 with 7 checks passed and none listed, in 35.6 min with both sign-off runs of release-1.1 on the machine; CI alone was not timed, so its aim of 20 minutes is not shown to be met.

Open:

- Release 1.1 itself: one `make signoff` from an empty build folder at its commit, and `signoff run --release` on both configurations (see Status).
- The SRAM clock pins land up to 0.290 ns after the register mean of ctl_clk, against the plan's 0.1 ns (R19, `signoff/pending`). Skew and hold with these pins included are met.
- Clock nets are routed on the default rule (`signoff/pending`): with a double-width rule the router still took it off 12 nets, in the crowded fab strip.
- Mutant survivors: an inverted SRAM write clock, which no zero-delay simulation can see; unreset synchronizer and buffer-state flops, whose effects no rule of the specification fixes; refresh due before initialization, which is equivalent; and in the frozen design's draw one read-slot counter bit.
- Weaknesses: hold at fast has 0.038 ns of margin on a DFI output and 0.043 ns on an SRAM input; ECO 1's held-net route had to release one neighbour (`_025335_`), whose pin access beside a moved load the router could not pass, and why it sees a conflict there was not found (runs/eco1-1); ECO 1's `[frozen]` except names the nets of this build, four of them made by placement repair, so a build whose repair names its nets differently fails the frozen check until the list is renewed; the released ECO stage still sizes its margins on its own scaled extraction, which reads the trees later than sign-off (runs/parasitics-2); the released ECO stage moves late clock leaves to taps up to 350 um away, and one such input reached 0.250 ns of slew at slow; detailed routing is not repeatable to the via between builds, and two builds of the frozen design differed by 29 ps of setup and 3 moved clock leaves (signoff-8 and release-1.1); the loop scripts count every path into a scheduler register as the loop.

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
| `make eco1` | ECO 1 on the frozen design's final database: its cells, the held-net route, its final database and GDS (flow variant eco1), and `make eco1-timing` of both designs |
| `make eco1-function` | the patched copy of ECO 1 under `build/eco1`, its synthesis, and sign-off's lock, design, bench, coverage and mutants checks on it |
| `make eco1-image` | the routed picture of ECO 1's area (needs xvfb) |
| `make signoff` | both designs from a clean build to GDS, sign-off on both configurations side by side (recorded in `runs/signoff.csv`) and the project's checks below on both; several hours |
| `make scan-sim`, `make scan-sim-bad` | shift simulation of the final netlist through all 16 chains, and the same on a netlist broken on purpose |
| `make xcheck`, `make xcheck-bad` | four-state Icarus simulation: no control output unknown after reset, and the same with ctl_rst_n never asserted |
| `make clock-report`, `make clock-report-bad` | insertion and skew per domain, corner and mode on extracted parasitics, and the same with one register's clock delayed |
| `make hold-report`, `make hold-report-bad` | hold-buffer area by clock pair and mode, and the same with delay cells added to 10% |
| `make loop-report`, `make loop-report-bad` | setup slack of the command-select loop on the routed database at the slow corner in both modes, with the hold cells on its paths, and the same with delay cells added to the loop |
| `make handoff`, `make handoff-bad` | the views for the chip in `build/handoff` from ECO 1's final database (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC), each read back, and the read-back of a damaged copy |
| `make check-floorplan-final` | the floorplan check on the final database |
| `make select-equivalence` | the k-induction proof that the flag-based select loop equals the scheduler of b39f5e0, and its bad case |
| `make layout-image` | the routed layout picture (needs xvfb) |
| `make model`, `make model-faults` | the Murphi ordering models (needs the Debian package rumur) |

`build/` holds every result, and each flow stage, ECO 1 included, runs again only when the content of its inputs changes. The figures above are from release-1.1; the commit of each is given in the table, and the current commit runs the same flow and ECO.
