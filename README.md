# Keady-DMC

Keady-DMC is the predictable DDR3 memory controller of a four-core avionics SoC.
It serves one rank of DDR3-1066 x8 devices with 32 data bits and 8 check bits through a DFI 1:4 PHY, takes requests in four criticality classes from a valid/ready fabric port on fab_clk, crosses them to ctl_clk through eight two-port SRAMs, and issues close-page commands in fixed-length windows with refresh credit, ECC scrub and read-modify-write of partial writes.
Registers are on AHB-Lite, and a 148-bit bus in each direction passes through on io_clk.
The block is one flat level, `keady_dmc`, in IHP SG13G2, built with OpenROAD-flow-scripts and the project's own Tcl hooks.
The RTL is revision 1.1 of the register map (ERR_COUNT is cleared by field and ID reads 0x4B44_0101), and the design built from it is release 1.5.

![routed layout](runs/signoff-15.png)

The specification is in `doc/plan.rst` (structure, sizes and margins), `doc/interface.rst` (ports, registers and behaviour) and `doc/design_review.rst` (review cases and what covers them). The chip team's reference is `doc/integration.rst`, with every figure from signoff-15's database.

## Status

Release 1.5, the current RTL with antenna diodes at the SRAM pins and at gates near the antenna limit, is signed off and released.
In signoff-15 (runs/signoff-15), `make signoff` at 090a6bb, at the default 8 threads and with the locked limits beside the checkout, took signoff-14's routed database on through the ECO and final stages, and sign-off gave SIGNOFF PASS with 30 checks passed, lock included, and every project check passed, `make antenna-check` among them. Its stages up to routing are signoff-14's, built from an empty build folder at 2a322b8 and equal by content at 090a6bb. The checks ran after 1afcec4, which changes only the names in the antenna report.
`signoff run --release -j 6` on the same results, at 57633e4 (which adds only the recorded figures) and with the locked limits beside the checkout, then gave SIGNOFF PASS with 31 checks passed, in 28 min, so release 1.5 is released at 1afcec4.
Release 1.4 is commit 8b1dc12, signed off in signoff-13, release 1.3 is commit 1957323, signed off in signoff-12, and release 1.2 is commit 415ca32, signed off in signoff-11.

Release 1.4's layout passes sign-off's antenna check, which sees an SRAM only through its LEF. Counted in the GDS with the wire and gates inside the macros, and with a diode or driver protecting a gate only through the metals that join it, a rebuild of its commit has 8 nets over the kit's limit of 200, up to 265 on Metal3 at u_return_ram0 (runs/signoff-14).
The flow therefore puts an antenna diode at every SRAM input, at the nearest free site beyond the 20 um keep-out band, and one beside every gate that an SRAM output drives (`flow/macro_diodes.tcl`). After detailed routing it also puts one beside every gate that OpenROAD's antenna check reads within 10% of a cumulative limit (`flow/antenna_margin.tcl`), since the kit's deck read gates up to 2.5% above OpenROAD, and signoff-14, without these, had one gate at 201 on Metal4. `make antenna-check` judges the final GDS with a stricter copy of the kit's antenna deck.

Release 1.1 is ECO 1 on the routed database of revision 1.0, made at 14956b1 (runs/release-1.1-2). Release 1.0 is commit afef839, which was not signed off because its project floorplan check failed.

## Targets and results

Figures come from signoff-15 (stages up to routing at 2a322b8, ECO and final stages at 090a6bb, checks after 1afcec4): sign-off's own, and the project's checks where the row names them. Timing is flat, since the design has one level.

