DDR ordering models
===================

The drain's writes and the segment readers' reads share one AXI4 port, and the DDR controller may perform an AR before or after an AW that it accepted earlier. The ordering rules of the Itri-AMF interface (sections DDR writes, Arbitration and Segment readers) keep a reader from returning a row that a later lap has overwritten, and keep every window moving to its end. Two Murphi models check these rules at the smallest sizes at which reads and writes meet on one ring slot:

* ``models/ddr_order.m`` follows the messages between the drain, one segment reader and a controller that reorders reads and writes.
* ``models/arbiter_pipeline.m`` follows the arbiter's registered requests cycle by cycle, with the drain and both segment readers.

Running the models
------------------

You need Rumur (Debian package ``rumur``) and a C compiler. Run::

    models/run.sh

The script translates each model to C, compiles it with ``-O2 -mcx16 -pthread`` and runs it on two threads in ``build/model``, where the logs and error traces are kept. It then takes out each ordering rule in turn and expects a named check to fail, so that each check is seen to catch the fault it was written for. It exits with 1 when a model fails, when the removal of a rule goes unnoticed or when a run takes longer than 300 seconds, and with 2 when a tool is missing. The whole run takes about a minute.

Each model names its rules as constants (``HOLD_AW_ON_READ``, ``CLEAR_LOADED_REQUEST`` and so on). To see a counterexample trace, copy the model, set one of them to ``false`` and run it as the script does. Rumur searches breadth first, so the trace that it prints is a shortest one.

Message model
-------------

The drain issues AWs in row order, for a whole group of ``BURST_ROWS`` rows or, after the flush timeout or a stop, for the complete rows of an unfinished group. It holds an AW whose slots meet an outstanding read, and its grant clears a reader request whose slots it overwrites. B responses raise ACK_ROW in order. The controller keeps an AR queue and an AW queue and performs one beat of either head at each step, so reads and writes interleave beat by beat in any order that AXI4 allows for one ARID and one AWID. An R beat carries the row number last written into its slot. The reader computes its request from the pointers, holds it in a register until it is granted, counts the R beats of each burst, and sends its rows in order before it ends the window, with CUT when its next row is lost.

The acquisition stores rows one at a time, may record the trigger on any row, and may go idle or stop at any time. The start state chooses whether a stop ever comes, so that a window must also end in a run whose lanes simply go quiet. The flush timeout may expire whenever an unfinished group waits, which covers every FLUSH_TIMEOUT value.

=============================== ===========================================================
Item                            Size
=============================== ===========================================================
Burst                           2 rows
Ring                            4 rows (two bursts)
Rows stored                     up to 10 (two and a half laps)
FIFO                            4 rows
Window                          PRE 2 and POST 3 from any trigger row: 6 rows, longer than the ring, starting at an odd or an even row, and clamped to row 0 for a trigger on row 0 or 1
Burst limit and return buffer   2 rows
Controller queues               3 AWs and 2 ARs
=============================== ===========================================================

The model checks:

* each R beat carries the row that the reader asked for, so no row is delivered after its slot has been overwritten, and no slot is read before it is written;
* the rows of every AR grant are acknowledged;
* an R beat with no read outstanding and a B response with no write outstanding are errors;
* a window ends with CUT only when its first missing row is lost (overwritten, or beyond the last complete row of a stopped run), and without CUT only after its last row;
* no state other than the resting state is without a successor;
* from every state, a resting state can be reached, in which every stored row is acknowledged and the window has ended or waits for a row that is never stored.

Cover points make the run fail unless each of these cases is reached: a request cancelled by a drain grant, an AW held by an outstanding read, a read and a write queued at the controller together, a partial burst before a stop, a row overwritten before its own B, a window cut by an overwrite, at a stop and before its first row, a complete window, a window start clamped to row 0, and a window that waits for rows that never come.

Pipeline model
--------------

The model updates the registers of the drain, the arbiter and the two segment readers (``meas`` and ``host``) at each clock edge. In a cycle the arbiter grants one of the registered requests or none. The choice is free, which covers every watermark and backlog setting and a port that is not ready. The other inputs of the cycle are free too: a row stored (with the trigger mark once), the flush timeout, a B response, and an R beat for each reader. Each request register is loaded at every edge with a request computed from the registers of that cycle, so the requests see a grant one cycle later. Only the clears below act within the cycle of a grant:

