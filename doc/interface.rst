Keady-DMC interface
===================

Keady-DMC connects the fabric of the SoC to one rank of DDR3-1066 x8 devices through a DFI 1:4 PHY.
The DRAM data bus is 40 bits wide: four data lanes and one lane of check bits.
This document gives everything that is visible at the ports and in the registers.
Times are in cycles of the named clock, and a DRAM clock (tCK) is a quarter of a ctl_clk cycle.

Clocks and resets
-----------------

======================  =====  ======================================================================
port                    dir    description
======================  =====  ======================================================================
``ctl_clk``             in     133.33 MHz from the PHY PLL, four DRAM clocks a cycle
``fab_clk``             in     100 MHz from the fabric PLL, asynchronous to ctl_clk
``io_clk``              in     80 MHz from the I/O subsystem, asynchronous to both
``scan_clk``            in     25 MHz scan shift clock
``ctl_rst_n``           in     ctl_clk domain reset, active low
``fab_rst_n``           in     fab_clk domain reset, active low
``io_rst_n``            in     io_clk domain reset, active low
``test_mode``           in     1 in scan shift and capture, 0 in functional mode
``scan_en``             in     1 while the chains shift
``scan_in[15:0]``       in     chain inputs
``scan_out[15:0]``      out    chain outputs, held at 0 in functional mode
======================  =====  ======================================================================

Each reset is asserted asynchronously and released synchronously to its own clock.
With test_mode at 1, every flop and SRAM of the three domains runs on scan_clk, and each reset input acts directly, without its synchronizer.
With scan_en also at 0 (capture), the block then works as in functional mode, with all three domains on that one clock.
With scan_en at 1 (shift), the SRAM clocks stop.
The resets are described in `Resets`_.

Fabric port
-----------

The fabric port is on fab_clk and has three valid/ready channels.
A transfer takes place on a rising edge of fab_clk where both valid and ready are 1.
Once valid is 1 it stays 1, with its payload unchanged, until the transfer.
Every request is for one 32-byte line, which moves as four 64-bit beats.

Request channel:

========================  =====  ================================================================
port                      dir    description
========================  =====  ================================================================
``fab_req_valid``         in     request valid
``fab_req_ready``         out    request accepted on this edge if valid
``fab_req_addr[31:0]``    in     byte address; bits 4:0 are ignored
``fab_req_id[7:0]``       in     returned with the read data
``fab_req_class[1:0]``    in     criticality class, 0 is the most critical
``fab_req_write``         in     1 for a write, 0 for a read
========================  =====  ================================================================

Write data channel:

========================  =====  ================================================================
port                      dir    description
========================  =====  ================================================================
``fab_wdata_valid``       in     beat valid
``fab_wdata_ready``       out    beat accepted on this edge if valid
``fab_wdata_data[63:0]``  in     beat data, byte n of the beat in bits 8n+7:8n
``fab_wdata_strb[7:0]``   in     byte enables of the beat
``fab_wdata_last``        in     1 on the fourth beat of a line
========================  =====  ================================================================

Read data channel:

========================  =====  ==========================================================================
port                      dir    description
========================  =====  ==========================================================================
``fab_rdata_valid``       out    beat valid
``fab_rdata_ready``       in     beat taken on this edge if valid
``fab_rdata_data[63:0]``  out    beat data
``fab_rdata_id[7:0]``     out    ID of the read request
``fab_rdata_last``        out    1 on the fourth beat
``fab_rdata_error``       out    1 when the beat holds an uncorrectable error, whose data is then not defined
========================  =====  ==========================================================================

``fab_irq`` (out) is the interrupt, high while any enabled interrupt status bit is set.

Write data
~~~~~~~~~~

Write data beats belong to write requests in the order in which the requests were accepted.
The first beat of a line is beat 0 (bytes 0 to 7), and the fourth carries ``fab_wdata_last``.
A beat is accepted only after the request that it belongs to, possibly on the same edge.
A beat with ``fab_wdata_last`` in the wrong place is taken as the fourth beat regardless of the flag, so the flag is only a check for the bridge.
A write whose 32 byte enables are all set is a full write.
Any other write, including one with no enable set, is a partial write, which is done as a read-modify-write.

