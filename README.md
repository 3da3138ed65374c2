# Keady-DMC

Keady-DMC is the predictable DDR3 memory controller of a four-core avionics SoC.
It serves one rank of DDR3-1066 x8 devices with 32 data bits and 8 check bits through a DFI 1:4 PHY, takes requests in four criticality classes from a valid/ready fabric port on fab_clk, crosses them to ctl_clk through eight two-port SRAMs, and issues close-page commands in fixed-length windows with refresh credit, ECC scrub and read-modify-write of partial writes.
Registers are on AHB-Lite, and a 148-bit bus in each direction passes through on io_clk.
The block is one flat level, `keady_dmc`, in IHP SG13G2, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/signoff-3.png)

The specification is in `doc/plan.rst` (structure, sizes and margins), `doc/interface.rst` (ports, registers and behaviour) and `doc/design_review.rst` (review cases and what covers them). The chip team's reference is `doc/integration.rst`.

The design is not signed off. The last complete run, signoff-3 (`make signoff` in a clean checkout of bfc0747, picture above), meets setup at every corner, the select loop, antennas, routing, DRC, LVS and IR drop, and ends with SIGNOFF FAIL on a hold miss of 0.005 ns at the fast corner, one SRAM input 0.005 ns over its slew limit, 11 scan_in ports without a port buffer, and on two pending rows that no longer failed and are now removed. The project's clock-tree report fails on the scan_clk skew in shift, and its floorplan check on the starting utilization. Every miss is in `signoff/pending`. Fixes for the first three were tried at 054e754, whose run stopped in global route, and were reverted (runs/signoff-4).

## Targets and results

