Keady-DMC specification
=======================

Keady-DMC is the DDR3 memory controller of a four-core avionics SoC.
It serves one rank of DDR3-1066 x8 devices with a 40-bit data bus, four data lanes and one lane of check bits, through a DFI 1:4 PHY abutted on its south edge.
Requests enter on a valid/ready fabric port in the fab_clk domain, cross to ctl_clk through two-port SRAMs, and leave as close-page DDR3 commands in windows of fixed length.
Read data returns through SRAMs of the same kind.
A 148-bit bus in each direction passes through the block on io_clk and touches nothing else.
The block is one flat level, ``keady_dmc``, hardened in IHP SG13G2.

What the ports and registers do is given in *Keady-DMC interface*.
This document gives the structure behind them, the sizes and margins and how they were derived.

Units and pipeline
------------------

=====================  =====  =================================================================================
module                 clock  function
=====================  =====  =================================================================================
``dmc_fab_request``    fab    request and write-data intake, descriptor and write-line writes, publication
``dmc_fab_return``     fab    read-return readout to the read data channel
``dmc_ahb_regs``       fab    configuration and status registers, error counts, interrupt
``dmc_config_sync``    both   configuration copy to ctl_clk and status snapshot to fab_clk
``dmc_queue_head``     ctl    three head registers per class, refilled from the descriptor SRAMs, write-line prefetch
``dmc_scheduler``      ctl    window sequencer, command-select loop, bank and rank timing counters, class priority
``dmc_refresh``        ctl    tREFI timer, refresh credit and the refresh rules
``dmc_scrub``          ctl    scrub pointer and interval, scrub requests
``dmc_merge_buffer``   ctl    MERGE_DEPTH line entries for read-modify-write and scrub, address match
``dmc_write_path``     ctl    staged-line and merge-entry select, ECC encode, write-data phase placement
``dmc_read_path``      ctl    read capture and phase alignment, ECC decode, routing to return SRAMs or merge entries
``dmc_dfi_command``    ctl    DRAM initialization, command phase slots, DFI output registers
``dmc_ecc_encode``     ctl    check byte of one 32-bit beat
``dmc_ecc_decode``     ctl    syndrome, correction and detection of one beat
``dmc_io_pass``        io     one register stage for each 148-bit direction
``dmc_sram_2p``               SRAM macro wrapper, with a clock gate on each port that stops it in scan shift
``dmc_clock_gate``            clock gate with test enable, mapped to the kit's ICG cell
``dmc_clock_mux``             test clock mux
``dmc_sync``                  two-flop synchronizer
``dmc_reset_sync``            reset synchronizer, asserted asynchronously and released on the clock
=====================  =====  =================================================================================

Memories
--------

All eight memories are RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um, 256 words of 32 bits, every pin on one long edge).
Port A writes in the producer's clock and port B reads in the consumer's clock.
BIST inputs are tied off, and A_DLY and B_DLY are tied to 1.

=================================  =====  =====  =======================================================
instances                          A      B      contents
=================================  =====  =====  =======================================================
``u_desc_ram0``, ``u_desc_ram1``   fab    ctl    64-bit descriptors, four rings of 64, one for each class
``u_wdata_ram0`` to ``_ram2``      fab    ctl    64 write lines in four rings of 16, three words a line
``u_return_ram0`` to ``_ram2``     ctl    fab    one ring of 64 corrected lines in completion order
=================================  =====  =====  =======================================================

A descriptor lies at address {class, slot}, its low half in ``u_desc_ram0`` and its high half in ``u_desc_ram1``.

=======  ===========================================================================
bits     field
=======  ===========================================================================
25:0     line address, request address bits 30:5 (bank in 2:0, column in 9:3, row in 25:10)
33:26    request ID
34       write
35       partial write
41:36    write line {class, line}
=======  ===========================================================================

A line takes addresses 3n to 3n + 2, and each SRAM holds one 32-bit slice of each of the three 96-bit words.
The slices are the eight 32-bit DRAM beats of the line and one word of byte enables or return information.

=====  ================  ================  =========================================
word   first SRAM        second SRAM       third SRAM
=====  ================  ================  =========================================
0      beat 0            beat 1            beat 2
1      beat 3            beat 4            beat 5
2      beat 6            beat 7            byte enables, or ID and error flags
=====  ================  ================  =========================================