* a grant clears the winner's request;
* a drain grant clears a reader's request when the request being loaded covers a slot that the AW overwrites;
* a reader grant clears the drain's request when the request being loaded covers a slot of the granted read.

The sizes are those of the message model, except for up to 9 rows stored, a window of PRE 1 and POST 1, and two readers with up to two reads outstanding each. The consumers take a row in every cycle. At each grant the model checks that:

* an AR starts at the reader's next row, covers acknowledged rows only, finds none of its slots overwritten by an AW already granted, and fits the return buffer;
* an AW starts at the drain's next row and meets no slot of an outstanding read of either reader.

The window, deadlock and resting checks are those of the message model. Cover points require a loaded request cleared by a drain grant, a drain request cleared by a read grant, a cut window, a complete window, and one reader cutting a window that the other completes.

Results
-------

Both models pass. The times are for two threads and include the liveness proof.

================== ========= =========== ====== ======
Model              States    Rules fired Time   Result
================== ========= =========== ====== ======
ddr_order          445,281   1,684,246   4 s    pass
arbiter_pipeline   106,272   1,249,715   27 s   pass
================== ========= =========== ====== ======

With one rule taken out, each model fails as follows.

================== ======================== ============================================ ======================
Model              Rule taken out           Check that fails                             States to the error
================== ======================== ============================================ ======================
ddr_order          HOLD_AW_ON_READ          R data is not the row requested              34,569
ddr_order          CLEAR_ON_DRAIN_GRANT     R data is not the row requested              38,156
ddr_order          CUT_ON_OVERWRITE         R data is not the row requested              31,173
ddr_order          READ_ONLY_ACKED          read of a row not yet acknowledged           35
ddr_order          FLUSH_ON_TIMEOUT         deadlock                                     17
arbiter_pipeline   CLEAR_WINNER             AR granted for rows already requested        129
arbiter_pipeline   CLEAR_LOADED_REQUEST     AR granted for a slot already overwritten    5,150
arbiter_pipeline   CLEAR_DRAIN_ON_READ      AW granted over an outstanding read          3,736
================== ======================== ============================================ ======================

Counterexamples
---------------

Each sequence below is the shortest one that the model found with one rule taken out. Row r lies in slot r mod 4. In a testbench run, the DDR model performs the write before the pending read at the step marked, and the run checks the data on the stream.

**AW over an outstanding read.** Rows 0 to 4 are stored, with the trigger on row 2 (window rows 0 to 5). The drain is granted the AWs for rows 0 and 1 and for rows 2 and 3. The controller writes rows 0 and 1 and returns their B, so ACK_ROW is 2. The reader is granted the AR for rows 0 and 1. The flush timeout expires and the drain is granted the AW for row 4 (slot 0). The controller writes rows 2, 3 and 4 and then performs the read, whose first beat returns row 4 in place of row 0. The rule that fixes it is the hold of an AW while a read of the same slot is outstanding (DDR writes).

**Stale request after a drain grant.** The sequence starts as above, up to ACK_ROW 2. The reader registers a request for rows 0 and 1. The drain is granted the AW for row 4 (slot 0), and then the AR for rows 0 and 1 is granted from the register. The controller writes row 4 before the read, and row 4 is returned for row 0. The rule that fixes it is the clear of a request whose slot a drain grant overwrites (Arbitration).

**Overwritten row read.** Rows 0 to 4 are stored, with the trigger on row 2. The drain is granted the AWs for rows 0 and 1, rows 2 and 3, and row 4. The B for rows 0 and 1 raises ACK_ROW to 2, and the reader requests rows 0 and 1, which are acknowledged although row 0 has already been overwritten by the AW for row 4. The controller writes row 4 before the read, and row 4 is returned for row 0. The rule that fixes it is the cut of a window whose next row is no longer readable (Segment readers, Cut windows).

**Read before the acknowledgement.** Row 0 is stored with the trigger (window rows 0 to 3, pre-trigger count cut to 0). A reader that does not bound its request by ACK_ROW is granted the AR for row 0 before any AW has been issued, so the read would find a slot that holds no data. The rule that fixes it is the request size's bound by the rows before ACK_ROW (Arbitration).