| target | specification | result |
|---|---|---|
| throughput, even mix over four classes and eight banks | at most 3.0 ctl_clk cycles per line | 2.969 |
| queue head to first DFI command, no contention | at most 5 cycles | 5 |
| DFI read data to first return-SRAM word, no contention | at most 5 cycles | 4 |
| bench runs, on RTL and on both netlists from random starts | all pass | 18 of 18 items on RTL; gatesim 24 of 24 |
| coverage | 90% of lines and branches | 99.82% and 98.94% |
| mutants | 85% of all, 70% in control logic | 26 of 30, 19 of 20 in control logic |
| faults planted in the repaired and revised logic | each fails a check | 12 of 12 fail the bench |
| cells at synthesis | about 30,000 | 46,922 without buffers, delay cells and ties (99,853 with them), a miss of 56%, because the design is register-heavy: its 8,393 flops take 55% of the cell area, more than half of them holding whole lines in the queue heads, the read path and the merge buffer (runs/synth-1) |
| starting utilization and outline | 52%, about 2.5:1, long side south, frozen outline | 52.44% (cells 752,873 um2, macros 770,133 um2), die 2715.84 x 1099.98 um (2.987 mm2) |
| setup, slow, typical and fast, both modes | met | +0.212 ns at slow in func (u_merge_buffer.entry_state[2] to u_scheduler.bank_met[27]), +2.144 at typical, +2.714 at fast; shift +16.128 ns at slow |
| hold, slow, typical and fast, both modes | met | +0.027 ns at fast in func (u_fab_request.pending_id[26] to u_desc_ram0 A_DIN[28]; +0.029 ns at the DFI output dfi_wrdata[194]), +0.090 at slow, +0.083 at typical; shift +0.057 ns at fast (u_fab_request.desc_limit[27] to the scan input of u_fab_return.ret_read_addr[22]) |
| command-select loop in one ctl_clk cycle | met | +0.212 ns at slow (`make loop-report`, on sign-off's parasitics), no hold cell on it |
| clock insertion and skew per domain, SRAM pins included | 2.7 ns and 0.6 ns | slow, func: ctl_clk 2.223 / 0.415, fab_clk 2.342 / 0.436, io_clk 1.849 / 0.072 ns; shift: scan_clk 2.487 / 0.518 ns (1.634 / 0.367 at typical), from `make clock-report` |
| clock-pin slew at typical | at most 150 ps | 78.4 ps at worst (sign-off's clocks check) |
| SRAM clock pins at the register mean | within 0.1 ns (plan, R19) | -0.110 to +0.208 ns from the ctl_clk mean, -0.029 to +0.236 ns from the fab_clk mean, at slow; a miss, listed in `signoff/pending` |
| slew, capacitance, fanout, port buffers | within limits | none over (worst SRAM input 0.503 ns against 0.595 at slow); every switching port buffered |
| hold buffers | under 8% of standard-cell area | 1.00% (762 cells), `make hold-report` |
| static IR drop | under 3% per rail | VDD 0.177%, VSS 0.262%, fed over every TopMetal1 pin shape |
| routing, DRC, LVS | clean | no router violation, no open or short; drc (862 rules) and lvs pass (the SRAMs as black boxes, density not checked by sign-off) |
| antennas | none | none by sign-off's check, and none by `make antenna-check`, which counts the SRAMs' own wire and gates and a diode or driver only through the metals that join it; with the deck's limit lowered to 150 for a trial, the worst gate is at 191 on Metal2 and the worst SRAM gate at 160 on Metal4 (runs/signoff-15); a rebuild of 1a88767 had 8 nets over 200, up to 265 on Metal3 at u_return_ram0 |
| scan | 16 chains flushed on the final netlist | 16 of 16, 8,393 flops (`make scan-sim`) |
| no control output unknown after reset | none | none (`make xcheck`) |
| configuration shadow never loaded while fab_rst_n is low | proof | proved by k-induction, and the proof fails on the decoded enable (`make config-shadow-proof`) |
| equivalence | final netlist equal to the RTL's synthesis | equiv and rtl pass |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all read back (`make handoff` from signoff-15's final database): GDS of 2715.84 x 1099.98 um with the eight SRAM layouts, LEF with 1,720 signal pins (Metal2 1,126, Metal3 594) and TopMetal1 supply pins (VDD 105, VSS 108), six Liberty models, each written in a session of its own (func 2,424 arcs, shift 2,468; mean clock to output at slow, typical and fast 2.852, 1.841 and 1.264 ns in func), netlists with and without supplies (76,496 instances), SPEF at three corners (74,451 nets annotated), SDC of both modes |

## Closed and open

Closed:

- The specification, the interface document and the integration notes, whose figures come from signoff-15's final database, its sign-off run and the project's checks on that database. The interface gives the behaviour of the read path, the bank timer, the fab reset and the error counts, the lowest value of each timing field, and the flow-control figures.
- Two Murphi models of request ordering across classes, the merge buffer and scrub (`make model`, outside CI), each shown to fail on planted faults (`make model-faults`).
- The whole RTL at full size, one module per file, with the eight SRAMs, clock gates, clock muxes and synchronizers behind wrappers, and revision 1.1's register rule.
- Read data with a PHY read latency from 4 to 16 phases, different for each read: the read path keeps a burst that starts in the cycle that ends the previous one, and the scheduler credits the two decoded-line slots from the latest arrival against the earliest (streams, at latencies alternating 16 and 10 phases and random latencies from 4 to 16).
- The bank timer and the command and data timing use the CL, CWL and write recovery written into MR0 and MR2 at initialization, with TWR rounded up to its code (regs and refresh at TWR 9 and 11, later CL and CWL writes in resets_fab).
- A fab reset alone keeps CTRL, TIMING0 to TIMING2, INIT and SCRUB, and the copy sent after it carries them (resets_fab, at CL 8 with TREFI 2080 and TRFC 160). They are cleared only on the edge after a fab_clk edge at which both resets are seen, a decision taken by one flop without reset (*Keady-DMC design review*, F1). `make regs-clear-check` shows in the RTL that the fab reset reaches their flops only through flops, and fails on the old select.
- The configuration shadow is loaded by a flop of its own that a fab reset holds at 0, and the ctl side applies no copy while it sees the fab reset. `make config-shadow-proof` proves that no fab_clk edge with fab_rst_n low loads the shadow, and fails on the decoded enable. The status snapshot has the same load enable and a three-flop acknowledge.
- The error counts restart when the ctl side sees a fab reset, and the fab side adds every snapshot from the reset on, so every error found after the reset ends is counted and sets its INT_STATUS bit. resets_fab checks this over eight fab resets amid scrub errors, and fails on the RTL before the mend.
- A scrub read in flight at a fab reset counts its error and logs an uncorrectable line in ERR_ADDR, while the reset still drops its data. resets_fab checks this over eight more fab resets timed on a scrub ACT, with 5 to 10 corrected and 4 uncorrectable scrub errors in flight at seeds 1 to 11, and fails at seeds 1 to 5 on the RTL before the mend.
- Reads whose windows start in consecutive ctl_clk cycles after a fab reset alone each return their own line (resets_fab, WINDOW 4 and TRCD 3 over eight fab resets).
- A configuration copy is taken only in a cycle in which no window can be chosen, so every window runs with one set of timing values. streams changes TRCD (15 and 6, 12 and 6, 9 and 7, both ways) while requests are on their way, over 13 offsets from the TIMING0 write and the three clock alignments, and fails at seeds 1 to 5 on the RTL before the mend (a read returning another line's data); a scratch copy of the bench also showed the tWTR and read-to-write breaks there.
- Each repair reverted, and each case of the ERR_COUNT rule, is a `[[fault]]` of `signoff/keady_dmc.toml` that must fail the bench, and sign-off's faults check passed 12 of 12.
- The func SDC's comment on the reset bounds says that they reach only the two synchronizer flops of each reset.
- The flow takes rebuffer chains out after every repair, at placement, with the trees built and at global route, with one procedure (`flow/rebuffer_chains.tcl`), and balances early sinks to at most 0.4 ns after each clock's mean. Global placement runs at a step coefficient of 1.04 and without its routability mode.
- The flow puts an antenna diode at every SRAM input and beside every gate that an SRAM output drives (`flow/macro_diodes.tcl`), and after detailed routing beside every gate within 10% of a cumulative limit by OpenROAD's check (`flow/antenna_margin.tcl`). `make antenna-check` judges the final GDS with the SRAMs' own wire and gates, names each gate over the limit by its instance, and passed on signoff-15. Its cases (`make antenna-check-cases`, in CI and `make signoff`) fail a bare wire at an SRAM input and pass the same wire with a diode, and on a rebuild of 1a88767 the check failed on 8 nets (runs/signoff-14).
- The layout and sign-off of release 1.5 in signoff-15, of release 1.4 in signoff-13, of release 1.3 in signoff-12, of release 1.2 in signoff-11, and of release 1.1 (runs/release-1.1-2).
- CI (`bash .ci/run`): sign-off's lock, design, bench, coverage and mutants checks beside the flow through placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; sign-off's early checks on the placed database; sign-off's structure, size and crossings checks on the placed netlist; the floorplan check; and the placed slack of each clock and of the select loop against 5% of the period; and the antenna check's cases. CI passed at f698f82 (the release 1.5 README) in a clean clone with an empty HOME: 7 passed, the antenna cases among them, none listed, 0 failed, in 27 min.

Open:

- signoff-15 was not built from an empty build folder: its stages up to routing are signoff-14's, equal by content, and its ECO and final stages and checks ran on them. Detailed routing is not repeatable to the via between builds, so a build from an empty folder can put the margin diodes on other nets.
- The antenna margin of 10% rests on a gap of up to 2.5% between the kit's deck and OpenROAD, measured on one layout (signoff-14) at the gates that both read at 150 or more. One gate is left within the margin in signoff-15, the scan input of u_queue_head.g_class_sync[0].g_bit[1].u_desc_head_sync.sync_stages[2] at 191 on Metal2 by the deck, since the router joined its diode above Metal2.
- At power-up both resets must be held low together (F2), as the interface requires.
- The size target of about 30,000 cells is missed by 56% (see Targets and results).
- The SRAM clock pins of ctl_clk land from 0.110 ns before to 0.208 ns after the register mean and those of fab_clk up to 0.236 ns after it, at slow in signoff-15, against the plan's 0.1 ns (R19, `signoff/pending`). Skew and hold with these pins included are met.
- Clock nets are routed on the default rule (`signoff/pending`).
- Mutant survivors of the current draw: `!config_valid` stuck at 0 in the configuration apply, in control logic, which is equivalent by reasoning (not by proof), since while no copy is valid DRAM initialization has not finished and the scheduler is idle, so the copy is allowed anyway; an inverted SRAM write clock, which no zero-delay simulation can see; the configuration request synchronizer without reset, which a reset of the minimum length flushes; init_done stuck at 1 in refresh_due, which is equivalent since the refresh credit stays 0 before initialization; and config_start inverted in the CONFIG_BUSY term, which the other terms of CONFIG_BUSY cover except when a ctl reset meets a write in one cycle.
- `make regs-clear-check` reads the RTL. The final netlist is held equal to the RTL by sign-off's equivalence check, which compares function, not structure.
- Errors found after the last status renewal before a ctl reset are not counted, as the interface says.
- With MERGE_DEPTH 6, which the plan allows and checks at 2 only, the partial run fails with 11 scoreboard errors (a DRAM write of line 0x003adf1 that no pending write predicts), on every RTL it was run on, the current one included (streams passes there). The cause has not been looked for. MERGE_DEPTH 2 is the configuration that is built and signed off.
- With the copy taken only where no window can be chosen, a copy that arrives in the cycle that chooses a window waits for that window's busy count, and no window starts meanwhile (about 90 DRAM clocks in the bench). No check bounds this delay. The bench cannot see from its ports whether a TRCD round reached that cycle; that the swept rounds reach it was seen only in a scratch copy of the bench.
- Weaknesses: hold at fast has 0.027 ns of margin in func at an SRAM data input (u_desc_ram0 A_DIN[28]), 0.029 ns at a DFI output (dfi_wrdata[194]) and 0.057 ns in shift (signoff-15); the ECO stage has no rebuffer-chain removal; late tree leaves beyond a clock's reference are left to the ECO stage; detailed routing is not repeatable to the via between builds at different commits; the loop scripts count every path into a scheduler register as the loop.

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
| `make cts`, `make route`, `make eco`, `make final` | clock trees with repair, global and detailed routing with repair and fill, the ECO stage on the routed database (port buffers, late clock leaves, shift balance, SRAM clock taps, repair and antenna diodes), and the final database and GDS |
| `make signoff` | the design from a clean build to GDS, sign-off (recorded in `runs/signoff.csv`) and the project's checks below; several hours |
| `make scan-sim`, `make scan-sim-bad` | shift simulation of the final netlist through all 16 chains, and the same on a netlist broken on purpose |
| `make xcheck`, `make xcheck-bad` | four-state Icarus simulation: no control output unknown after reset, and the same with ctl_rst_n never asserted |
| `make clock-report`, `make clock-report-bad` | insertion and skew per domain, corner and mode on sign-off's parasitics, and the same with one register's clock delayed |
| `make hold-report`, `make hold-report-bad` | hold-buffer area by clock pair and mode, and the same with delay cells added to 10% |
| `make loop-report`, `make loop-report-bad` | setup slack of the command-select loop on the routed database at the slow corner in both modes, with the hold cells on its paths, and the same with delay cells added to the loop |
| `make config-shadow-proof` | k-induction proof that no fab_clk edge with fab_rst_n low loads the configuration shadow, and its bad case with the load enable decoded from the copy state |
| `make regs-clear-check` | structural check of the RTL that the fab reset reaches CTRL, TIMING0 to TIMING2, INIT and SCRUB only through flops, and its bad case with the clear select formed from the fab reset |
| `make antenna-check`, `make antenna-check-cases` | the final GDS judged by a stricter copy of the kit's antenna deck, with the SRAMs' own wire and gates and with a diode or driver protecting a gate only through the metals that join it (23 min at 4 threads in signoff-15, beside sign-off in `make signoff`), and the same check on an SRAM with a bare 200 um wire at one input, which must fail, and with a diode joined to that wire, which must pass |
| `make check-floorplan-final` | the floorplan check on the final database |
| `make handoff`, `make handoff-bad` | the views for the chip in `build/handoff` from the final database (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC), each read back, and the read-back of a damaged copy |
| `make select-equivalence` | the k-induction proof that the flag-based select loop equals the scheduler of b39f5e0 with the same slot, mode-register and configuration-copy repairs, and its bad case |
| `make layout-image` | the routed layout picture (needs xvfb) |
| `make model`, `make model-faults` | the Murphi ordering models (needs the Debian package rumur) |

`build/` holds every result, and each flow stage runs again only when the content of its inputs changes.
ECO 1 (`eco/`, `signoff/keady_dmc_eco1.toml`, `tests/cases/eco1_*.patch`) built revision 1.1's register change on the routed database of revision 1.0. The current RTL contains that change, so ECO 1 is outside the build and CI; it runs at commit 14956b1 with `make signoff` there.