A 64-bit fabric beat is two DRAM beats, and the layout puts them in two different SRAMs.
The fab side therefore writes or reads a fabric beat in one cycle with each SRAM at its own address.
The byte enables are gathered over the line and written with its fourth beat, whose two slices lie in the other two SRAMs.
The return line's third slice of word 2 holds the ID in bits 7:0 and the uncorrectable flag of DRAM beat k in bit 8 + k, and the fab side reads it with the first beat.
The ctl side moves a whole line in three cycles, one word a cycle with all three SRAMs at one address.

From the kit's slow Liberty, clock to DOUT is 5.25 to 5.55 ns, so every SRAM output is captured in a flop beside its pins with no logic between.

Queue heads
-----------

Each class has three head registers, refilled in ring order from the descriptor SRAMs through the capture flops beside their pins.
A write's line is read from the write-data SRAMs, one word a cycle, into one of four staging buffers, and its write line is released to the fab side once it is staged.
Three heads let a class that wins every window refetch and stage its next write in time.
A write becomes eligible two cycles before its third word is captured.

Address map
-----------

Request address bits 7:5 select the bank, 14:8 the column bits 9:3 and 30:15 the row, so consecutive lines rotate through all eight banks and a stream never waits for a bank.
Bit 31 is ignored, because a 2 GiB rank fills bits 30:0.
A line is one BL8 burst of eight 40-bit beats.

Crossings
---------

Every crossing between fab_clk and ctl_clk is one of these:

=============================  ========  ==================================================================================
crossing                       width     scheme
=============================  ========  ==================================================================================
descriptor ring heads          4 x 7     Gray pointer through three-flop synchronizers
descriptor ring tails          4 x 7     Gray pointer
write-line free pointers       4 x 5     Gray pointer
return ring head and tail      2 x 7     Gray pointer
configuration copy             192       data held stable, toggle request through three flops, acknowledge through two
status snapshot                128       data held stable, toggle request through two flops, acknowledge through three
reset state                    3         each domain's synchronized reset through a two-flop synchronizer, and the ctl
                                         reset again through one without a reset, for the configuration registers
SRAM contents                            written in one domain, read in the other only after the pointer that covers them
=============================  ========  ==================================================================================

The io_clk domain has no crossing.
Ring pointers, the configuration request and the status acknowledge pass three synchronizer flops, one more than the reset state.
A reset clears the pointers and toggles of its own domain at once, and a cleared Gray pointer can jump in several bits and a cleared toggle looks like a new one, so the other domain must see the reset before it can see either.
With the deeper synchronizers the hold always arrives no later than the pointer or toggle, even when the flops resolve metastability in the worst order.
While the ctl side sees a fab reset, it applies no configuration copy and clears its acknowledge, as the reset clears the request, so after the reset it applies only the copy sent after it.
The configuration and status shadows, which hold the data while the other domain captures it, have no reset, so that a reset never changes them meanwhile.
Each is loaded by an enable flop of its own, which the reset of its domain holds at 0, because an enable decoded from flops that the reset changes at slightly different times can pulse as the reset falls and load a mix of old and cleared values.
A descriptor is published only after its line's four beats are written, and a return line only with its third word.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a reset synchronizer.
The state of the link between fab_clk and ctl_clk must be cleared by either reset, but an asynchronous reset from the other domain would clear flops that feed live logic at any moment.
A scheduler that sampled a half-cleared head could then send a write to the wrong row.
The other domain's reset therefore reaches each domain through a synchronizer and acts on clock edges in two steps.
On the first edge (hold), selection, pointer sampling and the fabric port's ready flops stop.
On the next edge (clear), the rings' pointers, the heads, the merge entries, the skid registers and the read-return bookkeeping are cleared.
State that serves the DRAM (initialization, DFI outputs, bank and rank counters, window sequencer, refresh and scrub pointer) is cleared only by ctl_rst_n, so a fab reset never stops refresh.
The registers that the configuration copy is made from (CTRL, TIMING0 to TIMING2, INIT and SCRUB) are cleared by a fab reset only on fab_clk edges at which the ctl reset is in force as well, so the copy sent after a fab reset alone carries the timing that the DRAM runs with.
They see the ctl reset through a synchronizer without a reset of its own, which a fab reset therefore cannot clear.