**Partial group never written.** Row 0 is stored and the lanes go idle, and no stop comes. Without the flush timeout the unfinished group is never written, and a window that ends in it waits forever. The rule that fixes it is the flush timeout (DDR writes).

**Request granted twice.** Rows 0 to 3 are stored, with the trigger on row 1, and row 0 is acknowledged. In cycle k the reader's request for row 0 is granted. Without the clear of the winner, the value loaded at the end of cycle k was computed from next row 0, and in cycle k+1 the AR for row 0 is granted a second time. The rule that fixes it is the clear of the winner's request (Arbitration).

**Request loaded in the cycle of a drain grant.** The trigger is on row 4 (window rows 3 to 5), and the drain has been granted the AWs up to row 5. In cycle k the B for rows 2 and 3 has raised ACK_ROW to 4, the reader's request register is empty, and the drain is granted the AW for rows 6 and 7 (slots 2 and 3). In the same cycle the reader computes a request for row 3 from the registers of cycle k, in which row 3 is still readable. A clear that compares the AW with the register finds it empty, so the request for row 3 is loaded at the edge. In cycle k+1 the AR for row 3 is granted while row 7 is on its way to slot 3. The specification states the clear but not which value it acts on. The model clears the request that is being loaded in the grant cycle, which is the value that the arbiter sees next.

**Drain request loaded in the cycle of a read grant.** The trigger is on row 2 (window rows 1 to 3). The drain is granted the AW for rows 0 and 1, its B raises ACK_ROW to 2, and the drain is granted the AW for rows 2 and 3 while the reader's request for row 1 is loaded. In cycle k the AR for row 1 is granted. In the same cycle the drain computes its request for rows 4 and 5 (slots 0 and 1) from registers that show no read outstanding, and loads it. In cycle k+1 the AW for rows 4 and 5 is granted while the read of row 1 is outstanding, and a controller that performs the write first returns row 5 for row 1. The specification states the hold for reads already outstanding only. The model has a reader grant clear the drain's request being loaded when it covers a slot of the granted read.

Decisions not stated by the specification
-----------------------------------------

The models rest on the decisions below, and the specification should state them.

#. Each request register is loaded at every edge from the registered pointers. In the cycle of a drain grant, a reader's request being loaded is cleared when it covers a slot that the AW overwrites.
#. In the cycle of a reader grant, the drain's AW request being loaded is cleared when it covers a slot of the granted read.
#. An outstanding read holds the slots from the first row of the reader's oldest outstanding read up to its next row to request. The hold ends when the last beat of that read is taken, and an AW for a released slot can be granted two cycles later at the earliest, since no bypass is stated.
#. An AW counts as issued, for the test of an overwritten row, from its grant by the arbiter, not from its acceptance by the controller.
#. A row whose slot is overwritten before its own B has arrived is lost at once, and the reader cuts the window without waiting for the B.
#. The reader tests only its next row to request, because the drain issues AWs in row order, so a later row is never overwritten while an earlier one is readable.
#. A cut window ends only after every read already granted has returned and its rows have been sent, and the CUT beat follows them.
#. At a stop, a row beyond the last complete row is lost in the same way as an overwritten row, so the window ends with CUT.
#. The drain does not wait for the B of one lap before it issues the AW of the next lap for the same slot. This relies on the controller completing writes with one AWID in order, as AXI4 requires.

What the models leave out
-------------------------

Both models leave out the decimator, a second trigger entry (so a full table and the freeing of an entry by both readers are not checked), the 4 KB page limit (the ring is shorter than a page, and the limit at the ring's end is kept), row numbers that wrap at 2^32, FIFO overflow (a refused row is one that is not stored), response errors, resets, and the compaction of channels into beats. The W channel travels with its AW, so W back-pressure is not modelled, and the order of completion is decided by the controller's write beats.

The message model has one segment reader, and the arbitration order in it is free. The pipeline model has no stop and no memory contents. It checks each grant against the conditions that the message model shows to be enough for correct data, and its consumers never stall, which leaves out only a smaller free-buffer term in a request.
