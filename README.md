# Keady-DMC

Keady-DMC is the predictable DDR3 memory controller of a four-core avionics SoC.
It serves one rank of DDR3-1066 x8 devices with 32 data bits and 8 check bits through a DFI 1:4 PHY, takes requests in four criticality classes from a valid/ready fabric port on fab_clk, crosses them to ctl_clk through eight two-port SRAMs, and issues close-page commands in fixed-length windows with refresh credit, ECC scrub and read-modify-write of partial writes.
Registers are on AHB-Lite, and a 148-bit bus in each direction passes through on io_clk.
The block is one flat level, `keady_dmc`, in IHP SG13G2, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/signoff-1.png)

The specification is in `doc/plan.rst` (structure, sizes and margins), `doc/interface.rst` (ports, registers and behaviour) and `doc/design_review.rst` (review cases and what covers them). The chip team's reference is `doc/integration.rst`.

The design is not signed off. The only complete run from a clean checkout, signoff-1 at d50d1af (picture above), ends with SIGNOFF FAIL, and its misses stand in `signoff/pending`. The second pass, signoff-2 at 9de33ad, stopped at global route with overflow, so it has no routed figures; its placement and clock-tree figures are in runs/signoff-2.

## Targets and results

Figures come from the commit and run named in each row. Bench, coverage and mutant figures are sign-off's own: from signoff-1 at d50d1af, and from the function checks of the CI run at 6f86259 (`make function`), whose RTL and testbench are those of the current commit. Timing is flat, since the design has one level. signoff-2's clock figures are after the tree, on placement parasitics with the fitted wire RC, and are not sign-off figures.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, even mix over four classes and eight banks | at most 3.0 ctl_clk cycles per line | 2.937 | 6f86259, CI |
| queue head to first DFI command, no contention | at most 5 cycles | 5 (writes), 3 (reads) | 6f86259, CI |
| DFI read data to first return-SRAM word, no contention | at most 5 cycles | 4 (3 for a burst within one cycle) | 6f86259, CI |
| bench runs, on RTL and on both netlists from random starts | all pass | 12 of 12 on RTL (6f86259, CI); gatesim 24 of 24 (d50d1af, signoff-1) | as stated |
| coverage | 90% of lines and branches | 99.748% and 98.352%, no exclusions | 6f86259, CI |
| mutants | 85% of all, 70% in control logic | 26 of 30, 19 of 20 in control logic | 6f86259, CI |
| cells at synthesis | planned at the first synthesis count | 46,427 without buffers and ties (98,212 with them), 8,258 flops | d50d1af, signoff-1 |
| starting utilization and outline | 52%, about 2.5:1, long side south, frozen outline | 51.97%, core 2695.68 x 1077.30 um, die 2715.84 x 1099.98 um (2.987 mm2) | 6f86259, CI placement |
| setup and hold, slow, typical and fast, both modes | met | setup -4.647 ns (slow, 702 endpoints); hold -0.131 ns (slow), -0.059 ns (typical) | d50d1af, signoff-1 |
| command-select loop in one ctl_clk cycle | met | -1.237 ns routed (d50d1af, signoff-1, `make loop-report`); at placement -0.951 ns (9de33ad, signoff-2) and -0.103 ns (6f86259, CI) | as stated |
| clock insertion and skew per domain, SRAM pins included | 2.7 ns and 0.6 ns | routed, slow: ctl_clk 3.155 / 1.231, fab_clk 3.070 / 0.965, io_clk 2.906 / 0.269, scan_clk 2.747 / 0.755 ns (d50d1af, signoff-1); after the tree, slow: ctl_clk 2.655 / 0.452, fab_clk 2.407 / 0.449, io_clk 2.067 / 0.143, scan_clk 2.752 / 0.465 ns (9de33ad, signoff-2) | as stated |
| SRAM clock pins at the register mean | within 0.1 ns | routed: 0.155 to 1.055 ns after the ctl_clk mean (signoff-1); after the tree: -0.101 to +0.063 ns (signoff-2) | as stated |
| hold buffers | under 8% of standard-cell area | 2.05% (1,412 cells) | d50d1af, signoff-1 |
| static IR drop | under 3% per rail | VSS 0.334%, VDD 0.196%, fed over every TopMetal1 pin shape | d50d1af, signoff-1 |
| routing, DRC, LVS | clean | no router violations; drc and lvs pass (the SRAMs as black boxes, density not checked by sign-off); signoff-2's global route ended with 4,972 overflows | signoff-1; signoff-2 |
| antennas | none | 4 nets over on Metal3 | d50d1af, signoff-1 |
| scan | 16 chains flushed on the final netlist | 16 of 16, 8,258 flops | d50d1af, signoff-1 |
| no control output unknown after reset | none | none (`make xcheck`) | d50d1af, signoff-1 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all read back on the database of signoff-1 (`make handoff`, 368 s): GDS with the eight SRAM layouts, LEF with 1,720 signal pins and TopMetal1 supply pins, six Liberty models (func 2,424 arcs, shift 2,468), netlists with and without supplies, SPEF at three corners (69,264 nets), SDC of both modes | 229a4ff, on signoff-1's database |