The minimum reset length of 100 ns covers two to three edges of the other domain's synchronizer and the hold and clear edges at the slower clock (fab_clk, 10 ns), with margin.
After either reset, the configuration copy starts again, and the ctl side starts neither initialization nor request selection before a complete copy has been applied.

Clocks and modes
----------------

=============  ========  ==============================================================
clock          period    source and use
=============  ========  ==============================================================
ctl_clk        7.5 ns    PHY PLL, a quarter of the DRAM clock of 533 MHz, main clock
fab_clk        10 ns     fabric PLL, asynchronous to ctl_clk
io_clk         12.5 ns   I/O subsystem, asynchronous to both, pass-through only
scan_clk       40 ns     test controller, scan shift only
=============  ========  ==============================================================

In mode ``func`` test_mode and scan_en are 0.
In mode ``shift`` both are 1, and every flop is clocked by scan_clk through the three test clock muxes, while the SRAM clocks are stopped by their wrappers' clock gates.
In test mode the reset synchronizers pass their reset input straight through, so that scan controls every reset.

Scheduling windows
------------------

Every access is an ACT and a CAS with auto-precharge in one window of fixed length L DRAM clocks.
The DDR3-1066F defaults are CL 7, CWL 6, tRCD 7, tRP 7, tRAS 20, tRTP 4, tWR 8, tWTR 4, tRRD 4, tFAW 20 (1 KB page), tRFC 139 (4 Gb) and tREFI 4160, all in DRAM clocks of 1.875 ns and all programmable.
CL, CWL and tWR are those written into MR0 and MR2 at initialization, with tWR rounded up to its MR0 code, and change only when the DRAM is initialized again.

A write window has its ACT at offset 0 and its WR at offset tRCD (7).
A read window has its ACT at offset 3 and its RD at offset tRCD + 3 (10), so a read CAS is 3 DRAM clocks later in its window than a write CAS.
With L = 11 the spacings between consecutive windows are:

=========================================  ============  ==========================================
spacing                                    at L = 11     DDR3 need
=========================================  ============  ==========================================
write CAS to read CAS                      14            CWL + 4 + tWTR = 14
read CAS to write CAS                      8             CL + 4 + 2 - CWL = 7
ACT to ACT, read window then write         8             tRRD = 4
four ACTs                                  at least 30   tFAW = 20
same bank, write window to next ACT        33            tRCD + CWL + 4 + tWR + tRP = 32
same bank, read window to next ACT         33            3 + tRAS + tRP = 30
read data to write data on the bus         at least 7    no overlap
=========================================  ============  ==========================================

A bank is therefore free again after three windows, and a stream of lines over eight banks never waits for a bank.
A window of 12 would give exactly one line per three cycles before refresh, so it cannot meet the throughput target.
With L = 11 a stream that alternates reads and writes gives one line per 2.75 ctl_clk cycles, and reads alone give one per 3.
A REF costs its own window, up to two windows for the last banks to precharge and tRFC (139, about 12.6 windows), about 15 windows in every 378 (tREFI / L), so the alternating stream becomes one line per 2.75 x 378 / 363 = 2.86 cycles.

Windows run back to back while work is eligible.
With no work the sequencer waits, and a window starts in the first phase after work appears, so commands land on any of the four DFI phases and the write data is placed by a phase shifter.
The bank and rank counters are kept for every parameter whatever L is, so DRAM timing stays legal for every programmed value within the limits given in *Keady-DMC interface*, section Registers, and windows wait when the values do not fit.
The CAS spacings between windows are kept as offsets between window starts, in which tRCD cancels only while both windows share it, so a configuration copy is applied only once the last window has drained and in a cycle in which no window can be chosen.

