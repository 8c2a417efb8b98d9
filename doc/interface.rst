Itri-AMF interface
==================

Itri-AMF takes eight sample streams from the front end, stores them as 256-bit rows in an on-chip FIFO, writes the rows into a ring buffer in DDR over a 256-bit AXI4 manager port, and reads them back for three consumers on 256-bit AXI4-Stream outputs. You program it over a byte-wide register ring. This page gives everything that is seen at the ports and registers. The plan (doc/plan.rst) gives the floorplan, clocks and budgets.

The top module is ``amf`` with one parameter, ``SEG_ENTRIES`` (trigger table entries, 8 to 24, default 8). All ports are active high unless the name ends in ``_n``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===================================================================
Port           Dir   Width Description
============== ===== ===== ===================================================================
clk            in    1     Core clock, 83.3 MHz (12.0 ns), the DDR controller's user clock
rst_n          in    1     Core reset and the AXI interface reset (ARESETn), active low
ring_clk       in    1     Register ring clock, 25 MHz, asynchronous to ``clk``
ring_rst_n     in    1     Register ring reset, active low
scan_en        in    1     Scan shift enable, 0 in functional mode
test_mode      in    1     Test mode, 0 in functional mode; 1 bypasses the reset synchronizers
scan_in        in    16    Scan chain inputs
scan_out       out   16    Scan chain outputs, 0 while ``scan_en`` is 0
============== ===== ===== ===================================================================