Ordering
~~~~~~~~

Requests of one class are performed at the DRAM in the order in which they were accepted.
A partial write takes its place in its class with its read and updates its line at its write-back, in a later window.
Later requests of its class may be performed before that write-back, except a request to its line, which waits for it and holds back the requests of its class behind it.
Between classes the order is free, with one exception: a request to a line that has a read-modify-write or a scrub in progress waits until that line has been written back or released.
Read data is returned in the order in which the reads complete at the DRAM, which can differ from the request order across classes.
The four beats of one line are returned together, in order, and the ID is that of the request.
A read that follows a write to the same line in the same class returns the written data.
Across classes, a read and a write to the same line may be performed in either order.
A full and a partial write to the same line in different classes may also be performed in either order, but each is performed whole: the line is never left with bytes of a merge that was overtaken.

Flow control
~~~~~~~~~~~~

``fab_req_ready`` and ``fab_wdata_ready`` do not depend on valid, so each is set as if a transfer took place on every edge on which it is 1.
An accepted request is placed, with its descriptor and for a write its write line, in the cycle after its edge.
It is not placed while an older request waits, while its class has no free descriptor (64 per class) or, for a write, no free write line (16 per class), and, for a read, in a cycle in which the fourth beat of a write is written, because both use the write port of the descriptor SRAMs.
Up to two requests wait for placement, in order, and up to four accepted writes wait for their data.
``fab_req_ready`` is 0 in every second cycle while one request waits for placement or three writes wait for data, and it stays 0 while two requests or four writes wait.
A full class therefore also holds back the requests of other classes that follow it on the port.
While the heads of a class are not served, the port takes 69 reads of that class before ``fab_req_ready`` stays 0 (64 descriptors, 3 head registers and 2 requests waiting for placement), or 21 writes (16 write lines, 3 head registers, whose lines are staged as staging buffers come free, and 2 waiting).

``fab_wdata_ready`` is 1 while a placed write owes a beat, so the first beat of a write accepted on edge F is taken on edge F + 2 at the earliest.

A read is started at the DRAM only with a line free in the return ring of 64 lines, and at most 62 reads are started ahead of the read data channel.
Back-pressure on the read data channel therefore fills the ring and holds back reads, and with them the later requests of their classes, while the writes at the heads of other classes go on.
``fab_rdata_valid`` holds its beat until ``fab_rdata_ready`` is 1.

With the fabric always ready, the read data channel gives one beat a cycle.
A stream of one write and three reads, with each write's beats offered from the cycle after its request, takes 8 requests and 8 beats in 9 cycles while its classes have free descriptors and write lines.

Address map
~~~~~~~~~~~

=========  =====================================================
bits       use
=========  =====================================================
31         ignored, so the 2 GiB of DRAM appears twice
30:15      DRAM row (A15 to A0)
14:8       DRAM column bits 9:3
7:5        DRAM bank
4:0        byte within the line, ignored
=========  =====================================================