The command-select loop picks the next window's access in one ctl_clk cycle: counter compare, eligibility, class priority and counter reload.
Each timing counter keeps beside it one flag for every value that the rank and bank rules compare it with, so the loop starts at flops rather than at magnitude compares.
The flags are loaded from compares of the counter's candidate values, which are formed beside the choice and taken with the same start phase, and each source's first legal phase is encoded on its own and picked by the one-hot choice.
``make select-equivalence`` proves by k-induction that this scheduler is equal, at every port and register, to the one that compared the counters directly.
Its priority, from first to last, is a forced REF, class 0, the merge buffer's write-backs, classes 1 to 3, a due REF, a scrub read and a pulled-in REF.
The last three are chosen only when no request or write-back can use the window.
Write-backs rank below class 0, so class 0 traffic that never waits can hold them back, as it holds back classes 1 to 3.
When a class 0 request waits for a line that a merge entry holds, class 0 is not eligible and the write-back goes ahead, so the two never block each other.

Eligibility:

- A read needs a free line in the return ring, and its data must not reach a decoded-line slot before the line of the read two back has left it.
  The PHY may return any read from 4 to 16 phases after its ``dfi_rddata_en``, so the scheduler counts each line as drained 24 DRAM clocks after its window starts (12 for the spread of arrival and 12 to drain), or 12 DRAM clocks after the line before it, whichever is later, and starts a read window no earlier than the drain of the line two reads back.
- A write needs its line staged, and becomes eligible two cycles before its last word is captured, because its data is needed only CWL after its CAS.
- A partial write needs a free merge entry, and is issued as a read of its line into that entry.
- No request to a line held by a merge entry is issued until the entry is written back or released.

Latency
~~~~~~~

The budget from a descriptor entering its head register to the first DFI command is 5 ctl_clk cycles without contention.
A read takes 3: select, command slot and DFI output register.
A write reads its line from the write-data SRAMs after head entry and is eligible two cycles before the third word is captured, so its ACT also leaves within 5 cycles.
From DFI read data to the first corrected word in a return SRAM the budget is 5 cycles.
Each captured beat is decoded at once, and the decoded beats are aligned into a line in the same cycle, so that the alignment select, which reaches all 320 bits, runs beside the decoders.
The path then takes capture, decode with alignment into a decoded-line slot, the SRAM input register and the SRAM write, 3 cycles for a burst within one cycle and 4 for one split over two.
The phases that complete a held burst are masked before the start of the next burst is decoded, so one cycle can carry the end of one burst and the start of the next.

Refresh
-------

A REF falls due every tREFI.
The credit counts REFs issued minus REFs due and is kept between -8 and +8.
A due REF is postponed while requests are eligible, a REF is forced at -8, and REFs are pulled in while no request is eligible and the credit is below +8.
Two further rules bound the REF rate:

- At most 16 REF commands may be issued in any 2 x tREFI.
  A swing from -8 to +8 inside that span would issue 17, so a pull-in is held back while it would break the rule.
- No two REF commands may be more than 9 x tREFI apart.
  After pull-ins to +8, saturating traffic postpones every REF, and the credit reaches -8 only after 16 tREFI.
  The average rate is right, but the DRAM would go 16 tREFI without a REF, so a REF is also forced when 8 x tREFI have passed since the previous one.

The refresh unit counts the REFs of the current tREFI interval and of the two before it.
A span of 2 x tREFI that ends at a new REF lies within those three intervals, except for at most one cycle of the interval before them, which the rounding of the tREFI ticks to cycles can add and which can hold at most one REF.
A pull-in is allowed only while the three counts add up to 14 or less, so a span that ends at a pulled-in REF holds at most 14 + 1 + 1 = 16.
A due or forced REF is issued only at a credit of 0 or below, and the credit can rise by at most 8 plus the ticks of the span, so the REFs that are not pulled in add up to at most 11 in three intervals.
The rule is therefore kept, and it can hold a pull-in back for up to one tREFI more than it must.
The argument needs tRFC of at least 8 DRAM clocks, which every DDR3 device exceeds.

Read-modify-write and scrub
---------------------------

A partial write takes a merge entry, reads its line in a window of its own, merges its bytes into the corrected line and writes the line back with new check bits in a later window.
A scrub read takes a merge entry and its address when it is selected, so requests to that line wait behind it like any other.
The entry is freed without a write-back when the line decodes clean, and no scrub is issued without a free entry.
Without the entry a full write to the line, issued during the scrub read, would be overwritten by the scrub's corrected old line.

