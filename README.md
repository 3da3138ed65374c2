# Keady-DMC

Keady-DMC is the predictable DDR3 memory controller of a four-core avionics SoC.
It serves one rank of DDR3-1066 x8 devices with 32 data bits and 8 check bits through a DFI 1:4 PHY, takes requests in four criticality classes from a valid/ready fabric port on fab_clk, crosses them to ctl_clk through eight two-port SRAMs, and issues close-page commands in fixed-length windows with refresh credit, ECC scrub and read-modify-write of partial writes.
Registers are on AHB-Lite, and a 148-bit bus in each direction passes through on io_clk.
The block is one flat level, `keady_dmc`, in IHP SG13G2, built with OpenROAD-flow-scripts and the project's own Tcl hooks.
The RTL is revision 1.1: ERR_COUNT is cleared by field and ID reads 0x4B44_0101.

![routed layout](runs/signoff-10.png)

The specification is in `doc/plan.rst` (structure, sizes and margins), `doc/interface.rst` (ports, registers and behaviour) and `doc/design_review.rst` (review cases and what covers them). The chip team's reference is `doc/integration.rst`, with every figure from signoff-10's database.

## Status

The current RTL, with the clear of the kept configuration registers decided in one flop, was laid out in signoff-10 (runs/signoff-10), and it is not signed off yet.
signoff-10 is a clean clone with an empty build folder at the default 8 threads, with the locked limits beside it. Every flow stage ran once, at 8ad5ed5, and `make signoff` ran at 8ad5ed5 too; the later commits change no input of the flow.
In that `make signoff` sign-off gave SIGNOFF FAIL: 29 checks passed and the faults check ended 7 of 8 with an error, because the patch of the fab-reset fault still named the old clear select and no longer applied. The patch now changes the clear flop's input (b6ceba6), and sign-off's faults check alone then passed 8 of 8 on it. A second full `signoff run` on the same final database was started after that commit and had not ended when the records were committed, so the design is not signed off until a full run gives SIGNOFF PASS.
Every project check passed on signoff-10's database: the scan flush, xcheck, clock report, hold buffers, floorplan, shadow proof and regs-clear-check in `make signoff`, and the select-loop report after a fix of its script. That report stopped after printing its slack, at a port whose net carries two cells; the script was mended (e5a0fae), and `make loop-report` and `make loop-report-bad` then passed on the same database.
signoff-9 (runs/signoff-9), the layout before the clear was moved into a flop, gave SIGNOFF PASS and `signoff run --release` passed on it.

Release 1.1 was made at 14956b1 in release-1.1-2 (runs/release-1.1-2): one `make signoff` from an empty build folder gave SIGNOFF PASS for the frozen design of revision 1.0 (29 passed) and for ECO 1 (31 passed), with every project check passing on both, and `signoff run --release` then gave SIGNOFF PASS on both (30 and 32 passed).
Release 1.1 is ECO 1 on the routed database of revision 1.0, without the repairs of the read path, the bank timer and the fab reset that the current RTL has.
Release 1.0 is commit afef839; its project floorplan check failed, so it was not signed off.

## Targets and results

Figures come from signoff-10: sign-off's own, and the project's checks where the row names them. Timing is flat, since the design has one level.