Acquisition (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===================================================================
Port           Dir   Width Description
============== ===== ===== ===================================================================
acq_valid      in    8     Bit i qualifies lane i's word in this cycle
acq_data       in    256   Lane i at bits 32i+31:32i; sample 0 in bits 15:0 of the lane word
acq_mark       in    16    Bit 2i+s marks sample s of lane i; read only where ``acq_valid[i]`` is 1
============== ===== ===== ===================================================================

The streams are valid-only. There is no ready, and the block never stalls them. Each lane delivers at most one word every second cycle on average, and may deliver words in consecutive cycles.

Each 16-bit sample container holds a 12-bit two's complement sample in bits 11:0. The block stores bits 14:0 of each container unchanged and replaces bit 15 with the container's mark.

AXI4 manager (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===================================================================
Port           Dir   Width Description
============== ===== ===== ===================================================================
m_axi_awid     out   2     Always 0
m_axi_awaddr   out   32    Byte address of the first row
m_axi_awlen    out   8     Beats less one, 0 to 15
m_axi_awsize   out   3     Always 5 (32 bytes)
m_axi_awburst  out   2     Always 1 (INCR)
m_axi_awvalid  out   1
m_axi_awready  in    1
m_axi_wdata    out   256   One FIFO row
m_axi_wstrb    out   32    Always all ones
m_axi_wlast    out   1
m_axi_wvalid   out   1
m_axi_wready   in    1
m_axi_bid      in    2     Not examined
m_axi_bresp    in    2     Any value but OKAY sets ``STATUS.AXI_ERROR``
m_axi_bvalid   in    1
m_axi_bready   out   1     1 whenever the core is out of reset
m_axi_arid     out   2     1 for ``meas``, 2 for ``host``, 3 for ``disp``
m_axi_araddr   out   32    Byte address of the first row
m_axi_arlen    out   8     Beats less one, 0 to 7
m_axi_arsize   out   3     Always 5
m_axi_arburst  out   2     Always 1
m_axi_arvalid  out   1
m_axi_arready  in    1
m_axi_rid      in    2     Steers each beat to its reader
m_axi_rdata    in    256
m_axi_rresp    in    2     Any value but OKAY sets ``STATUS.AXI_ERROR``; the data is used as it is
m_axi_rlast    in    1     Not needed; each reader counts its own beats
m_axi_rvalid   in    1
m_axi_rready   out   1     1 whenever the core is out of reset
============== ===== ===== ===================================================================

The optional AXI4 signals (lock, cache, prot, qos, region, user) are not ports. The controller must use its defaults for them.

Output streams (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three streams has the ports below, with the prefix ``meas_`` (segment reader to the measurement engine), ``host_`` (segment reader to host DMA) or ``disp_`` (display decimator).

============== ===== ===== ===================================================================
Port           Dir   Width Description
============== ===== ===== ===================================================================
PREFIX_tdata   out   256
PREFIX_tkeep   out   32    Valid bytes; bit k covers byte k (bits 8k+7:8k)
PREFIX_tlast   out   1     Ends a window, a span or an error record
PREFIX_tuser   out   32    See the stream formats below; constant across a window except CUT
PREFIX_tvalid  out   1
PREFIX_tready  in    1
============== ===== ===== ===================================================================

Register ring (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===================================================================
Port           Dir   Width Description
============== ===== ===== ===================================================================
ring_in_valid  in    1     Qualifies ``ring_in_data``
ring_in_data   in    8
ring_out_valid out   1
ring_out_data  out   8
============== ===== ===== ===================================================================

All ring ports are in the ``ring_clk`` domain, and all other signal ports are in the ``clk`` domain.

Register ring
-------------

Frames
~~~~~~

The ring carries frames of six bytes, sent in consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. A frame starts at the first valid byte after a cycle with ``ring_in_valid`` low, so frames must be separated by at least one idle cycle.

==== ================================================================================
Byte Content
==== ================================================================================
0    Command: bit 7 is 1 for a read and 0 for a write, bit 6 is the done flag, bits 5:0 are the node address
1    Register address
2    Data bits 7:0
3    Data bits 15:8
4    Data bits 23:16
5    Data bits 31:24
==== ================================================================================

The node passes every byte on with one ``ring_clk`` cycle of delay, so ``ring_out_valid`` and ``ring_out_data`` equal ``ring_in_valid`` and ``ring_in_data`` of the cycle before, except for the changes below. The block's node address is 1 (parameter ``RING_ADDRESS``).

A frame whose node address is the block's and whose done flag is 0 is acted on:

* The done flag is set in byte 0 as it passes.
* A read replaces bytes 2 to 5 with the register's value. An address that holds no register reads 0.
* A write takes bytes 2 to 5 into the register when byte 5 passes. The frame goes on unchanged except for the done flag. Writes to read-only or unused addresses are ignored.

A frame that is addressed elsewhere, or whose done flag is already 1, passes unchanged. A write frame that ends early (``ring_in_valid`` falls before byte 5) writes nothing. The node learns of the short frame only when it ends, so the done flag and any read data that have already passed are left as they were sent. Bytes after the sixth, up to the next idle cycle, pass unchanged.

Control registers
~~~~~~~~~~~~~~~~~

Control registers live in the ``ring_clk`` domain and read back what was written, with unused bits as 0. Each write is sent to the core as described under Register transfer. The core takes ``RING_BASE``, ``RING_ROWS``, ``LANE_DELAY`` and the trigger lane at each start of acquisition, and the window counts at each trigger, and DISP_SEQ, DISP_OFFSET, DISP_COLUMNS and DISP_ROWS at each DISP_START. The other fields act as soon as they reach the core.

======= ================= ======== ================================================================================================
Address Name              Reset    Fields
======= ================= ======== ================================================================================================
0x00    ID                         Read only, 0x414D4601
0x01    CONTROL           0        Bit 0 RUN: 1 runs acquisition, 0 stops it. Bit 1 DISP_START and bit 2 CLEAR are actions: writing 1 acts once, and they read 0
0x02    LANE_DELAY        0        Bits 3i+2:3i, lane i's lag behind the trigger lane in ``clk`` cycles, 0 to 7. The trigger lane's own field is not used
0x03    TRIGGER           0x400    Bits 2:0 trigger lane. Bits 11:8 SKEW_LIMIT in words, 1 to 15 (0 is taken as 1)
0x04    WATERMARK         256      Bits 8:0, FIFO fill level in rows above which the drain has priority, 16 to 448 (values outside are clamped)
0x05    RING_BASE         0        Bits 31:9, byte address of the DDR ring, 512-byte aligned
0x06    RING_ROWS         1024     Bits 23:4, ring size in rows, a multiple of 16, 64 or more (smaller values are taken as 64). RING_BASE + 32 RING_ROWS must not exceed 2^32
0x07    PRE_ROWS          0        Bits 15:0, rows before the trigger row in a window
0x08    POST_ROWS         0        Bits 15:0, rows after the trigger row in a window
0x09    READ_MASK         0        Bits 7:0 ``meas`` channel mask, bits 15:8 ``host`` channel mask. A reader with mask 0 is disabled
0x0A    BURST_LIMIT       0x888    Bits 3:0 ``meas``, 7:4 ``host``, 11:8 ``disp``: largest read burst in beats, 1 to 8 (0 is taken as 1, above 8 as 8)
0x0B    FLUSH_TIMEOUT     256      Bits 15:0, ``clk`` cycles without a new complete row before a partial group is written (0 is taken as 1)
0x0C    DISP_SEQ          0        Bits 7:0, sequence number of the trigger that the display span refers to
0x0D    DISP_OFFSET       0        Bits 31:0, signed row offset of the span's first row from that trigger row
0x0E    DISP_COLUMNS      0        Bits 15:0, columns in the span. 0 sends no column; a DISP_SEQ without an entry still gives the error record
0x0F    DISP_ROWS         1        Bits 15:0, rows per column (0 is taken as 1)
======= ================= ======== ================================================================================================

Status registers
~~~~~~~~~~~~~~~~

Status registers are read only. A read returns a snapshot of the core's value taken at most 24 ``ring_clk`` cycles before the read frame's byte 2 passes the node. While the core is in reset the snapshots hold their last values.

======= ================= ================================================================================================
Address Name              Fields
======= ================= ================================================================================================
0x10    STATUS            Bit 0 RUNNING, which is 1 from the moment the core takes a start, before the start word, until the stop. Bit 1 LANE_FAULT, bit 2 OVERFLOW, bit 3 TRIGGER_DROPPED, bit 4 DISP_ERROR, bit 6 AXI_ERROR (sticky until CLEAR, a start or a core reset). Bit 5 STOPPING. Bits 12:8 table entries in use
0x11    WRITE_ROW         Rows of the current acquisition that are complete in the FIFO
0x12    ACK_ROW           Rows of the current acquisition acknowledged in DDR
0x13    OVERFLOW_ROWS     Words refused on every lane since the start (one count for each refused row index)
0x14    DROPPED_TRIGGERS  Triggers dropped since the start because the table was full
0x15    LAST_SEQ          Bits 7:0, sequence number of the last recorded trigger. Bit 8 is 1 once any trigger has been recorded since the core reset
0x16    FILL              Bits 9:0, FIFO fill level in rows
======= ================= ================================================================================================

Register transfer
~~~~~~~~~~~~~~~~~

The control registers reach the core as one held bus with a toggle, and the actions go with the write that carries them. A write reaches the core within 4 ``ring_clk`` cycles plus 8 ``clk`` cycles after byte 5 of its frame passes the node. Writes in quick succession may reach the core together, and the core then sees only the last value of each register. Each action reaches the core exactly once.

The core takes a transfer only after the ring reset, as seen in ``clk``, has been inactive for three further ``clk`` cycles. A transfer that meets an asserted ring reset within that time is discarded, and the core keeps its values.

Acquisition
-----------

Start and rows
~~~~~~~~~~~~~~

When the core sees RUN become 1, acquisition starts at the next word of the trigger lane (the start word). Lane i then begins with its first word at or after the start word's cycle plus ``LANE_DELAY`` of lane i. The trigger lane begins with the start word. From there, the n-th word of every lane since its beginning belongs to word index n, and the words of one index that are stored form one row.

Rows are numbered from 0 at each start, in the order they are stored. Row r is written to ring slot r mod RING_ROWS, at byte address RING_BASE + 32 (r mod RING_ROWS). Lane i fills bytes 4i+3:4i of the row, so the row's 256 bits are laid out as ``acq_data``.

Row numbers are 32 bits wide. All comparisons between row numbers use their difference modulo 2^32.

The latency from a word at the pins to its write into the FIFO is at most 4 ``clk`` cycles.

A start is held while the previous acquisition is still stopping or the decimator is busy. RUN written 0 while a start is held cancels the start, and nothing is cleared. A start clears the sticky status bits, the counters and the trigger table.

Marks and triggers
~~~~~~~~~~~~~~~~~~

``acq_mark[2i+s]`` is stored as bit 15 of sample s of lane i's word. A mark on a word of the trigger lane in a stored row records a trigger: a table entry with the row number, the marked sample (0 if both are marked), PRE_ROWS and POST_ROWS as they are then, and the next sequence number. A trigger is recorded when its row is complete. Sequence numbers count recorded triggers modulo 256 from 0 after a core reset, and carry on across starts.

The table has ``SEG_ENTRIES`` entries. A trigger that finds every entry in use is dropped, counted in DROPPED_TRIGGERS and flagged in STATUS.TRIGGER_DROPPED. Triggers in one row of the trigger lane count once.

Overflow and lane faults
~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 512 rows. A row's place is taken from the first word of its index to arrive on any lane. If the FIFO has no free row then, the whole word index is refused: every lane drops its word of that index, OVERFLOW_ROWS counts one, and STATUS.OVERFLOW is set. Row numbers count stored rows only, so a refused index takes no row number.

When the word indexes of two lanes differ by more than SKEW_LIMIT, STATUS.LANE_FAULT is set and acquisition stops as below. Indexes are compared as they stand in each cycle, so SKEW_LIMIT must also cover the words that a lane receives during its LANE_DELAY.

Stop
~~~~

Acquisition stops when the core sees RUN become 0 or when a lane fault occurs. The last complete row is then the highest row that every lane has written. Words beyond it are discarded. The drain writes the remaining rows up to it, as a shorter burst where the group is partial, and every open window and span is clamped to end at it. STATUS.STOPPING stays 1 until every row up to the last complete row is acknowledged, every table entry is closed and the decimator is free. Words that arrive after the stop are not stored.

DDR writes
----------

The drain writes rows in order, in bursts of 16 rows (512 bytes) at 512-byte aligned addresses, so that no burst crosses a 4 KB page or the ring's end. When no new row has become complete for FLUSH_TIMEOUT cycles, or at a stop, the drain writes the complete rows of an unfinished group as a shorter burst. The rest of that group follows later as another burst inside the same 512-byte block. Write bursts carry AWID 0 and complete in order, and each B response acknowledges its burst's rows (ACK_ROW). At most eight write bursts wait for their B response, so one row every two cycles is sustained, at every WATERMARK, while each B comes within 208 cycles of its burst's last W beat on a port whose one data path sends R beats ahead of waiting W beats, and within 232 cycles on a port that takes each W beat as it is offered. The 24 cycles between the two are the R beats that may be outstanding when FILL rises above WATERMARK, at most 8 for each reader, which can all go ahead of one burst's W beats; above WATERMARK no read is granted.

The AW for a slot is held while a read of the same slot is outstanding, so that a read never races the write that overwrites its slot. Row r is readable while its write has been acknowledged and no AW for row r + RING_ROWS has been issued.

Arbitration
-----------

At most one address (AW or AR) is granted in a cycle. While the FIFO fill level is above WATERMARK the drain wins every grant. At or below it, the reader with the largest backlog (rows left in its current window or span) wins, with ties to ``meas``, then ``host``, then ``disp``. The drain wins when no reader asks, and also when it holds a complete group that a waiting reader needs.

Each reader asks with one registered request size: the least of its backlog, its burst limit, its free return buffer, the rows before ACK_ROW, the rows to the next 4 KB boundary and the rows to the ring's end. A grant clears the winner's request until it is computed again, and a drain grant clears any request for a slot that its burst overwrites.

Each reader has a return buffer of 8 beats and requests a burst only when the buffer has room for all of it. RREADY and BREADY are 1 whenever the core is out of reset, and R beats may interleave between IDs.

The requests and the drain's next AW are registers, loaded at every edge from registered pointers, so a grant reaches them one cycle late. Two clears therefore act on the value being loaded in the cycle of a grant:

* In the cycle of a drain grant, a reader's request being loaded is cleared when it covers a slot that the AW overwrites.
* In the cycle of a reader grant, the drain's request being loaded is cleared when it covers a slot of the granted read.

An outstanding read holds the slots from the first row of its reader's oldest outstanding read up to the reader's next row to request, until the last beat of that read is taken. An AW counts as issued, for the test of an overwritten row, from its grant. A row whose slot is overwritten before its own B response has arrived is lost at once. A reader tests only its next row to request, because AWs are issued in row order. The drain does not wait for the B response of one lap before it issues the AW of the next lap for the same slot, because writes with one AWID complete in order.

These rules were model-checked (doc/ordering_model.rst).

Segment readers
---------------

Windows
~~~~~~~

A trigger entry's window runs from row T - PRE to row T + POST, where T is the trigger row and PRE and POST are the counts recorded with it. A window never starts before row 0 of the current acquisition: a PRE larger than T is cut to T, and tuser reports the count used and sets PRE_CUT.

Each segment reader takes entries oldest first and sends each window once, as one packet ending in ``tlast``. ``meas`` and ``host`` read the same entries independently, each at its own pace.

Compaction
~~~~~~~~~~

A reader's mask (READ_MASK) selects channels. For each row of the window, the reader takes the 32-bit words of the enabled lanes in lane order, and packs the words of consecutive rows into beats, eight words to a beat. Word k of a beat is in ``tdata`` bits 32k+31:32k. ``tkeep`` is all ones except on the last beat of a window, where it marks the words it holds (four bytes a word, from byte 0). A window of W rows with m enabled channels sends ceil(mW / 8) beats. The reader takes a mask change at the start of its next window.

Cut windows
~~~~~~~~~~~

A reader ends a window early when its next row to request is no longer readable: overwritten (an AW for that row one lap later has been issued) or beyond the last complete row of a stopped acquisition. Since rows compare modulo 2^32, a next row 2^31 - RING_ROWS or more rows after the rows that the drain has issued counts as overwritten. It sends all words of the rows it has requested, after every read already granted has returned, and sets CUT on the beat that carries ``tlast``. CUT is 0 on the window's other beats, since the cut is known only at the end. The beat with ``tlast`` then carries the last words, or has ``tkeep`` all zero if no word is left to send.

Freeing entries
~~~~~~~~~~~~~~~

An entry is freed when ``meas`` and ``host`` have both closed it, in full or cut. A disabled reader counts as having closed every entry. The decimator never holds an entry.

tuser of ``meas`` and ``host``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== =====================================================================
Bits  Field
===== =====================================================================
4:0   Table entry index
5     CUT, the window was ended early
6     PRE_CUT, the window's start was clamped to row 0
7     Marked sample of the trigger word (0 or 1)
15:8  Trigger sequence number
31:16 Rows before the trigger row that the window holds (PRE, or T when cut)
===== =====================================================================

Display decimator
-----------------

Writing CONTROL.DISP_START starts a span. The decimator finds the table entry whose sequence number is DISP_SEQ. If there is none, it sends one beat with ``tkeep`` all zero, ``tlast`` and ERROR, and sets STATUS.DISP_ERROR. Otherwise it copies the trigger row T and reads DISP_COLUMNS columns of DISP_ROWS rows each from row T + DISP_OFFSET. A start below row 0 is clamped to row 0 and sets START_CUT.

For each column it sends one beat. Channel c fills bits 32c+31:32c, with the minimum of the column's samples in bits 32c+15:32c and the maximum in bits 32c+31:32c+16, each a 12-bit sample sign-extended to 16 bits. Both samples of every word count. ``tkeep`` is all ones, and the last column carries ``tlast``.

The decimator ends a span early under the same rule as a segment reader: it sends the columns that are complete, then one beat with ``tkeep`` all zero, ``tlast`` and CUT. The decimator's reads follow the same burst rules and requests as a segment reader's.

===== =====================================================================
Bits  Field
===== =====================================================================
7:0   DISP_SEQ of the span
8     ERROR, no entry with that sequence number
9     CUT, the span was ended early
10    START_CUT, the span's start was clamped to row 0
15:11 0
31:16 Column index of this beat, from 0 (0 on a CUT or ERROR beat)
===== =====================================================================

The decimator sends one span at a time. It is busy from the DISP_START that it takes until it has passed the span's last beat, or its error record, to the stream's two output registers. A DISP_START that reaches the core while the decimator is busy is ignored. One that reaches it later starts the next span at once, even while ``disp_tready`` is low and beats of the previous span still wait at the pins. The next span's beats follow them in order, and no beat of either span is lost, repeated or changed.

Seen at the pins, the decimator is free as soon as they hold the span's last beat. It is busy while they hold no beat before the span has ended, and while two or more beats of the span follow the one that they hold. When exactly one beat follows, a DISP_START is taken only if that beat has already been passed to the output registers. Wait for ``tlast`` at the pins before you send a DISP_START that must be taken.

Requests that meet
------------------

================================================ ===========================================================================================
Case                                             Outcome
================================================ ===========================================================================================
Lane write and drain read of one FIFO row        The drain reads only complete rows, so it never reads a row that a lane is writing
AW and an outstanding AR on one ring slot         The AW waits until the read's last beat has returned
AR for a row whose slot is being overwritten     Not issued: the row is not readable once the overwriting AW is granted, and the drain grant clears the request
Two readers on one table entry                   Both read it independently; the entry is freed when both have closed it
Trigger on a full table                           Dropped and counted
Register write against the core's update          The core takes whole transfers; writes that meet in one transfer give the last value of each register
Two grants in one cycle                           Never; one address a cycle
Reset of either domain during a transfer          See Resets
================================================ ===========================================================================================

Resets
------

Both resets assert asynchronously and release through a two-flop synchronizer in their own clock. With ``test_mode`` at 1 the synchronizers pass the reset pin straight through.

=========== ============================== ========================================================================================================
Reset       Minimum length                 Effect of this reset alone
=========== ============================== ========================================================================================================
rst_n       16 ``clk`` and 6 ``ring_clk``  Clears the core: FIFO, drain, port, arbiter, table, readers, decimator and status. Every AXI and stream VALID and READY is 0 from the assertion until after release. The ring keeps forwarding and answering, and keeps its control registers, which are sent to the core again after release. Status reads return the last snapshot until then
ring_rst_n  6 ``ring_clk`` and 16 ``clk``  Clears the ring node and the control registers. Nothing is forwarded (``ring_out_valid`` is 0) and bytes are dropped until the node is out of reset. Acquisition goes on with the values the core holds. After release the node reloads its control registers from the core's values before it sends any update
=========== ============================== ========================================================================================================

The lengths are long enough for every handshake between the two clocks to clear. The node's reset ends two ``ring_clk`` cycles after ``ring_rst_n`` rises, and the core's two ``clk`` cycles after ``rst_n`` rises. A ring frame whose first byte came while the node was in reset is dropped whole, and the first frame after that is handled normally. In the first cycle after the core's reset ends, every port may transfer.

After a ring reset alone, the reload does not overwrite a register that has been written since the reset ended, and no update reaches the core until the reload has ended. If the core is in reset, or enters it before the reload ends, the reload is cancelled and the ring's values are sent to the core once its reset ends. When both resets are released in either order, the core therefore runs on the ring's register values.

Sample data in DDR and on the streams
-------------------------------------

Every row in DDR and every word on the ``meas`` and ``host`` streams holds the lane words exactly as they came, with bit 15 of each container replaced by its mark. Words are never lost or duplicated between a stored row and its place in DDR, and never shift between lanes.