A beat that reads as uncorrectable and is not wholly overwritten is written back poisoned.
Its check byte is the encoding of the merged data with bits 0 and 1 inverted, which gives a syndrome of weight 2 for every data value.
A constant check byte would not do: the syndrome would then depend on the data, and about 16% of data values would read as clean or as a correctable single error.
An uncorrectable scrub read writes nothing back.

A write-back is sent to the DRAM straight from its merge entry, so the four staging buffers of the queue heads serve only fabric writes.
An entry that is being sent keeps its line until its data has left, and a link clear does not free it, because its window is already running.
MERGE_DEPTH sets the number of entries, from 2 to 6.
The default is 2, the value whose first synthesis came nearest the size target of about 30,000 cells.

Ordering model
--------------

The ordering and read-modify-write rules were model-checked in Murphi before their RTL was written.
Two models in ``model/`` cover the same rules at two levels.
``ordering_messages.m`` treats the units as exchanging messages with no timing, so read data can return after any number of other steps, and the scheduler may pick any eligible access.
``ordering_pipeline.m`` steps one scheduling window at a time with the fixed priority of the command-select loop (class heads, then write-backs, then scrub), the merge table, the address match against the class heads, read data returning into its entry a fixed three windows after selection, the merge and the write-back request.
``make model`` builds both with rumur and runs them on two threads.
It is not part of CI, and a run that takes more than 300 s fails.

Both models keep a reference copy of every line, updated atomically at the point where each request takes effect: a read or a full write when it is selected, a partial write when its write-back is selected.
Each write carries its own value, so a lost update shows as a difference between the DRAM and the reference.

Checks
~~~~~~

=================================  =========================================================================
check                              fails when
=================================  =========================================================================
no lost update                     a beat that holds good data differs from the reference or reads as uncorrectable
uncorrectable data stays flagged   a beat whose data was lost decodes as clean or correctable
one entry a line                   two merge entries hold the same line
class order                        a request takes effect while an older request of its class to the same line has not
read value                         a read returns a value other than the reference at its selection, or its error flag differs
unexpected read data               read data reaches a merge entry that is not waiting for it
work drains                        a state is reached from which the queues and the merge buffer can never all be empty
=================================  =========================================================================

The class order and read value checks are assertions at the point where a request takes effect.
When a workload has finished and the buffer is empty, the model checks that every request was performed and that the DRAM equals the reference, and then starts again from the reset state.
Work drains is a rumur liveness property and is the deadlock check, because the window rule of the pipeline model is always enabled.

Results
~~~~~~~

=====================  ===========================================  ==========  =======  ===========
model                  size                                         states      time     result
=====================  ===========================================  ==========  =======  ===========
ordering_messages      2 classes, 2 requests each, 2 lines, 2       4,731,857   118 s    no error
                       entries, 1 scrub, 1 bit error
ordering_pipeline      2 classes, 3 requests each, 1 line, 2        2,566,288   80 s     no error
                       entries, 1 scrub, 1 bit error, 3 windows
                       read latency
=====================  ===========================================  ==========  =======  ===========

Times are for two threads with rumur 2025.02.02 and the verifier compiled with ``-O2 -mcx16``.
Fields of idle entries and retired requests are undefined, so they do not multiply the states.

Decisions
~~~~~~~~~

The models fix these points, which the plan leaves open:

- A scrub entry is matched like a read-modify-write entry, and a scrub is not selected while its line is held by any entry. So no line is ever held by two entries.
- A merge entry is released when its write-back is selected, not when the write data has reached the DRAM. This is safe because the DRAM performs the commands of one line in the order in which they are selected.
- A scrub is selected only when no head or write-back can use the window.
  In the pipeline model a head never competes with a write-back, because its only line is held while the write-back waits. The message model lets any eligible access win.
- Read data that returns in a window changes the merge table for the selection of the next window. A merged line is therefore eligible for write-back in the window after its data arrives, and a line released by a clean scrub can be used one window later. There is no bypass from the read path into the select loop.
- A class head blocked by the address match blocks every later request of its class, including requests to other lines.
- A partial write is an update of the line at its write-back, so a read of the same class behind it must wait for the write-back to return the written data.

Left out
~~~~~~~~

