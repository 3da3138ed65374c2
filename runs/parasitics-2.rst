parasitics-2: the project's reports on sign-off's parasitics
=============================================================

The clock-tree, hold-buffer and select-loop reports timed a routed database on their own extraction, which did not read as sign-off does.
In signoff-8 the select-loop report gave +0.512 ns of setup at ``u_scheduler.bank_met[48]``, where sign-off gave +0.336 ns, and the ECO stage's extraction put the ctl_clk tree 0.065 ns earlier against fab_clk than the clock report (runs/eco-2).
The reports now read the parasitics that sign-off reads at each corner, from ``scripts/signoff_parasitics.tcl``, and read the SDC after them as sign-off does.

Every figure below was measured on one database: ``6_final.odb`` of a clean build of b49c101 at 6 threads, whose design equals that of 98d2250.
Its ``5_4_eco.odb`` is identical to it byte for byte, so the ECO stage's own extraction after its edits (``5_4_eco_after_*.spef``) is of the same layout.
The database of signoff-8 no longer exists, and this build is not identical to it: its ECO moved 15 clock leaves instead of 18, and sign-off's setup at slow is +0.307 ns instead of +0.336 ns.
Sign-off was run on it as ``signoff run signoff/keady_dmc.toml --only corners,parasitics,slack,clocks -j 4`` and passed all four checks.
The reports before the change are those of b49c101, and after it those of 6afe93e.

How sign-off reads parasitics
-----------------------------

Sign-off extracts the exported layout once, with OpenRCX, the kit's ``IHP_rcx_patterns.rules`` (byte-identical to the flow platform's ``rcx_patterns.rules``) and model index 0, the only model in the rules.
The corners are made from that one nominal SPEF by its capacitance unit alone, and resistance stays nominal:

::

    *C_UNIT 1.12 PF      slow_1p08V_125C.spef
    *C_UNIT 1 PF         typ_1p20V_25C.spef
    *C_UNIT 0.88 PF      fast_1p32V_m40C.spef
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Each mode and corner is then timed in its own session: one corner's Liberty, the database, ``read_spef``, ``set ::clock_tree_built 1``, the mode's SDC (with its 5% derates), every clock propagated, on-chip variation, and ``read_spef`` again.
Sign-off also sets the cut layers' resistance to the technology LEF's (20 ohm on Via1 to Via4) before it extracts, where the final database holds the kit's layer RC value of 2 ohm.
The extractor takes its via resistance from the via definitions instead, and its SPEF of this database is the same byte for byte either way, so the project's script leaves that step out.

The project's extraction (``scripts/routed_parasitics.tcl``) was sign-off's nominal extraction, and at typical its SPEF equals sign-off's.
It was used unscaled at every corner, and the reports read their SDC before it, without ``::clock_tree_built``, so port budgets counted from the ideal clock edge instead of the mean clock arrival.
The hold-buffer report went further and timed the routed database on placement estimates.

Cause of each gap
-----------------

The select-loop gap is the RC corner alone.
Sign-off's nominal SPEF, read exactly as sign-off reads it, gives the old report's +0.480 ns at ``bank_met[48]``, and its slow SPEF gives sign-off's +0.307 ns.
Derates, CRPR, clock propagation and the path are the same in both.
On that path (``u_merge_buffer.entry_state[0]`` to ``u_scheduler.bank_met[48]``) the 12% of capacitance adds 0.168 ns to the data path and 0.046 ns to the launch clock, while the capture clock gains 0.040 ns, the reconvergence credit 0.002 ns and the setup time 0.002 ns.
A path with longer wires loses more, which is how the worst path into the register changed in signoff-8.
Here the path from ``u_queue_head.head_line[83]`` falls from +0.516 to +0.329 ns, 0.015 ns more than the loop's worst path.
The SDC's order mattered at one loop register, ``u_scheduler.phyupd_req_reg``, whose path from the port ``dfi_phyupd_req`` read 2.0 ns optimistic against the ideal edge.

The ECO stage's gap is its own corner scaling.
Its extraction session takes the same nominal rules, then ``adjust_rc`` with resistance 1.17, coupling 1.10 and ground capacitance 1.15 at slow (0.83, 0.90 and 0.85 at fast), so it reads every tree later than the clock report did, and later than sign-off.
The fab_clk tree grows more than the ctl_clk tree under that scaling, so the ctl_clk tree reads earlier against fab_clk.
Its three-corner session with the flow's SDC gives the same arrivals as its slow SPEF alone, so the session adds nothing.

=============================  ==============  ==============  =========  ==============  ==============  =========
extraction at slow             ctl_clk, func   fab_clk, func   ctl - fab  ctl_clk, shift  fab_clk, shift  ctl - fab
=============================  ==============  ==============  =========  ==============  ==============  =========
clock report before            2.256 ns        2.402 ns        -0.147     2.304 ns        2.299 ns        +0.005
ECO stage                      2.385 ns        2.591 ns        -0.206     2.445 ns        2.464 ns        -0.020
sign-off, and the new script   2.325 ns        2.502 ns        -0.177     2.378 ns        2.387 ns        -0.009
=============================  ==============  ==============  =========  ==============  ==============  =========