| target | specification | result |
|---|---|---|
| throughput, even mix over four classes and eight banks | at most 3.0 ctl_clk cycles per line | 2.969 |
| queue head to first DFI command, no contention | at most 5 cycles | 5 |
| DFI read data to first return-SRAM word, no contention | at most 5 cycles | 4 |
| bench runs, on RTL and on both netlists from random starts | all pass | 18 of 18 items on RTL; gatesim 24 of 24 |
| coverage | 90% of lines and branches | 99.82% and 98.94% |
| mutants | 85% of all, 70% in control logic | 26 of 30, 19 of 20 in control logic |
| faults planted in the repaired and revised logic | each fails a check | 8 of 8 fail the bench (sign-off's faults check after the fab-reset fault's patch was mended; see Status) |
| cells at synthesis | about 30,000 | 47,433 without buffers, delay cells and ties (100,749 with them), a miss of 58%, because the design is register-heavy: its 8,392 flops take 55% of the cell area, more than half of them holding whole lines in the queue heads, the read path and the merge buffer (runs/synth-1) |
| starting utilization and outline | 52%, about 2.5:1, long side south, frozen outline | 52.46% (cells 753,382 um2, macros 770,133 um2), die 2715.84 x 1099.98 um (2.987 mm2) |
| setup, slow, typical and fast, both modes | met | +0.121 ns at slow in func (u_merge_buffer.entry_state[3] to u_scheduler.bank_met[29]), +2.060 at typical, +2.643 at fast; shift +15.128 ns at slow |
| hold, slow, typical and fast, both modes | met | +0.023 ns at fast in func and shift (u_ahb_regs.ctrl[23] to the scan input of u_config_sync.status_fab[117]; +0.037 ns at a DFI output), +0.149 at slow, +0.116 at typical |
| command-select loop in one ctl_clk cycle | met | +0.121 ns at slow (`make loop-report`, on sign-off's parasitics), no hold cell on it |
| clock insertion and skew per domain, SRAM pins included | 2.7 ns and 0.6 ns | slow, func: ctl_clk 2.289 / 0.420, fab_clk 2.244 / 0.384, io_clk 1.904 / 0.095 ns; shift: scan_clk 2.453 / 0.443 ns (1.635 / 0.330 at typical), from `make clock-report` |
| clock-pin slew at typical | at most 150 ps | 86.9 ps at worst (sign-off's clocks check) |
| SRAM clock pins at the register mean | within 0.1 ns (plan, R19) | +0.055 to +0.315 ns from the ctl_clk mean, -0.058 to +0.131 ns from the fab_clk mean, at slow; a miss, listed in `signoff/pending` |
| slew, capacitance, fanout, port buffers | within limits | none over (worst SRAM input 0.512 ns against 0.595 at slow); every switching port buffered |
| hold buffers | under 8% of standard-cell area | 1.00% (754 cells), `make hold-report` |
| static IR drop | under 3% per rail | VDD 0.227%, VSS 0.283%, fed over every TopMetal1 pin shape |
| routing, DRC, LVS | clean | no router violation, no open or short; drc (862 rules) and lvs pass (the SRAMs as black boxes, density not checked by sign-off) |
| antennas | none | none |
| scan | 16 chains flushed on the final netlist | 16 of 16, 8,392 flops (`make scan-sim`) |
| no control output unknown after reset | none | none (`make xcheck`) |
| configuration shadow never loaded while fab_rst_n is low | proof | proved by k-induction, and the proof fails on the decoded enable (`make config-shadow-proof`) |
| equivalence | final netlist equal to the RTL's synthesis | equiv and rtl pass |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all read back (`make handoff` from signoff-10's final database, about 6 min): GDS of 2715.84 x 1099.98 um with the eight SRAM layouts, LEF with 1,720 signal pins (Metal2 1,126, Metal3 594) and TopMetal1 supply pins (VDD 105, VSS 108), six Liberty models, each written in a session of its own (func 2,424 arcs, shift 2,468; mean clock to output at slow, typical and fast 2.876, 1.856 and 1.275 ns in func), netlists with and without supplies (74,482 instances), SPEF at three corners (75,071 nets annotated), SDC of both modes |

## Closed and open

Closed:

- The specification, the interface document and the integration notes, whose figures all come from signoff-10's final database, its first sign-off run and the project's checks on that database; the interface gives the repaired behaviour of the read path, the bank timer and the fab reset, the lowest value of each timing field, the flow-control figures, and the other statements that were false or missing.
- Two Murphi models of request ordering across classes, the merge buffer and scrub (`make model`, outside CI), each shown to fail on planted faults (`make model-faults`).
- The whole RTL at full size, one module per file, with the eight SRAMs, clock gates, clock muxes and synchronizers behind wrappers, and revision 1.1's register rule.
- Read data with a PHY read latency from 4 to 16 phases, different for each read: the read path keeps a burst that starts in the cycle that ends the previous one, and the scheduler credits the two decoded-line slots from the latest arrival against the earliest. The streams run checks 40 reads at latencies alternating 16 and 10 phases and random latencies from 4 to 16.
- The bank timer and the command and data timing use the CL, CWL and write recovery written into MR0 and MR2 at initialization, with TWR rounded up to its code (regs and refresh runs at TWR 9 and 11; later CL and CWL writes in resets_fab).
- A fab reset alone keeps CTRL, TIMING0 to TIMING2, INIT and SCRUB, and the copy sent after it carries them (resets_fab, at CL 8 with TREFI 2080 and TRFC 160).
- Those six registers are cleared only on the edge after a fab_clk edge at which both resets are seen, a decision taken by one flop without reset (*Keady-DMC design review*, F1), so a fab reset falling just ahead of an edge clears all of them or none. `make regs-clear-check` shows in the RTL that the fab reset reaches their flops only through flops, and fails on the old select.
- The configuration shadow is loaded by a flop of its own that a fab reset holds at 0, and the ctl side applies no copy while it sees the fab reset: `make config-shadow-proof` proves that no fab_clk edge with fab_rst_n low loads the shadow, and fails on the decoded enable. The status snapshot has the same load enable and a three-flop acknowledge.
- Each repair reverted, and each case of the ERR_COUNT rule, is a `[[fault]]` of `signoff/keady_dmc.toml` that must fail the bench; each was seen to fail it, and every run passes on the repaired RTL. The unrepaired RTL fails streams, regs, refresh and resets_fab.
- The func SDC's comment on the reset bounds says that they reach only the two synchronizer flops of each reset.
- Reads whose windows start in consecutive ctl_clk cycles after a fab reset alone each return their own line (resets_fab, WINDOW 4 and TRCD 3 over eight fab resets), which also catches the mutant that kept a read tag's discard bit after a new tag.
- The flow takes rebuffer chains out after every repair, at placement, with the trees built and at global route, with one procedure (`flow/rebuffer_chains.tcl`), and balances early sinks to at most 0.4 ns after each clock's mean (runs/signoff-9). Global placement runs at a step coefficient of 1.04 and without its routability mode (runs/signoff-10).
- The layout of the current design in signoff-10, and release 1.1 (runs/release-1.1-2).
- CI (`bash .ci/run`): sign-off's lock, design, bench, coverage and mutants checks beside the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; sign-off's early checks on the placed database; sign-off's structure, size and crossings checks on the placed netlist; the floorplan check; and the placed slack of each clock and of the select loop against 5% of the period. CI passed at 8ad5ed5 in a clean clone with an empty HOME: 6 passed, none listed, in 19.9 min; the later commits change a project check's script, a fault patch, records and documents.

Open:

- Sign-off of signoff-10: its `make signoff` failed on the faults check for the reason given in Status, and no full sign-off run on the mended patch has ended yet (`make signoff-run` on the final database, about 72 min). `signoff run --release` has not been run on it.
- At power-up both resets must be held low together (F2); the interface now requires it.
- The size target of about 30,000 cells is missed by 58% (see Targets and results).
- The SRAM clock pins land up to 0.359 ns after the register mean of ctl_clk, against the plan's 0.1 ns (R19, `signoff/pending`). Skew and hold with these pins included are met.
- Clock nets are routed on the default rule (`signoff/pending`).
- Mutant survivors of the current draw: an inverted SRAM write clock, which no zero-delay simulation can see; the configuration request synchronizer without reset, which a reset of the minimum length flushes; init_done stuck at 1 in refresh_due, which is equivalent since the refresh credit stays 0 before initialization; and config_start inverted in the CONFIG_BUSY term, which the other terms of CONFIG_BUSY cover except when a ctl reset meets a write in one cycle. In the control draw, one mutant survives: `!config_valid` stuck at 0 in the apply condition of the configuration copy. It is equivalent by reasoning, not by proof, because config_valid is 0 only from a ctl reset to the first copy, and until then initialization has not run, so the scheduler is idle and its apply condition is already 1.
- `make regs-clear-check` reads the RTL. The final netlist is held equal to the RTL by sign-off's equivalence check, which compares function, not structure.
- Weaknesses: hold at fast has 0.023 ns of margin on a scan path (in func and shift) and 0.037 ns at a DFI output; the clock tree's worst pin slew is 0.464 ns at slow, at the input of one split buffer at the end of a long trunk (`make clock-report`); the ECO stage has no rebuffer-chain removal; late tree leaves beyond a clock's reference are left to the ECO stage; detailed routing is not repeatable to the via between builds at different commits; the loop scripts count every path into a scheduler register as the loop.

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
| `make cts`, `make route`, `make eco`, `make final` | clock trees with repair, global and detailed routing with repair and fill, the ECO stage on the routed database (port buffers, late clock leaves, shift balance, SRAM clock taps and repair), and the final database and GDS |
| `make signoff` | the design from a clean build to GDS, sign-off (recorded in `runs/signoff.csv`) and the project's checks below; several hours |
| `make scan-sim`, `make scan-sim-bad` | shift simulation of the final netlist through all 16 chains, and the same on a netlist broken on purpose |
| `make xcheck`, `make xcheck-bad` | four-state Icarus simulation: no control output unknown after reset, and the same with ctl_rst_n never asserted |
| `make clock-report`, `make clock-report-bad` | insertion and skew per domain, corner and mode on sign-off's parasitics, and the same with one register's clock delayed |
| `make hold-report`, `make hold-report-bad` | hold-buffer area by clock pair and mode, and the same with delay cells added to 10% |
| `make loop-report`, `make loop-report-bad` | setup slack of the command-select loop on the routed database at the slow corner in both modes, with the hold cells on its paths, and the same with delay cells added to the loop |
| `make config-shadow-proof` | k-induction proof that no fab_clk edge with fab_rst_n low loads the configuration shadow, and its bad case with the load enable decoded from the copy state |
| `make regs-clear-check` | structural check of the RTL that the fab reset reaches CTRL, TIMING0 to TIMING2, INIT and SCRUB only through flops, and its bad case with the clear select formed from the fab reset |
| `make check-floorplan-final` | the floorplan check on the final database |
| `make handoff`, `make handoff-bad` | the views for the chip in `build/handoff` from the final database (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC), each read back, and the read-back of a damaged copy |
| `make select-equivalence` | the k-induction proof that the flag-based select loop equals the scheduler of b39f5e0 with the same slot and mode-register repairs, and its bad case |
| `make layout-image` | the routed layout picture (needs xvfb) |
| `make model`, `make model-faults` | the Murphi ordering models (needs the Debian package rumur) |

`build/` holds every result, and each flow stage runs again only when the content of its inputs changes.
ECO 1 (`eco/`, `signoff/keady_dmc_eco1.toml`, `tests/cases/eco1_*.patch`) built revision 1.1's register change on the routed database of revision 1.0. The current RTL contains that change, so ECO 1 is outside the build and CI; it runs at commit 14956b1 with `make signoff` there.