Two classes stand for the four, because the rules between any pair of classes are the same and the priority between them only reorders windows.
The models use two byte lanes, each standing for a whole ECC beat, so a partial write either writes a beat completely or leaves it alone.
A beat that is partly written is poisoned in the same way as one that is not written, and is not modeled separately.
The models also leave out refresh windows, DRAM bank and rank timing, the write-line and return rings with their credits, resets, configuration copies, partial writes with no byte enable set, and more than one bit error in a workload.
An error is injected only into a line that no entry holds, because a write-back overwrites an error that appears after its read with good data.
MERGE_DEPTH is checked at 2 only.
The pipeline model has one line, because with two lines and two requests a class it explored 12.2 million states in 521 s.
Neither model reaches a state where the free-entry condition alone holds a scrub back, because with two entries and two lines a full buffer always holds the scrub's line as well.
One scrub falls due in each workload, at any time and on any line, instead of the scrub pointer walking through the lines.

Fault switches
~~~~~~~~~~~~~~

Each model has two switches that are ``true`` in the design.
``make model-faults`` sets each one to ``false`` in a copy under ``build/model/`` and fails unless each model then reports an error.

========================  =================================================  =================================
switch                    when false                                         first failing check
========================  =================================================  =================================
``match_scrub_entries``   the address match ignores scrub entries            one entry a line
``poison_uncorrectable``  an uncorrectable beat left alone by a partial      uncorrectable data stays flagged
                          write is written back with good check bits
========================  =================================================  =================================

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The models with both switches set found no error.
The cases below are the traces of the fault switches, turned into request sequences for the testbench.
X is one line, and beat 1 of X is the beat that no partial write in the case touches.

=====  ==========================================================================================================
case   request sequence and expected outcome
=====  ==========================================================================================================
M1     Inject a single-bit error into X. A scrub of X is selected. A full write to X of class 0 arrives during the scrub read.
       The write must not be issued until the scrub has written X back, and a later read of X returns the full write's data.
M2     A scrub of X is selected. A partial write to X of class 1 arrives during the scrub read.
       The partial write must wait until the scrub entry is released, and it never takes a second entry for X.
M3     A partial write to X of class 0 writes beat 0. Inject a double-bit error into beat 1 of X before its read.
       After the write-back, a read of X returns beat 0 with the new data and beat 1 flagged uncorrectable, and ERR_ADDR gives X with SOURCE 2.
M4     As M3, with a read of X of the same class queued behind the partial write.
       The read must be issued after the write-back and return the merged data with beat 1 flagged.
=====  ==========================================================================================================

M2 is the trace of ``match_scrub_entries``, and M3 that of ``poison_uncorrectable``.
M1 is the trace that the pipeline model gives for ``match_scrub_entries`` when the one-entry check is removed, and there the no lost update check fails.
M4 is not a model trace. It adds the class order rule to M3, which neither switch breaks.
M1 and M2 are the case of design review item R2, and M3 and M4 that of item R3.

Floorplan
---------

The core is sized from the first synthesis of each run: its area is the cell area without the buffers that the flow removes, plus the SRAM area, over 0.52.
Its width is the square root of 2.5 times that area, rounded to whole sites of 0.48 um, and its height is the rest, rounded to whole rows of 3.78 um.
The long side is south, on the PHY.
From north to south the bands are:

===============  ============  ===========================================================
band             height        contents
===============  ============  ===========================================================
fab strip        about 100 um  fabric and AHB logic, return readout, fab-side SRAM write registers
return row       137 um        three return SRAMs, flipped (FS) so that their pins face the fab strip
io corridor      80 um         both pass-through register stages
write-data row   137 um        three write-data SRAMs (N), pins facing south
read channel     130 um        ctl capture flops of the write-data and descriptor SRAMs
descriptor row   137 um        two descriptor SRAMs (FS) under the outer columns, pins facing the read channel
ctl region       the rest      scheduler, merge buffer, ECC and the DFI registers along the south edge
===============  ============  ===========================================================

Every SRAM has its signal pins on its bottom edge in the kit's view, so the orientation decides which band it faces.
Rows of three have end gaps of 160 um, and the inner gaps take the rest of the width.
Standard-cell rows stop 10 um from each macro, and a hard blockage widens that to 20 um on the pin edge.
That leaves 60.5 um of rows in the io corridor and 86.9 um in the read channel.