Consecutive lines rotate through all eight banks.
A line is one BL8 burst, and the column address of the burst is {addr[14:8], 3'b000}.

AHB-Lite register port
----------------------

The register port is an AHB-Lite slave on fab_clk.
It has no burst or protection inputs, because a register slave needs neither.

========================  =====  ================================================================
port                      dir    description
========================  =====  ================================================================
``ahb_hsel``              in     slave select
``ahb_haddr[11:0]``       in     byte address within the 4 KiB register space
``ahb_htrans[1:0]``       in     transfer type; IDLE and BUSY are ignored
``ahb_hwrite``            in     1 for a write
``ahb_hsize[2:0]``        in     transfer size, byte, halfword or word
``ahb_hready``            in     the previous transfer on the bus has ended
``ahb_hwdata[31:0]``      in     write data, in the data phase
``ahb_hrdata[31:0]``      out    read data
``ahb_hreadyout``         out    this slave ends the data phase
``ahb_hresp``             out    1 for an ERROR response
========================  =====  ================================================================

Transfers to a mapped register take no wait state.
A read returns the registers as the fab_clk edge that ends its address phase leaves them, so a read whose address phase is the data phase of a write sees that write.
A write of a byte or halfword changes only those bytes.
A transfer to an offset that is not in the table below, or a write to a read-only register, gets a two-cycle ERROR response and changes nothing.
``ahb_hreadyout`` is 1 while the slave is idle.

Registers
~~~~~~~~~

Fields not listed read as 0 and ignore writes.
A fab reset returns every register to its reset value except CTRL, TIMING0 to TIMING2, INIT and SCRUB.
These six return to theirs only on the fab_clk edge that follows an edge at which the fab reset and the ctl reset, which reaches the fab_clk domain through a two-flop synchronizer, were both in force.
That decision is taken by one flop, so that on each edge all six registers are cleared or none is, even where the fab reset falls just ahead of an edge.
Both resets held low together for the minimum length in `Resets`_ ensure this.

========  ===========  ====  =======================================================================
offset    name         type  fields (reset value)
========  ===========  ====  =======================================================================
0x000     ID           RO    31:0 identification, 0x4B44_0101 (0x4B44_0100 in revision 1.0)
0x004     CTRL         RW    0 START (0), 1 SCRUB_EN (0), 2 CTRLUPD_EN (0)
0x008     STATUS       RO    0 INIT_DONE, 1 CONFIG_BUSY, 12:8 REFRESH_CREDIT (two's complement), 16 PHY_UPDATE (1 while dfi_phyupd_ack is 1)
0x00C     TIMING0      RW    3:0 CL (7), 7:4 CWL (6), 11:8 TRCD (7), 15:12 TRP (7), 21:16 TRAS (20), 27:24 TRTP (4), 31:28 TWR (8)
0x010     TIMING1      RW    3:0 TWTR (4), 7:4 TRRD (4), 13:8 TFAW (20), 20:16 WINDOW (11)
0x014     TIMING2      RW    8:0 TRFC (139), 29:16 TREFI (4160)
0x018     INIT         RW    9:0 RESET_WAIT (105), 25:16 CKE_WAIT (261)
0x01C     SCRUB        RW    15:0 SCRUB_INTERVAL (4096)
0x020     SCRUB_ADDR   RO    30:5 line address of the next scrub read
0x024     ERR_COUNT    RW    15:0 CORRECTED, 31:16 UNCORRECTABLE (0), cleared by field, see `Error counts`_
0x028     ERR_ADDR     RO    30:5 line address of the last uncorrectable error, 1:0 SOURCE (1 read, 2 read-modify-write, 3 scrub)
0x02C     INT_STATUS   W1C   0 UNCORRECTABLE, 1 CORRECTED, 2 INIT_DONE
0x030     INT_ENABLE   RW    2:0 enables for INT_STATUS (0)
========  ===========  ====  =======================================================================

The TIMING fields are in DRAM clocks, the INIT fields in units of 256 ctl_clk cycles and SCRUB_INTERVAL in units of 16 ctl_clk cycles.
The defaults are those of DDR3-1066F with 4 Gb devices.

The controller applies each timing field as programmed and raises none to a DDR3 minimum, so every field must hold at least the device's own value.
It also needs these values:

=====================  ===================================================================
field                  values
=====================  ===================================================================
CL                     5 to 11, the latencies that MR0 codes with A2 at 0
CWL                    5 to 12, the latencies that MR2 codes
TRTP, TWTR, TRRD       4 or more, the DDR3 minimum
TRFC                   8 or more
TREFI                  at least B + max(WINDOW, TRFC) + 4, with B as given below
=====================  ===================================================================

The controller sets no further limit on TWR and the other fields, and TRCD 0 acts as 1.
A REF that falls due can wait B DRAM clocks for the bank of the window before it, the largest of WINDOW, max(TRCD + CWL + 4 + WR, TRAS) + TRP after a write and 3 + max(TRCD + TRTP, TRAS) + TRP after a read, with WR the write recovery in MR0.
Every ACT then waits TRFC after the REF, and the due REF is seen up to one ctl_clk cycle late.
Below the lowest TREFI a REF can therefore be held back past its interval, or an interval leaves no window for requests.
At the defaults B is 32 and the lowest TREFI is 175.

Error counts
~~~~~~~~~~~~

CORRECTED and UNCORRECTABLE count the errors of each kind since the last clear, and saturate at 0xFFFF.
A write to ERR_COUNT clears each count whose bytes it writes, and the value written is ignored:

==========================================  ===========  ===============
write                                       CORRECTED    UNCORRECTABLE
==========================================  ===========  ===============
byte at offset 0x024 or 0x025               cleared      unchanged
byte at offset 0x026 or 0x027               unchanged    cleared
halfword at offset 0x024                    cleared      unchanged
halfword at offset 0x026                    unchanged    cleared
word                                        cleared      cleared
==========================================  ===========  ===============

The clear takes effect on the fab_clk edge that ends the write's data phase.
Errors counted on that same edge still count, so a cleared count then holds the errors counted on that edge, not 0.
A count that the write does not clear runs on unchanged, errors of that edge included, and a saturated count stays at 0xFFFF until it is cleared.
A read that directly follows the write on the bus returns the counts as that edge left them.
Clearing a count changes neither ERR_ADDR nor INT_STATUS, and the interrupts are not affected.

A fab reset clears both counts, and they count again from the third or fourth rising edge of ctl_clk after fab_rst_n falls.
Errors found while fab_rst_n is low are therefore counted from that edge on, and each sets its INT_STATUS bit once the reset ends.

In revision 1.0 any write to ERR_COUNT cleared both counts, whatever its size, so software can tell the two revisions apart only by ID.

Configuration copy
~~~~~~~~~~~~~~~~~~

The ctl_clk logic works from its own copy of CTRL, TIMING0 to TIMING2, INIT and SCRUB.
After any write to one of these registers, and after either reset ends, the fab side sends a complete copy of all six to ctl_clk by request and acknowledge.
STATUS.CONFIG_BUSY is 1 from the write until the copy is acknowledged.
Writes made while a copy is on its way are sent in a further copy.
The ctl side takes a copy only between scheduling windows, so every window runs with one set of values.
New timing values therefore apply from the first window that starts after the copy arrives, except CL, CWL and TWR (see `DRAM initialization`_).
Timing counters already running finish with the values that loaded them.
While the ctl side sees a fab reset, it takes no copy and keeps the one that it has, and after the reset it takes only the copy sent after it.

The status registers (STATUS, SCRUB_ADDR, ERR_ADDR and the error counts) are snapshots of ctl_clk state, renewed about every 16 fab_clk cycles.
STATUS apart from CONFIG_BUSY, SCRUB_ADDR and ERR_ADDR read 0 from a fab reset until their first renewal.
After a ctl reset they show the ctl side's state from their first renewal, so ERR_ADDR reads 0 until an uncorrectable error is logged, while the error counts keep their values and count on.
Errors found after the last renewal before a ctl reset are not counted.

Interrupts
~~~~~~~~~~

INT_STATUS.UNCORRECTABLE and CORRECTED are set when a new error of that kind occurs, also while its count is saturated.
INIT_DONE is set when DRAM initialization ends.
A bit stays set until software writes 1 to it, and a bit set on the edge of that write stays set.

DRAM initialization
-------------------

After ctl_rst_n, the controller keeps ``dfi_reset_n`` and ``dfi_cke`` at 0 and issues no command.
It waits until its copy of the configuration has arrived with CTRL.START at 1, and then runs this sequence with the copied values:

#. ``dfi_init_start`` is set to 1 and held until ``dfi_init_complete`` is 1.
#. After RESET_WAIT x 256 ctl_clk cycles more, ``dfi_reset_n`` goes to 1.
#. After CKE_WAIT x 256 ctl_clk cycles, ``dfi_cke`` goes to 1.
#. After TRFC + 10 DRAM clocks (tXPR), MRS commands to MR2, MR3, MR1 and MR0 follow, 4 DRAM clocks apart (tMRD).
#. 12 DRAM clocks after MR0 (tMOD), ZQCL is issued.
#. 512 DRAM clocks later (tZQinit), initialization is done and STATUS.INIT_DONE rises.

The mode register values are:

=====  ==================================================================================
MR     value
=====  ==================================================================================
MR0    BL8 fixed, read burst sequential, CL as TIMING0.CL (A6:A4 = CL - 4, A2 = 0),
       DLL reset (A8), write recovery from TIMING0.TWR (A11:A9 = 1 to 7 for 5, 6, 7, 8, 10, 12 and 14, 0 for 16)
MR1    0x0004: DLL enabled, output driver RZQ/6, RTT_NOM RZQ/4
MR2    CWL as TIMING0.CWL (A5:A3 = CWL - 5), all else 0
MR3    0x0000
=====  ==================================================================================

Other values of TWR are rounded up to the next coded write recovery, up to 16, and the bank timing uses the rounded value.
Until the next initialization, the controller times reads, writes and the banks with the CL, CWL and write recovery written into MR0 and MR2.
A later change of TIMING0.CL, CWL or TWR therefore takes effect only at the next initialization, which a ctl reset starts.

CTRL.START is only read when initialization would start.
Clearing it later does not stop the DRAM, and a fab reset alone never repeats initialization.
Requests that arrive before initialization is done are queued and wait.

DFI
---

The DFI runs at a 1:4 frequency ratio.
Each ctl_clk cycle carries four phases, and phase p is the DRAM clock 4n + p of cycle n.
Bus fields for phase p lie at p times the field width.

Outputs:

============================  =========================================================================
port                          description
============================  =========================================================================
``dfi_address[63:0]``         16 address bits per phase
``dfi_bank[11:0]``            3 bank bits per phase
``dfi_ras_n[3:0]``            per phase
``dfi_cas_n[3:0]``            per phase
``dfi_we_n[3:0]``             per phase
``dfi_cs_n[3:0]``             per phase; 1 where the phase has no command
``dfi_cke[3:0]``              per phase
``dfi_odt[3:0]``              per phase
``dfi_reset_n[3:0]``          per phase
``dfi_wrdata_en[3:0]``        per phase
``dfi_wrdata[319:0]``         80 bits per phase: two DRAM beats of 40 bits, the first in the low half
``dfi_wrdata_mask[39:0]``     always 0, since every write to the DRAM is a whole line
``dfi_rddata_en[3:0]``        per phase
``dfi_init_start``            initialization request to the PHY
``dfi_ctrlupd_req``           controller-initiated update request
``dfi_phyupd_ack``            acknowledge of a PHY update request
============================  =========================================================================

Inputs:

============================  =========================================================================
port                          description
============================  =========================================================================
``dfi_rddata[319:0]``         80 bits per phase, laid out as the write data
``dfi_rddata_valid[3:0]``     per phase
``dfi_init_complete``         PHY initialization done
``dfi_ctrlupd_ack``           acknowledge of a controller update
``dfi_phyupd_req``            PHY update request
``dfi_phyupd_type[1:0]``      PHY update type, not used
============================  =========================================================================

Commands
~~~~~~~~

A phase carries one command, coded by ``cs_n``, ``ras_n``, ``cas_n`` and ``we_n`` as in DDR3.
The controller issues ACT, RD and WR with auto-precharge, REF, MRS and ZQCL, and never PRE or a command without auto-precharge.
For RD and WR, the address is {addr[14:8], 3'b000} on A9:A0, with A10 = 1 (auto-precharge) and A12 = 1, all other bits 0.

Write and read data
~~~~~~~~~~~~~~~~~~~

The data of a write command in DRAM clock t is driven with ``dfi_wrdata_en`` in DRAM clocks t + CWL to t + CWL + 3, one phase for each pair of beats (tphy_wrlat = CWL, tphy_wrdata = 0).
``dfi_odt`` is 1 from the write command to the last phase of its data.
For a read command in DRAM clock t, ``dfi_rddata_en`` is 1 in DRAM clocks t + CL to t + CL + 3 (trddata_en = CL).
The PHY returns each burst with ``dfi_rddata_valid`` in four consecutive phases, from 4 to 16 phases after its ``dfi_rddata_en`` (tphy_rdlat), and the latency may differ from one read to the next.
Bursts must come in the order of their reads and must not overlap.
The controller aligns the data by ``dfi_rddata_valid`` alone, also in a cycle that carries the last phases of one burst and the first phases of the next.

Each 40-bit DRAM beat holds 32 data bits in bits 31:0 and 8 check bits in bits 39:32.
Beat k of a line holds bytes 4k to 4k + 3 of the line.

Updates
~~~~~~~

When ``dfi_phyupd_req`` rises, the controller starts no new window except a forced REF, which may still be issued before ``dfi_phyupd_ack`` is set.
It waits until the last command's write data has been driven and its read data returned, and then sets ``dfi_phyupd_ack`` until the request falls.
Refresh that falls due meanwhile is postponed and counted in the refresh credit down to -8; an update must end before the credit would pass -8.
While CTRL.CTRLUPD_EN is 1, the controller sets ``dfi_ctrlupd_req`` after each REF command and holds it until ``dfi_ctrlupd_ack`` is 1 or tRFC has passed.

ECC
---

Each 32-bit DRAM beat carries an 8-bit SEC-DED code.
Check bit j is the XOR of the data bits i for which column i of the code has bit j set.
The columns are the 32 largest eight-bit values of weight 3 in decreasing order, from column 0 (0xE0, 0xD0, 0xC8, 0xC4, 0xC2, 0xC1, 0xB0, ...), so that every check bit is used.
On a read the syndrome is the stored check byte XOR the check byte of the data read.

================================  ================================================================
syndrome                          outcome
================================  ================================================================
0                                 clean
equal to data column i            data bit i is inverted, counted as corrected
one bit set                       check bit error, data used as read, counted as corrected
anything else                     uncorrectable
================================  ================================================================

A line with several beats in error is counted once, as uncorrectable if any beat is.
Each uncorrectable line also sets ERR_ADDR.

Read-modify-write and poison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partial write reads its line, corrects it, merges the enabled bytes and writes the whole line back with new check bits.
A beat that read as uncorrectable and whose four bytes are not all written by the merge is written back poisoned: its check byte is that of the merged data with bits 0 and 1 inverted.
Any later read of that beat therefore sees a syndrome of weight 2 and reports it uncorrectable, whatever the data.
A beat whose four bytes are all written gets a normal check byte.

Scrub
~~~~~

While CTRL.SCRUB_EN is 1, a scrub read falls due every SCRUB_INTERVAL x 16 ctl_clk cycles.
At most one scrub read is due at a time, and SCRUB_INTERVAL 0 makes one due in every cycle.
A due scrub read is issued in a window that no request, write-back or refresh needs.
Scrub reads walk through the lines in address order from 0, and SCRUB_ADDR gives the next line.
A scrub of a clean line writes nothing.
A scrub that finds a correctable error writes the corrected line back.
A scrub that finds an uncorrectable beat writes nothing back, counts the error and logs the line in ERR_ADDR with SOURCE 3.
A scrub read in flight at a fab reset still counts its error and logs an uncorrectable line, though the reset may discard the write-back of a corrected one.

Refresh
-------

A REF falls due every TREFI DRAM clocks.
The tREFI count starts, with the credit at 0, when initialization ends.
The controller keeps a refresh credit from -8 to +8, which STATUS shows.
Each REF raises the credit by one, and each TREFI lowers it by one.
A due REF is postponed while requests are eligible, and the credit falls.
At -8 a REF is forced before any other window.
In windows that no request needs, a REF is pulled in while the credit is below +8.
A pull-in is held back while it would make more than 16 REF commands in any span of 2 x TREFI.
A REF is also forced when 8 x TREFI have passed since the previous REF, so that no two REF commands are more than 9 x TREFI apart.
No command follows a REF within TRFC.

Resets
------

Each clock domain has its own reset.
The state of the link between fab_clk and ctl_clk (descriptor, write-line and return rings, their pointers, the queue heads, the read-modify-write entries and the fabric port's flow control) is cleared by either reset.
The other domain's reset reaches a domain through a two-flop synchronizer, so that its logic first stops and is then cleared on its own clock edges.

========================  =====================================================================================================
reset alone               effect
========================  =====================================================================================================
``ctl_rst_n``             The ctl_clk logic returns to its reset state, and DRAM initialization runs again once the configuration copy arrives.
                          ``dfi_reset_n`` and ``dfi_cke`` go to 0 at once, so the DRAM contents are lost.
                          From the fourth or fifth rising edge of fab_clk after ctl_rst_n falls, the request and write data channels accept nothing.
                          Every request accepted before that edge and not yet answered is discarded.
                          The bridge must drop the write beats still owed to discarded writes, because the port takes the next beat that it accepts as the first beat of the next write.
                          A read is still returned, complete and correct, if the readout of its line from the return SRAMs begins before the third or fourth rising edge of fab_clk after ctl_rst_n falls.
                          A readout begins three edges before the line's first beat can be valid, and every other discarded read gets no data.
                          The registers keep their values, and a new configuration copy is sent after the reset.
``fab_rst_n``             The fab_clk logic returns to its reset state, and so do the registers except CTRL, TIMING0 to TIMING2, INIT and SCRUB.
                          These keep their values, and the configuration copy sent after the reset carries them, so the controller keeps the timing that it runs with.
                          The fabric port accepts nothing while fab_rst_n is 0.
                          From the third or fourth rising edge of ctl_clk after fab_rst_n falls, no window is chosen for a queued request.
                          Queued requests and write-backs are discarded, and read data still arriving for discarded reads is dropped.
                          Windows already started finish at the DRAM, and refresh continues.
``io_rst_n``              The pass-through registers are cleared to 0. Nothing else is affected.
========================  =====================================================================================================

No port accepts a transfer while its own domain's logic is in reset, or from the edges given above for the other domain's reset.
After a reset ends, the fabric port accepts again once both domains have left reset and the link has been cleared, at most 8 fab_clk cycles after the later release.
The register port takes every transfer whose address phase ends on the fourth rising edge of fab_clk after fab_rst_n rises, or later, and a ctl reset alone does not stop it.
The first request after that point is served normally.

Each reset must be held low for at least 100 ns, which covers the synchronizer and the two clearing edges of the other domain at its slowest clock.
At power-up, ctl_rst_n and fab_rst_n must be held low together for at least 100 ns before either is released, because CTRL, TIMING0 to TIMING2, INIT and SCRUB take their reset values only while both resets are in force.
io_rst_n must be held low for at least 50 ns.

I/O pass-through
----------------

The pass-through is on io_clk and touches nothing else in the block.

============================  =====  ===============================================================
port                          dir    description
============================  =====  ===============================================================
``io_to_l2_in[147:0]``        in     from the I/O subsystem, west edge
``io_to_l2_out[147:0]``       out    to the L2 cache, east edge, one io_clk cycle later
``l2_to_io_in[147:0]``        in     from the L2 cache, east edge
``l2_to_io_out[147:0]``       out    to the I/O subsystem, west edge, one io_clk cycle later
============================  =====  ===============================================================

Latency without contention
--------------------------

From the edge on which a descriptor enters its queue head to the first DFI command of its window is at most 5 ctl_clk cycles, for reads and writes alike.
From the ctl_clk edge that captures the first valid DFI read phase to the edge that writes the first corrected word into a return SRAM is at most 5 ctl_clk cycles.

Neither edge is visible at the ports, so the crossings around them have fixed depths, which hold exactly in simulation, where a synchronizer never goes metastable:

- A read request accepted on fab_clk edge F is published to ctl_clk on edge F + 1.
  A write is published on the edge after its last beat is accepted.
- The published descriptor is taken by the first synchronizer flop on the first ctl_clk edge after publication (C).
  With its class head free and no other descriptor of the class waiting, it enters the head register on edge C + 6.
- The first DFI command of its window is driven from the DFI output registers after edge C + 6 + N, where N is the head-to-command latency.
- A read line whose first corrected word is written into the return SRAMs on ctl_clk edge W is published to fab_clk on edge W + 2, with its third word.
- The first fab_clk edge after that takes it into the first synchronizer flop (S), and ``fab_rdata_valid`` rises after edge S + 6 when the read data channel is idle.

A testbench finds the head entry from the port as C + 6, and the return write W as two ctl_clk edges before the last ctl_clk edge ahead of S.
W is exact only when one ctl_clk edge falls between fab_clk edges S - 1 and S, so a read figure is taken only from such samples.
