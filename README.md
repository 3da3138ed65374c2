# Keady-DMC

Keady-DMC is the predictable DDR3 memory controller of a four-core avionics SoC.
It serves one rank of DDR3-1066 x8 devices with 32 data bits and 8 check bits through a DFI 1:4 PHY, takes requests in four criticality classes from a valid/ready fabric port on fab_clk, crosses them to ctl_clk through eight two-port SRAMs, and issues close-page commands in fixed-length windows with refresh credit, ECC scrub and read-modify-write of partial writes.
Registers are on AHB-Lite, and a 148-bit bus in each direction passes through on io_clk.
The block is one flat level, `keady_dmc`, in IHP SG13G2, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/signoff-1.png)

The specification is in `doc/plan.rst` (structure, sizes and margins), `doc/interface.rst` (ports, registers and behaviour) and `doc/design_review.rst` (review cases and what covers them).

The design is not signed off: the first complete run from a clean checkout (runs/signoff-1, commit d50d1af) ends with SIGNOFF FAIL, and its misses stand in `signoff/pending`.

## Targets and results

Figures come from the commit and run named in each row. Bench, coverage and mutant figures are sign-off's own, from signoff-1. Timing is flat, since the design has one level; the SDC sets no clock-path maximum transition, so no clock-slew script of the project's own is needed beyond sign-off's clocks check.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput, even mix over four classes and eight banks | at most 3.0 ctl_clk cycles per line | 2.937 | d50d1af, signoff-1 |
| queue head to first DFI command, no contention | at most 5 cycles | 5 (writes), 3 (reads) | d50d1af, signoff-1 |
| DFI read data to first return-SRAM word, no contention | at most 5 cycles | 2 by the bench's port probe (see open items) | d50d1af, signoff-1 |
| bench runs, on RTL and on both netlists from random starts | all pass | 12 of 12; gatesim 24 of 24 | d50d1af, signoff-1 |
| coverage | 90% of lines and branches | 99.7% and 98.4%, no exclusions | d50d1af, signoff-1 |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | d50d1af, signoff-1 |
| cells at synthesis | about 30,000 | 46,427 without buffers and ties (98,212 with them), 8,258 flops | d50d1af, signoff-1 |
| starting utilization and outline | 52%, about 2.5:1, long side south | 52.05%, core 2695.68 x 1077.30 um (2.50:1), die 2715.84 x 1099.98 um, 2.987 mm2 | d50d1af, signoff-1 |
| setup and hold, slow, typical and fast, both modes | met | setup -4.647 ns (slow, 702 endpoints); hold -0.131 ns (slow), -0.059 ns (typical) | d50d1af, signoff-1 |
| clock insertion and skew per domain, SRAM pins included | 2.7 ns and 0.6 ns | slow: ctl_clk 3.155 / 1.231, fab_clk 3.070 / 0.965, io_clk 2.906 / 0.269, scan_clk 2.747 / 0.755 ns | d50d1af, signoff-1 |
| SRAM clock pins ahead of the register mean | about 0.3 ns | 0.155 to 1.055 ns after the ctl_clk mean at slow | d50d1af, signoff-1 |
| hold buffers | under 8% of standard-cell area | 2.05% (1,412 cells) | d50d1af, signoff-1 |
| static IR drop | under 3% per rail | VSS 0.334%, VDD 0.196%, fed over every TopMetal1 pin shape | d50d1af, signoff-1 |
| routing, DRC, LVS | clean | no router violations; drc and lvs pass (the SRAMs as black boxes, density not checked by sign-off) | d50d1af, signoff-1 |
| antennas | none | 4 nets over on Metal3 | d50d1af, signoff-1 |
| scan | 16 chains flushed on the final netlist | 16 of 16, 8,258 flops | d50d1af, signoff-1 |
| no control output unknown after reset | none | none (`make xcheck`) | d50d1af, signoff-1 |

The commit proposed as RTL freeze is d50d1af: its RTL is that of a897f51, which took the configuration and the refresh deadline out of the command-select loop, and it is the RTL of signoff-1. At 52% starting utilization it gives a die of 2715.84 x 1099.98 um (2.987 mm2). Later RTL changes need a reason from a report, a review or a failing test.

## Closed and open

Closed:

- The specification, the interface document and the review table, before the RTL, with the derivation of the windows, the refresh rules and the sizes.
- Two Murphi models of request ordering across classes, the merge buffer and scrub (`make model`, outside CI), each shown to fail on planted faults (`make model-faults`).
- The whole RTL at full size, one module per file, with the eight SRAMs, clock gates, clock muxes and synchronizers behind wrappers.
- A testbench written from the interface document: twelve runs, a DDR3 device and PHY model that checks every timing rule, the refresh rules and rate, and a reference model of everything the ports see. It passes from random starts as well.
- Constraints for the modes func and shift, and the whole flow to GDS: core sized from the synthesis at 52% and 2.5:1, SRAM rows, pins, fences and the Metal5 and TopMetal1 grid by script, 16 scan chains stitched by location, clock trunks to the central test muxes, trees balanced below them, repair after the tree and at global routing at every corner, detailed routing with antenna repair, fill and GDS.
- `make signoff`, from a clean checkout to GDS, then the sign-off command and the project's scan shift simulation, four-state reset simulation, clock-tree report, hold-buffer report and floorplan check. Each of the project's checks was seen to fail on a bad input (`make scan-sim-bad`, `xcheck-bad`, `clock-report-bad`, `hold-report-bad`, and the floorplan check on a chain that ended on a synchronizer).
- CI (`bash .ci/run`): sign-off's lock, design, bench, coverage and mutants checks; the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; sign-off's early checks on the placed database; sign-off's structure, size and crossings checks on the placed netlist; the floorplan check; and the placed slack of each clock and of the command-select loop against 5% of the period.

Open (each in `signoff/pending` with its figure):

- Setup fails by 4.647 ns at the slow corner and hold by up to 0.131 ns, with slew, capacitance and antenna misses. The repairs ran on estimates below the routed parasitics (1.19 times on average, nearly three times on single nets such as one that a placement-repair sg13g2_buf_1 drives at 634 fF) and covered only the worst tenth of the failing endpoints. An ECO on the routed database repaired setup and hold on extracted parasitics but its incremental detailed route did not converge, so it is not in the flow.
- Clock insertion and skew miss 2.7 and 0.6 ns at the slow corner, and the SRAM clock pins come late instead of 0.3 ns early. The balance buffers drove sinks that lay far apart; they met the limits on placement parasitics and missed them after routing.
- Clock nets are routed on the default rule, because the global router disabled a non-default rule net by net.
- The command-select loop has -0.097 ns at placement; its one-cycle requirement is judged by sign-off's setup check on the routed design, which fails as a whole, and the loop's own routed slack was not read separately.
- The cell count is 1.5 times the requirements' figure; the locked planned size of 60,000 is twice it.
- The bench's return-latency probe reads 2 cycles, one less than the read path's own depth for a burst within one cycle, so the probe or the stated crossing depth needs checking.
- Four mutants of the general draw and three of the control draw survive (the bars allow it): an inverted SRAM write clock, which zero-delay simulation cannot see, unreset synchronizer and buffer-state flops, refresh due before initialization, the error-count rebase, a read tag push and one bit of the read-slot counter.
- No hand-off views (LEF, Liberty) are built yet.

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