Each SRAM input has an antenna diode (sg13g2_antennanp) at the nearest free site beyond the 20 um band, and each gate that an SRAM output drives has one beside it.
The wire inside the macro counts toward the antenna ratio of these nets, but sign-off's antenna check sees the macro only through its LEF.
The LEF gives an input up to 16.4 um2 of Metal2 inside the macro on 0.2 um2 of gate, which is 41% of the kit's cumulative limit of 200 before any wire of the block.
The final GDS is therefore also checked with a stricter copy of the kit's antenna deck, in which a diode or a driver protects a gate only through the metals that join it.
That deck reads gate area and wire from the GDS and came out up to 2.5% above OpenROAD's check, which reads the gate area from the LEF, so after detailed routing every gate within 10% of a cumulative limit by OpenROAD's check also gets a diode beside it.
DFI pins are on the south edge, fab and AHB pins, scan and test on the north edge, and the io buses on the west and east edges between the write-data row and the return row.
Each clock and reset enters on the side of its source.

Power grid
----------

Signals use Metal2 to Metal5.
The grid has Metal1 rails and TopMetal1 vertical straps, 2.2 um wide at a 75.6 um pitch, which carry the block's power pins.
Each SRAM is crossed by Metal5 straps at a 20 um pitch, which join its VDD!, VDDARRAY! and VSS! stripes on Metal4 to TopMetal1.
TopMetal2 is left to the chip.

Clocks and scan
---------------

ctl_clk, fab_clk and io_clk run from a sg13g2_buf_16 beside their pins to their test muxes, and a trunk net with a single load whose end sees over 0.2 ns of slew at the slow corner gets another halfway, as io_clk's 1,300 um trunk from the west edge does.
scan_clk enters on the south edge beside ctl_clk and also starts with one buffer beside its pin, so that its trunk to the muxes is no longer than that of ctl_clk.
Each test mux is a single sg13g2_mux2_2 that synthesis keeps whole, and the three muxes stand side by side at the die center in the read channel.
A sg13g2_buf_16 beside each mux drives its tree.
The tree builder builds each tree below its mux from the slow library, with leaf clusters of 8 sinks at most, because of the kit's fanout limit of 8, and with buffers up to 500 um apart (300 um gave a later tree).

The trees are planned from the delay budget below, at the slow corner on global-route parasitics, so that routing leaves margin against the targets of 2.7 ns of insertion and 0.6 ns of skew.
The shift path is scan_clk's trunk, the delay cells on its side of the mux, the mux and the tree.

==========================================  ==========  ==========  ==========  ==================
part                                        ctl_clk     fab_clk     io_clk      scan_clk in shift
==========================================  ==========  ==========  ==========  ==================
trunk from the pin to the mux               0.20 ns     0.20 ns     0.55 ns     0.36 ns
delay cells on the scan_clk side            \           \           \           to the ctl_clk tree
test mux                                    0.40 ns     0.40 ns     0.35 ns     0.40 ns
tree driver and first split                 0.25 ns     0.25 ns     0.15 ns     as its domain
tree levels to the leaf buffer              1.30 ns     1.10 ns     0.80 ns     as its domain
late half of the register spread            0.15 ns     0.15 ns     0.05 ns     0.15 ns
planned insertion                           2.30 ns     2.10 ns     1.90 ns     2.50 ns at most
planned skew, SRAM clock pins included      0.45 ns     0.45 ns     0.20 ns     0.45 ns
==========================================  ==========  ==========  ==========  ==================

fab_clk and io_clk are matched to ctl_clk in shift by delay cells between scan_clk and their muxes, so that their functional trees do not carry the depth of the ctl_clk tree.
Each SRAM clock gate (sg13g2_slgcp_1, drive 1) is placed within about 30 um of its SRAM clock pin and drives nothing else, because the cell reaches 150 ps of slew at about 21 fF at the slow corner.
It is then moved onto the register-tree net whose arrival puts its SRAM clock pin at the mean register arrival of its domain, on a net that drives fewer than 8 pins, and a gate whose pin still arrives more than 0.06 ns early gets delay cells ahead of its clock input.
A late tap is weighed three times an early one, since only an early one can be mended so, and distance costs 1 ns per mm.
Every register more than 0.45 ns ahead of the latest register of its clock then gets a sg13g2_buf_4 ahead of it, in groups of up to 8 registers within 60 um, since one cell at the centroid of sinks far apart drove over 300 fF after routing.
The targets are measured by ``scripts/clock_tree_report.tcl`` at every corner and in both modes on extracted parasitics.