Figures are the latest register clock arrival of each functional domain (late, with the 5% derate), SRAM pins left out, as the ECO's shift balance reads them.
On one layout the ECO's extraction therefore puts the ctl_clk tree 0.025 ns earlier against fab_clk in shift and 0.059 ns in func than the clock report did.
The 0.065 ns of runs/eco-2 was read across the ECO's own edits, before their nets were routed, and only this part of it was measured again.
Against sign-off the ECO reads the ctl_clk tree 0.067 ns later in shift and 0.011 ns earlier against fab_clk.
The stage's own lines on this build agree in direction: after its edits it read +0.289 ns of setup at slow and +0.042 ns of hold at fast over both modes, where sign-off reads +0.307 and +0.038 ns in func.
The released stage is unchanged, so its margins (``ECO_LEAF_SKEW`` and the 0.1 ns of shift balance) still stand against its own extraction.

Fix
---

``scripts/signoff_parasitics.tcl`` extracts a written database in an OpenROAD session of its own (the extractor rewrites the wires it reads), scales capacitance to the corner with ``adjust_rc``, and reads the SPEF into the calling session.
It fails with a FAIL line and exit status 1 if the extraction writes nothing, the SPEF can't be read, the annotation report can't be parsed, or a net with loads has no parasitics.
Its procedure takes the corner (slow, typ or fast) and optionally the database file, and without one it writes the session's database out first.
The three reports call it for a routed database, then set ``::clock_tree_built`` and read the SDC, and a placed database keeps its estimate in the clock-tree report.
``scripts/routed_parasitics.tcl`` had no other user and was removed.

::

    func   select loop worst 0.307 ns on ctl_clk, from u_merge_buffer.entry_state[0]$_DFFE_PN0P_/Q to u_scheduler.bank_met[48]$_DFF_PN1_/D
    func   slow  ctl_clk        sinks  6283  sram  8  insertion 2.325  mean 2.003  skew 0.495 ns  sram -0.008 to 0.290 ns from the register mean
    shift  slow  scan_clk       sinks  8368  sram  0  insertion 2.425  mean 2.084  skew 0.541 ns

With the new reading, every loop register's setup slack at slow lies within 0.1 ps of sign-off's.
Of 17,473 setup and 17,377 hold endpoints in func, compared at slow and at fast, all lie within 0.5 ps of sign-off's but two SRAM data pins, at 0.6 ps.
Each register's clock arrival, taken as sign-off takes it (midway between early and late), lies within 0.1 ps of sign-off's at all 8,368 sinks, against up to 0.101 ns before.

Results
-------

======================================  ==================  ==================  ===========================
figure                                  before              after               sign-off
======================================  ==================  ==================  ===========================
select loop, func, slow                 +0.480 ns           +0.307 ns           +0.307 ns, the same path
loop registers within 0.5 ps            0 of 577            577 of 577          \
phyupd_req_reg, func, slow              +5.361 ns           +3.342 ns           +3.342 ns
select loop, shift, slow                +29.531 ns          +27.434 ns          +27.434 ns
ctl_clk, func, slow                     2.256 / 0.468 ns    2.325 / 0.495 ns    2.214 / 0.471 ns
fab_clk, func, slow                     2.402 / 0.416 ns    2.503 / 0.439 ns    2.382 / 0.418 ns
scan_clk, shift, slow                   2.358 / 0.522 ns    2.425 / 0.541 ns    2.309 / 0.516 ns
worst hold, func, fast                  -0.574 ns           +0.038 ns           +0.038 ns (dfi_wrdata[43])
worst setup, func, fast                 +2.541 ns           +2.606 ns           +2.606 ns
hold buffers, func and shift            1.04% (778 cells)   1.04% (778 cells)   \
======================================  ==================  ==================  ===========================

Clock rows are insertion / skew from ``make clock-report``, over registers and SRAM clock pins with the late derate.
Sign-off's own clock figures are over registers only, each midway between early and late, so they stand lower, and the new report's arrivals equal them pin by pin.
Worst hold and setup at fast are not printed by any report, and were read in a scratch session with each reading.
Before, that session took the old extraction with the SDC read first, as the select-loop and clock reports did.
The hold-buffer report itself timed on placement estimates, which give -0.193 ns there.
The old worst hold was a fabric input (``u_fab_request.beat_data[23]``) whose 0.5 ns minimum budget counted from the ideal edge.
The hold-buffer report charged every buffer to the same clock pair before and after (func: 10,050 um2 ctl_clk, 1,486 um2 fab_clk, 1,176 um2 none).

The bad cases were run with ``CHECK_DATABASE`` set to this database and a flow folder of their own, and each report failed as it must:

::

    FAIL: func slow ctl_clk insertion 3.824 ns over 2.7 ns
    FAIL: func slow ctl_clk skew 1.993 ns over 0.6 ns
    clock-report-bad: the clock-tree report failed, as it must
    FAIL: hold buffers take 10.04% of standard-cell area, the limit is 8%
    hold-report-bad: the hold-buffer report failed, as it must
    FAIL: func select loop setup slack -1.988 ns is negative
    loop-report-bad: the select loop report failed and listed all 4 cells, as it must

A copy of the database with the wire of the net into ``bank_met[48]/D`` removed stopped the select-loop report with ``FAIL: the net of _096995_/X has loads but no parasitics at slow``.
``make clock-report`` (both modes, three corners), ``make hold-report`` and ``make loop-report`` passed on the database.

Not checked
-----------

Endpoints were compared with sign-off's one by one in func at slow and fast, and clock arrivals at slow.
Typical and shift were not compared endpoint by endpoint, and in shift only the loop's worst path and the clock lines were set beside sign-off's.
The procedure without a database file, which writes the session's database out, was run once, at fast in func, and gave sign-off's +2.606 and +0.038 ns.
The figures of signoff-8 itself were not measured again, since its database is gone.
Each report now reads the database twice and extracts in about a minute, as the old extraction did in the report's own session, but the run times were not compared.
