Keady-DMC design review
=======================

The plan was reviewed before design work by working concrete cases through it, recomputing its budgets and keeping only faults that could be shown with a failing case.
Each row gives the case, its severity, the fix or the reason for none, and the testbench run (by its plusargs) or flow run that covers it.
Rows R1 to R9 came from the first review, rows R10 to R15 from a second reading of the plan against the requirements, rows R16 to R19 from a review of the clock structure after the first routed run, rows E1 to E5 from a review of the plan of revision 1.1 (ECO 1) before its work began, and rows F1 and F2 from a review of the repairs of the read path, the bank timer, the fab reset and the configuration copy, made after their layout (signoff-9).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Eight reads in consecutive windows: a return line took four SRAM writes against one read every 2.75 cycles, so decoded lines had nowhere to go. Runs of writes fell to one line per 4 cycles.
     - serious
     - A line is three 96-bit words with each fabric beat's two slices in different SRAMs, so a line moves in three cycles. A read needs a free decoded-line slot, and a write needs its line staged.
     - bench ``test=streams``, ``test=workload``
   * - R2
     - A scrub finds a correctable error about 33 DRAM clocks after its read. A full write to the same line issued meanwhile is then overwritten by the scrub's corrected old line.
     - serious
     - A scrub takes a merge entry and its address when selected, so requests to the line wait. The entry is freed when the line is clean, and no scrub is issued without a free entry.
     - bench ``test=scrub``, ordering models (``make model``)
   * - R3
     - A partial write reads beat 5 as uncorrectable, merges, and re-encodes every beat, so beat 5 later reads as clean.
     - serious
     - A beat read as uncorrectable and not wholly overwritten is written back poisoned, its address is logged and the interrupt raised. An uncorrectable scrub writes nothing.
     - bench ``test=ecc``, ordering models
   * - R4
     - ctl_rst_n falls and the fab side accepts a read two or three cycles later into a ring that is then held empty. fab_rst_n falls and a Gray pointer jumps from 5 to 0 in three bits, so ctl loads two stale descriptors.
     - serious
     - The link state of both domains is cleared by either reset, in the two steps of R10. Requests accepted before the fab side stops are discarded by definition. Pointers pass three synchronizer flops against two for the reset, so a cleared pointer never arrives before the hold.
     - bench ``test=resets_ctl``, ``test=resets_fab``, ``test=resets_all``
   * - R5
     - Traffic holds the credit at -8, a REF is forced, and 16 pulled-in REFs follow: 17 REFs within 2 x tREFI.
     - serious
     - A pull-in is held while it would make more than 16 REFs in any 2 x tREFI.
     - bench ``test=refresh`` (the DRAM model counts REFs in every span)
   * - R6
     - 40 um halos filled the 80 um io corridor and left two rows for about 125 capture flops in the read channel.
     - serious
     - Halos of 20 um on pin edges and 10 um elsewhere, read channel about 130 um.
     - every placement, floorplan check in CI (60.5 um and 86.9 um of rows)
   * - R7
     - 298 io pins on an 80 um stretch of the west edge, where 166 pin slots fit.
     - serious
     - io pins spread over about 350 um of each side, bus on Metal3 and on Metal5 over both SRAM rows.
     - pin placement at every run, congestion estimate in runs place-4 to place-7, routed in signoff-1 with no overflow
   * - R8
     - The registers come to about 5,700 flops, which with the other cells need about 0.6 mm2, so the planned core was too small for 52%.
     - serious
     - The core is sized from the synthesized area of each run.
     - runs synth-1, floorplan check in CI
   * - R9
     - scan_clk entered north while the ctl test mux sat at the south pin, so in shift the ctl flops saw scan_clk up to 0.94 ns after the fab flops.
     - serious
     - The three test muxes sit together near the die center with scan_clk brought to them, and the trees are built to one insertion below them.
     - ``make clock-report`` in both modes, run signoff-1: in shift scan_clk spreads 0.755 ns at the slow corner against 0.6, so this stays open
   * - R10
     - A fab reset clears head flops asynchronously while the scheduler, which refresh keeps running, samples them: a partly cleared address can reach the DRAM with valid ECC. A ctl reset drops the fabric ready in mid-cycle.
     - serious
     - The other domain's reset is synchronized, then stops selection, pointer sampling and ready on one edge and clears the link state on the next. The crossings check sees only synchronizers on the reset paths.
     - bench ``test=resets_fab``, ``test=resets_ctl``, crossings check in CI
   * - R11
     - After pull-ins to +8, saturating traffic postpones every REF and the credit reaches -8 only after 16 tREFI, against the DDR3 limit of 9.
     - serious
     - A REF is also forced when 8 x tREFI have passed since the previous one.
     - bench ``test=refresh`` and every run (the DRAM model checks the 9 x tREFI maximum)
   * - R12
     - Registering every handshake input breaks the read-data channel (a beat taken twice or never) and AHB-Lite (HREADYOUT cannot follow the address phase).
     - serious
     - Logic is allowed between the handshake inputs (read-data ready, HSEL, HTRANS, HREADY and the address phase) and their first flop. Outputs stay registered.
     - bench ``test=regs`` (zero-wait registers and read back-pressure)
   * - R13
     - A constant check pattern on a poisoned beat gives a data-dependent syndrome: about 16% of such beats read clean or as corrected.
     - serious
     - Poison is the normal check byte with bits 0 and 1 inverted, a syndrome of weight 2 for every data value.
     - bench ``test=ecc`` with random data
   * - R14
     - A ctl reset alone returns the ctl copy of the timings to its defaults, and no copy follows, so refresh runs at the default rate.
     - serious
     - The configuration copy restarts after either reset, and the ctl side starts neither initialization nor selection before a complete copy.
     - bench ``test=resets_ctl`` (a short TREFI across a ctl reset, with the DRAM model counting the REFs owed)
   * - R15
     - An uncontended write waits for its whole line before it is eligible, and takes 7 cycles from head to first command against the limit of 5.
     - serious
     - A write is eligible two cycles before its last word is captured, since its data is needed only CWL after its CAS.
     - bench ``test=latency`` (5 cycles for writes, 3 for reads)
   * - R16
     - A tree pin held to 150 ps at typical reaches about 230 ps at slow, and a tree that meets 2.2 ns at typical came to about 3.15 ns at slow.
     - serious
     - The trees are built from the slow library and judged at slow, every tree pin is planned at about 130 ps at typical, and far loads of slow tree nets get a strong buffer per group.
     - ``make clock-report`` at every corner and in both modes, which also reports the tree-pin slew; after the tree in signoff-2 (placement parasitics), 64 of 9,971 tree pins were over 130 ps at typical, worst 0.236 ns; routed in signoff-3, 48 of 10,203 tree pins were over 130 ps at typical (worst 0.552 ns, on a split buffer's input) while every register clock pin stayed under 150 ps; in signoff-5, 42 of 10,199 (worst 0.551 ns, the same pin) with every register clock pin at most 128.2 ps; in signoff-8, 63 of 10,311 (worst 0.220 ns, at the input of a leaf buffer that the ECO moved to a tap about 300 um away) with every register clock pin at most 75.4 ps, so this stays open
   * - R17
     - sg13g2_slgcp_1 reaches 150 ps at about 21 fF at slow, and eight clock pins with 80 um of wire are about 34 fF.
     - serious
     - Each SRAM clock gate is placed beside its SRAM clock pin, within about 30 um, and drives nothing else. No clock gate drives registers.
     - clock-tree stage of signoff-2 (``flow/cts_repair.tcl``), tree-pin slew in ``make clock-report``; sign-off's clock-pin slew check passed in signoff-3, signoff-5 and signoff-8; the ECO of signoff-5 moved 5 of the gates' clock inputs to other tree nets and left the gates in place (runs/eco-2), and that of signoff-8 moved 1 (runs/signoff-8)
   * - R18
     - scan_clk entering north jogged around the middle SRAMs to the central muxes, so shift came to 2.747 ns.
     - serious
     - scan_clk enters south beside ctl_clk, and the floorplan check fails it more than 50 um away.
     - ``make check-floorplan``; in signoff-2 after the tree, scan_clk in shift reached 2.752 ns at slow on placement parasitics; routed in signoff-3 it reached 2.699 ns, within 2.7 ns, but its skew was 0.766 ns; in signoff-5, after the ECO's shift balance at the test muxes (runs/eco-2), 2.521 ns and 0.542 ns at slow and 1.792 and 0.468 ns at typical; in signoff-8, on the Brent-Kung netlist, 2.344 and 0.517 ns at slow and 1.608 and 0.394 ns at typical, after the ECO moved 18 late leaves to earlier taps (runs/signoff-8), so this is closed
   * - R19
     - SRAM clock pins 0.3 ns ahead of the register mean make the skew about 0.68 ns in shift.
     - serious
     - Each SRAM clock pin is tapped at the register mean of its domain, with delay cells beside its gate where the tap is early; its input hold is left to hold repair.
     - ``make clock-report`` and ``make hold-report``; after the tree in signoff-2 the SRAM pins lay -0.101 to +0.063 ns from the register mean at slow; routed in signoff-3 they lay +0.206 to +0.472 ns from the ctl_clk mean and -0.169 to +0.259 ns from the fab_clk mean; in signoff-5, after the ECO moved 5 of the 16 gates to earlier tree nets (runs/eco-2), +0.106 to +0.309 ns and -0.188 to +0.262 ns, with every skew and hold met and hold buffers at 1.09%; in signoff-8, -0.014 to +0.268 ns and -0.033 to +0.056 ns, with three ctl_clk gates that have no closer tap within 150 um (runs/signoff-8) and hold buffers at 1.03%, so this stays open
   * - E1
     - The bench already has the twelve runs that sign-off allows, so a thirteenth run for the new cases fails the design check, and a second bench does not count.
     - serious
     - The new cases go into the existing runs ``test=regs``, ``test=resets_ctl``, ``test=resets_fab`` and ``test=resets_all``, and the twelve runs take 7.1 s together on the patched copy.
     - sign-off's design and bench checks on ``signoff/keady_dmc_eco1.toml``
   * - E2
     - Mending the released ECO stage's extraction edits ``flow/eco.tcl``, which make hashes, so that stage runs again, moves other leaves and repairs other hold paths, and the frozen database changes under ECO 1.
     - serious
     - The released ECO stage is unchanged and its gap is recorded (runs/parasitics-2). Sign-off's extraction is a new script, ``scripts/signoff_parasitics.tcl``, read by the ECO 1 stage's timing and by the clock-tree, hold-buffer and select-loop reports.
     - release-1.1, in which make found every stage of the frozen design unchanged after the commit of ECO 1 (runs/release-1.1); the table of both extractions in runs/parasitics-2
   * - E3
     - Incremental global and detailed routing rip up neighbours and clock trunks (199 clock nets in runs/eco-1, two then missing hold at fast), the clock_tree item compares cells and sinks but not wires, and a goal taken from the change fails on the first neighbour moved. The ECO sits by the AHB registers, and hold has about 0.04 ns at fast.
     - serious
     - The ECO routes in a scratch session with every other net held as special wiring, cuts back nets that only lose loads, and releases a held neighbour only where a first route cannot pass it. ``[frozen]`` holds Metal1 to Metal5 and their vias with an except for the ECO's nets only, and the goals count the neighbour that was released.
     - sign-off's frozen check with its layers on ``signoff/keady_dmc_eco1.toml``; setup and hold at every corner and mode before and after in runs/eco1-1
   * - E4
     - The random mutant draw lands in the few changed lines about one time in eight, so the new cases could go untested by mutation.
     - moderate
     - Three ``[[fault]]`` entries break the new logic (a byte write to 0x025 that leaves CORRECTED, a halfword write to 0x026 that clears both counts, the old ID), and each fails the bench.
     - sign-off's faults check on ``signoff/keady_dmc_eco1.toml``
   * - E5
     - A second configuration's function checks and a second synthesis after the existing CI steps take CI past 30 minutes against its aim of 20.
     - moderate
     - The function checks of both designs, and the patch and synthesis of ECO 1, run beside ``make place``.
     - the CI time in runs/release-1.1

   * - F1
     - ``fab_rst_n`` falls within the setup window of the last fab_clk edge at which the synchronized ctl reset is still in force (both resets legal, not overlapping at the pins). The clear select of CTRL, TIMING0 to TIMING2, INIT and SCRUB is formed from the asynchronously falling ``fab_rst_sync_n``, so each of the 192 flops may take its reset value, keep its old value or go metastable, and no later edge clears the mix. The copy sent after the reset carries it, for example TRFC 128 from a programmed 160 and a reset value of 139.
     - serious
     - The clear is decided by ``config_clear``, one flop without reset that takes the fab reset and the synchronized ctl reset together, and the six registers clear on the edge after it. The fab reset reaches their inputs only through that flop and the write-enable flop, so every bit follows one settled value. The comment at the registers says so.
     - ``make regs-clear-check``, a structural check of the RTL that the fab reset reaches neither those flops nor their inputs through logic alone, which fails on the old select; in the bench, resets_all reads the reset values after overlapping resets and resets_fab the programmed values after a fab reset alone
   * - F2
     - At power-up ``fab_rst_n`` is held low alone and released, and ``ctl_rst_n`` follows alone. No fab_clk edge sees both resets, so the six registers keep their power-up state, and the copy carries it to the ctl side.
     - serious
     - *Keady-DMC interface*, section Resets, requires both resets low together for at least 100 ns at power-up.
     - ``make xcheck``, which starts with both resets low together

The two points that the review of revision 1.1 could not check were answered on the routed database of release-1.1.
The clear decode's tree is split without removing a cell: UNCORRECTABLE keeps every buffer, and the pins of CORRECTED move to a new net, one tree buffer among them whose five loads all belong to CORRECTED (*Keady-DMC specification*, section Revision 1.1).
The new decode of ID adds one gate ahead of bit 0 of the read data, and the worst setup slack of the read-data and count registers at slow stayed at +0.512 ns, on an AHB address input (runs/eco1-1).