Clock nets are routed on the default rule.
A trial with a double-width, double-spacing rule on the trunks and upper tree levels (1,480 nets) ended global routing with 2 overflows on Metal5, where the io bus runs over the macro rows, and the router took the rule off the 6 nets that crossed the overflowed region (GRT-0273), the io_clk trunk among them, restarting its iterations for each.
The rule is therefore taken off before global routing.

Every flop is replaced by its scan twin after the floorplan, and the flops are stitched by location into 16 chains on scan_clk in the global-placement step: 12 in the ctl_clk domain, 3 in fab_clk and 1 in io_clk, so that no chain crosses trees.
No chain ends on the first stage of a synchronizer (``release_stage1`` or ``sync_stages[0]``).
A scan output is the chain's last flop gated by test_mode, so it stays 0 in functional mode.

Wires and repair
----------------

The flow estimates wires from layer RC fitted to the routed extraction at the slow corner, scaled by the extraction's own factors at typical (0.893) and fast (0.786), so that long nets are estimated at or above their extraction.
Repair holds every signal net to 0.75 ns of slew at the slow corner (the kit allows 2.5 ns), with margins of 20% on slew and capacitance, and puts a repeater on any net over 800 um.
Setup is repaired with 0.05 ns of margin over every failing endpoint, and hold with 0.05 ns at every corner.

The io pass-through nets are the exception.
Each is driven over its whole length, up to 2.7 mm, by one sg13g2_buf_16 (the input port buffer, or a buffer beside the output register), and these drivers and nets are kept out of repair.
Repeaters on them either crossed the SRAM rows or crowded the corridor, and both overflowed global routing (runs/io-1).
At the slow corner they reach their loads with up to about 1.1 ns of slew, within the kit's limit, and the io paths keep over 2 ns of slack.

Sizes
-----

=============================================  ==============================================================
figure                                         value
=============================================  ==============================================================
cells at synthesis, target                     about 30,000
cells without buffers, delay cells and ties    46,922 (99,853 with them)
cell area without buffers                      752,873 um2
flops                                          8,393
SRAM area                                      770,133 um2
starting utilization                           52%
=============================================  ==============================================================

The figures are those of the synthesis in signoff-13, and the block misses the size target by 56%.
The design is register-heavy, with 8,393 flops that take 55% of the cell area, more than half of them holding whole lines in the queue heads, the read path and the merge buffer (synth-1 lists the flops by unit).
The cells setting of the locked limits, 60,000, is the ceiling of sign-off's size check.

Revision 1.1
------------

Revision 1.1 changes two registers: a write to ERR_COUNT clears only the counts whose bytes it writes, and ID reads 0x4B44_0101, as *Keady-DMC interface*, section Error counts, gives.
The change is part of the RTL, and the design is built from it by the flow like every other part.

Release 1.1 is ECO 1 on the routed database of revision 1.0, with the change as patches in ``eco/`` and a stage that added 7 cells and routed 20 nets with every other wire held.
Its stage, patches and sign-off configuration (``signoff/keady_dmc_eco1.toml``) stay in the repository outside the build and CI, and run at commit 14956b1, where the RTL is that of revision 1.0.

==========================================================================  =============  ==============================================
release                                                                     commit         database
==========================================================================  =============  ==============================================
1.0                                                                         afef839        final database of the flow
1.1, built as ECO 1                                                         14956b1        flow variant eco1 on the database of 1.0
1.2, revision 1.1 with the read, bank, reset and count repairs              415ca32        final database of the flow
1.3, release 1.2 with scrub errors counted through a fab reset              1957323        final database of the flow
1.4, release 1.3 with the configuration copy taken between windows          8b1dc12        final database of the flow
1.5, release 1.4 with antenna diodes at the SRAM pins and near-limit gates  1afcec4        final database of the flow
==========================================================================  =============  ==============================================

Releases 1.2 to 1.5 keep the register map of revision 1.1, so their ID also reads 0x4B44_0101.