The RTL of d50d1af was frozen with the outline above. It has changed once since, at 9de33ad, for a failing bench case: with CTRL.START cleared while ctl_rst_n was low, the ctl side applied the configuration copy sent before its reset and ran DRAM initialization again. The case is part of `+test=resets_ctl`, which fails on the frozen RTL and passes now.

## Closed and open

Closed:

- The specification, the interface document, the review table with rows R1 to R19, and the integration notes.
- Two Murphi models of request ordering across classes, the merge buffer and scrub (`make model`, outside CI), each shown to fail on planted faults (`make model-faults`).
- The whole RTL at full size, one module per file, with the eight SRAMs, clock gates, clock muxes and synchronizers behind wrappers.
- A testbench written from the interface document: twelve runs, a DDR3 device and PHY model that checks every timing rule, the refresh rules and rate, and a reference model of everything the ports see. It passes from random starts, measures the return latency from the ports exactly, and kills all but one of the control mutants.
- The whole flow to GDS, complete in signoff-1. Since then, and run through the clock tree in signoff-2: the estimates' wire RC fitted to the routed extraction (runs/parasitics-1), signal slew held to 0.75 ns in repair, repair over every failing endpoint, clock trees built from a delay budget with the shallower trees matched on the scan_clk side, SRAM clock gates beside their macros and tapped at the register mean, scan_clk beside ctl_clk, and the frozen outline.
- `make signoff`, from a clean checkout to GDS, then the sign-off command and the project's scan shift simulation, four-state reset simulation, clock-tree report, hold-buffer report, select-loop report and floorplan check. Each of the project's checks was seen to fail on a bad input (`make scan-sim-bad`, `xcheck-bad`, `clock-report-bad`, `hold-report-bad`, `loop-report-bad`, and the floorplan check on a chain that ended on a synchronizer).
- `make handoff`, which builds and reads back every view for the chip (`make handoff-bad` fails on a damaged copy).
- CI (`bash .ci/run`): sign-off's lock, design, bench, coverage and mutants checks; the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; sign-off's early checks on the placed database; sign-off's structure, size and crossings checks on the placed netlist; the floorplan check; and the placed slack of each clock and of the command-select loop against 5% of the period.

Open (each in `signoff/pending` with its figure):

- The command-select loop is too deep for one ctl_clk cycle with realistic wires: 48 cells in its worst path, -0.951 ns at placement in signoff-2, -0.103 ns in another placement, and setup repair stalls on it. Its RTL is the fix that remains.
- signoff-2's global route overflowed (4,972) where repair had cut the io pass-through bus with repeaters on both sides of the macros. A trial without those repeaters routed with none. The io bus needs its own buffering in the corridor before the next run.
- The insertion of ctl_clk (2.655 ns) and of the shift path (2.752 ns) after the tree is over the budget of 2.3 and 2.5 ns, so the routed trees will likely miss 2.7 ns. Skew (0.45 ns) and the SRAM pins (within 0.1 ns of the mean) met their budgets after the tree, but not yet after routing.
- The sign-off misses of signoff-1 remain the last sign-off figures: setup, hold, slew, capacitance, clock-pin slew and antennas.
- Clock nets are routed on the default rule: with a double-width rule the router took it off nets over an overflowed Metal5 region.
- An ECO stage on the routed database is not yet in the flow.
- Mutant survivors: an inverted SRAM write clock, which no zero-delay simulation can see; unreset synchronizer and buffer-state flops and one read-slot counter bit, whose effects (a shifted first configuration apply, lower throughput within the target, a read delayed by a cycle) no rule of the specification fixes; and refresh due before initialization, which is equivalent.

## Use

The tools are those of the machine image: `signoff`, OpenROAD and ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, xvfb and the IHP SG13G2 kit (`$PDK_ROOT`).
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
| `make cts`, `make route`, `make final` | clock trees with repair, global and detailed routing with repair and fill, and the final database and GDS |
| `make signoff` | everything from a clean build to GDS, the full sign-off run (recorded in `runs/signoff.csv`) and the project's checks below; several hours |
| `make scan-sim`, `make scan-sim-bad` | shift simulation of the final netlist through all 16 chains, and the same on a netlist broken on purpose |
| `make xcheck`, `make xcheck-bad` | four-state Icarus simulation: no control output unknown after reset, and the same with ctl_rst_n never asserted |
| `make clock-report`, `make clock-report-bad` | insertion and skew per domain, corner and mode on extracted parasitics, and the same with one register's clock delayed |
| `make hold-report`, `make hold-report-bad` | hold-buffer area by clock pair and mode, and the same with delay cells added to 10% |
| `make loop-report`, `make loop-report-bad` | setup slack of the command-select loop on the routed database at the slow corner in both modes, with the hold cells on its paths, and the same with delay cells added to the loop |
| `make handoff`, `make handoff-bad` | the views for the chip in `build/handoff` (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC), each read back, and the read-back of a damaged copy |
| `make check-floorplan-final` | the floorplan check on the final database |
| `make model`, `make model-faults` | the Murphi ordering models (needs the Debian package rumur) |

`build/` holds every result, and each flow stage runs again only when the content of its inputs changes.