Figures come from signoff-3 at bfc0747 unless a row names another commit and run. Bench, coverage and mutant figures are sign-off's own. Timing is flat, since the design has one level.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, even mix over four classes and eight banks | at most 3.0 ctl_clk cycles per line | 2.937 | bfc0747, signoff-3 |
| queue head to first DFI command, no contention | at most 5 cycles | 5 (writes), 3 (reads) | bfc0747, signoff-3 |
| DFI read data to first return-SRAM word, no contention | at most 5 cycles | 4 | bfc0747, signoff-3 |
| bench runs, on RTL and on both netlists from random starts | all pass | 18 of 18 items on RTL; gatesim 24 of 24 | bfc0747, signoff-3 |
| coverage | 90% of lines and branches | 99.76% and 98.364%, no exclusions | bfc0747, signoff-3 |
| mutants | 85% of all, 70% in control logic | 26 of 30, 19 of 20 in control logic | bfc0747, signoff-3 |
| cells at synthesis | planned at the first synthesis count | 47,478 without buffers and ties (100,835 with them), 8,368 flops | bfc0747, signoff-3 |
| starting utilization and outline | 52%, about 2.5:1, long side south, frozen outline | 52.54% (missed by 0.04 points of the 0.5-point band), core 2695.68 x 1077.30 um, die 2715.84 x 1099.98 um (2.987 mm2) | bfc0747, signoff-3 |
| setup, slow, typical and fast, both modes | met | met: +0.252 ns at slow in func (ctl_clk; fab_clk +0.515, io_clk +3.142) | bfc0747, signoff-3 |
| hold, slow, typical and fast, both modes | met | -0.005 ns at fast in func, 3 of 17,015 endpoints on return SRAM inputs; +0.010 at slow, +0.046 at typical, +0.057 in shift | bfc0747, signoff-3 |
| command-select loop in one ctl_clk cycle | met | +0.731 ns routed at slow (`make loop-report`), no hold cell on it | bfc0747, signoff-3 |
| clock insertion and skew per domain, SRAM pins included | 2.7 ns and 0.6 ns | slow, func: ctl_clk 2.513 / 0.590, fab_clk 2.563 / 0.558, io_clk 1.987 / 0.063 ns; shift: scan_clk 2.699 / 0.766 ns (0.633 at typical), over the skew target | bfc0747, signoff-3 |
| clock-pin slew at typical | at most 150 ps | met (sign-off's clocks check) | bfc0747, signoff-3 |
| SRAM clock pins at the register mean | within 0.1 ns | 0.206 to 0.472 ns after the ctl_clk mean, -0.169 to +0.259 ns from the fab_clk mean | bfc0747, signoff-3 |
| slew, capacitance, port buffers | within limits | 1 SRAM input at 0.601 against 0.595 ns; no capacitance miss; 11 scan_in ports without a buffer | bfc0747, signoff-3 |
| hold buffers | under 8% of standard-cell area | 1.07% (797 cells) | bfc0747, signoff-3 |
| static IR drop | under 3% per rail | VDD 0.290%, VSS 0.199%, fed over every TopMetal1 pin shape | bfc0747, signoff-3 |
| routing, DRC, LVS | clean | no overflow after repair, no router violation, no open or short; drc and lvs pass (the SRAMs as black boxes, density not checked by sign-off) | bfc0747, signoff-3 |
| antennas | none | none (148 diodes) | bfc0747, signoff-3 |
| scan | 16 chains flushed on the final netlist | 16 of 16, 8,368 flops | bfc0747, signoff-3 |
| no control output unknown after reset | none | none (`make xcheck`) | bfc0747, signoff-3 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all read back (`make handoff`, views written in 538 s): GDS of 2715.84 x 1099.98 um with the eight SRAM layouts, LEF with 1,720 signal pins (Metal2 1,126, Metal3 594) and TopMetal1 supply pins (VDD 105, VSS 108), six Liberty models (func 2,424 arcs, shift 2,468), netlists with and without supplies (74,533 instances), SPEF at three corners (75,190 nets), SDC of both modes | bfc0747, on signoff-3's database |

The RTL of d50d1af was frozen with the outline above. It has changed twice since. At 9de33ad a failing bench case was fixed: with CTRL.START cleared while ctl_rst_n was low, the ctl side applied the configuration copy sent before its reset and ran DRAM initialization again. At 06ddd9c the command-select loop was rebuilt on registered compare flags, for its placed and routed misses (-0.951 ns at placement in signoff-2, -1.237 ns routed in signoff-1), and `make select-equivalence` proves the new scheduler equal to the old one at every port and register.

## Closed and open

Closed:

- The specification, the interface document, the review table with rows R1 to R19, and the integration notes.
- Two Murphi models of request ordering across classes, the merge buffer and scrub (`make model`, outside CI), each shown to fail on planted faults (`make model-faults`).
- The whole RTL at full size, one module per file, with the eight SRAMs, clock gates, clock muxes and synchronizers behind wrappers.
- A testbench written from the interface document, with a DDR3 device and PHY model that checks every timing rule, the refresh rules and rate, and a reference model of everything the ports see. It passes from random starts, measures the return latency from the ports exactly, and kills all but one of the control mutants.
- The flow to GDS from a clean checkout, with the estimates' wire RC fitted to the routed extraction (runs/parasitics-1), repair over every failing endpoint, clock trees from a delay budget, SRAM clock gates beside their macros, and the io bus on one strong driver a net (runs/io-1), which routes without overflow.
- Setup at every corner and mode, the select loop in one cycle, clock-pin slew, antennas, routing, DRC, LVS, IR drop, hold buffers, scan flush and reset state (signoff-3).
- `make signoff`, from a clean checkout to GDS, then the sign-off command and the project's scan shift simulation, four-state reset simulation, clock-tree report, hold-buffer report, select-loop report and floorplan check. Each of the project's checks was seen to fail on a bad input (`make scan-sim-bad`, `xcheck-bad`, `clock-report-bad`, `hold-report-bad`, `loop-report-bad`, the floorplan check on a chain that ended on a synchronizer, and the bad task of `make select-equivalence`).
- `make handoff`, which builds and reads back every view for the chip (`make handoff-bad` fails on a damaged copy).
- CI (`bash .ci/run`): sign-off's lock, design, bench, coverage and mutants checks; the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; sign-off's early checks on the placed database; sign-off's structure, size and crossings checks on the placed netlist; the floorplan check; and the placed slack of each clock and of the select loop against 5% of the period. A miss that `signoff/pending` lists (now the starting utilization) is reported as listed.

Open (each in `signoff/pending` with its figure):

- Hold misses the fast corner by 0.005 ns on three return SRAM inputs, one return SRAM data input is 0.005 ns over its slew limit at slow, and 11 scan_in ports reach their chains without a port buffer. 054e754 buffered the scan_in ports and the slow SRAM inputs and raised the hold margin to 0.08 ns; its run, signoff-4, stopped in global route when the incremental route after the flow's repair overflowed (GRT-0232), its placement missed the ctl_clk bar, and the changes were reverted at 34a5cfc, so they are unjudged.
- scan_clk skew in shift is 0.766 ns at slow and 0.633 ns at typical, over 0.6 ns, because the fab_clk tree arrives 0.26 ns later in shift than the ctl_clk tree.
- The SRAM clock pins land up to 0.47 ns after the register mean, against the plan's 0.1 ns. Their hold is repaired.
- The starting utilization is 52.54% at the frozen outline, since the select loop's flags added 2.25% of standard-cell area.
- Clock nets are routed on the default rule: with a double-width rule the router still took it off 12 nets, in the crowded fab strip.
- The ECO stage (`make eco`, runs/eco-1) routes clean and keeps hold, but takes over two and a half hours, most of it antenna rounds, and is not part of `make final`.
- Mutant survivors: an inverted SRAM write clock, which no zero-delay simulation can see; unreset synchronizer and buffer-state flops and one read-slot counter bit, whose effects (a shifted first configuration apply, lower throughput within the target, a read delayed by a cycle) no rule of the specification fixes; and refresh due before initialization, which is equivalent.
- The incremental global route after the flow's repair stops on any overflow, and it did so in signoff-4 after a first route without overflow.
- Release 1.0 waits for a run without these misses, or for three attempts at each of them.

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
| `make cts`, `make route`, `make final` | clock trees with repair, global and detailed routing with repair and fill, and the final database and GDS |
| `make signoff` | everything from a clean build to GDS, the full sign-off run (recorded in `runs/signoff.csv`) and the project's checks below; several hours |
| `make scan-sim`, `make scan-sim-bad` | shift simulation of the final netlist through all 16 chains, and the same on a netlist broken on purpose |
| `make xcheck`, `make xcheck-bad` | four-state Icarus simulation: no control output unknown after reset, and the same with ctl_rst_n never asserted |
| `make clock-report`, `make clock-report-bad` | insertion and skew per domain, corner and mode on extracted parasitics, and the same with one register's clock delayed |
| `make hold-report`, `make hold-report-bad` | hold-buffer area by clock pair and mode, and the same with delay cells added to 10% |
| `make loop-report`, `make loop-report-bad` | setup slack of the command-select loop on the routed database at the slow corner in both modes, with the hold cells on its paths, and the same with delay cells added to the loop |
| `make handoff`, `make handoff-bad` | the views for the chip in `build/handoff` (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC), each read back, and the read-back of a damaged copy |
| `make check-floorplan-final` | the floorplan check on the final database |
| `make select-equivalence` | the k-induction proof that the flag-based select loop equals the scheduler of b39f5e0, and its bad case |
| `make eco` | repair on the routed database's extraction, rerouting the changed nets (not part of `make final`) |
| `make layout-image` | the routed layout picture (needs xvfb) |
| `make model`, `make model-faults` | the Murphi ordering models (needs the Debian package rumur) |

`build/` holds every result, and each flow stage runs again only when the content of its inputs changes. The figures above are from commit bfc0747, whose flow the current commit runs unchanged apart from the picture target.
