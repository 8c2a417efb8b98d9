Design review
=============

The plan was reviewed twice, before design work and again later, its clock plan for release 1.1 a third time before the clock work, and its plan for spare cells and late changes before release 1.2, each time from the plan and the requirements alone. Each finding below is a concrete case that broke the plan. The fix went into the plan and the interface specification, and the last column names the test or run that covers it. Bench runs are named by their ``+test`` argument in tb/amf_tb.sv.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window at slot 125 of a 4 KB-aligned ring gets an 8-beat read that crosses 0x1000; a read at slot 1,020 of a 1,024-row ring runs past its end; a reader 3 rows behind the acknowledged pointer reads 5 rows of the previous lap
     - high
     - Each reader registers one request size, the least of backlog, burst limit, free buffer, rows before ACK_ROW, rows to the next 4 KB boundary and rows to the ring's end
     - bench ``windows``; Murphi ``ddr_order`` (unaligned window)
   * - R2
     - Lane 0 at cycle 100+2n and lane 5 at 103+2n: a start at cycle 105 pairs lane 0's word 3 with lane 5's word 1
     - high
     - The start takes effect on a trigger-lane word, and each lane starts at its first word after its own delay register
     - bench ``skew``; lane writer proofs (formal/lane)
   * - R3
     - WREADY low while reads move: about four rows are in flight against a two-entry skid buffer
     - high
     - The drain reads a row only against a free slot of a W buffer at the pins as deep as the round trip
     - bench ``wready``; W buffer assertion in the drain's unit bench
   * - R4
     - Rows after the last full group never form a burst, so readers waiting on them stall; with the decimator always asking, complete groups below the watermark are never written
     - high
     - An idle timeout flushes a partial group, and the drain wins when it holds a group that a waiting reader needs
     - bench ``flush``; Murphi deadlock check
   * - L1
     - Overflow per lane pairs lane 0's word k+1 with lane 5's word k; a stopped lane freezes the lowest write pointer
     - high
     - Overflow is decided once per word index and every lane drops exactly the refused indexes; a skew limit flags a lane fault and stops acquisition
     - bench ``overflow`` (overflow under lane skew, then a lane that stops)
   * - L2
     - A core reset after 7 of 16 beats puts the port out of step with the controller; RREADY held high takes R beats in reset
     - high
     - ``rst_n`` is the AXI interface reset, shared with the controller, and every VALID and READY comes from a flop that is 0 in reset
     - bench ``resets``
   * - L3
     - A ring reset 20 ns after a register write clears the held bus before the core takes it
     - high
     - The core ignores the toggle while the synchronized ring reset is asserted, and the ring registers are reloaded from the core after a ring reset
     - bench ``ring_reset``
   * - L4
     - A full table with ``meas`` done on entry 5 and ``host`` not started: an overwrite frees entry 5, and ``host`` later sends a new window under number 5
     - high
     - An entry is freed only when both segment readers have closed it; a reader closes a cut window with ``tlast`` and CUT
     - bench ``overwrite``; Murphi ``ddr_order``
   * - L5
     - Start at row 0, pre count 100, trigger at row 5: the window starts at row -95
     - high
     - A window starts no earlier than row 0, and ``tuser`` reports the count used
     - bench ``windows`` and ``decimator``
   * - B1
     - From a clock root on the south edge, port registers' arrivals spread by about 1.6 ns against 300 ps
     - high
     - A trunk to the die's centre and a balanced tree of matched branches padded to the longest
     - tap arrival report at the clock tree stage; sign-off ``clocks``
   * - B2
     - Mirrored pairs leave the outer read ports of macros 0 and 7 without a channel, and ``dout1`` allows 0.028 pF
     - medium
     - A channel at each end of the strip
     - tests/check_floorplan.tcl; sign-off ``electrical``
   * - B3
     - With met5 only on the macros' bars and feeds only at the east and west ends, mid-strip drop reaches about 58 mV against 54 mV
     - medium
     - Wide met5 over the strip's bar lines and feed points on the north edge as well
     - sign-off ``ir`` with the real feed points
   * - B4
     - A met5 pattern laid from the south edge puts supply straps in the southern 4%, which the reduced revision loses or shifts
     - low
     - The met5 pattern is laid from the north edge and stops above the southern 4%, and the clock root sits above it
     - pin comparison of the reduced revision against the base
   * - B5
     - The size check allows 1.5 times the locked size, and 8 to 24 table entries move the total by only about 3,000 cells
     - low
     - The plan states the locked size and the factor, and the planned size is corrected if the table size cannot reach it
     - first synthesis cell count in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - During acquisition the ring reset clears the toggle and the control registers; a ``clk`` edge between the toggle's and the reset's synchronizers loads the cleared bus, and the drain writes at the reset-value base
     - high
     - The core stages a transfer and commits it only after the synchronized ring reset has stayed inactive for three more cycles; the toggle is tracked during the reset
     - bench ``ring_reset``
   * - S2
     - Ring of 1,024 rows, window 400 to 1,400 read 600 rows behind the drain: the AW for row 1,424 marks the segment, and the reader ends with 577 intact rows unread; a decimator span outside the window waits forever for a lost row
     - high
     - No per-segment mark: each reader, the decimator too, ends early only when its own next row to request is no longer readable
     - bench ``overwrite``; Murphi ``ddr_order``
   * - S3
     - A lane fault at row 1,200 with a window to row 1,500: readers wait forever, and lanes stop at unequal pointers
     - high
     - At a stop the last complete row is defined, later words are discarded, pointers are equal again, and open windows and spans end there with ``tlast`` and CUT
     - bench ``overflow`` (lane fault) and ``overwrite`` (stop with windows open)
   * - S4
     - A request registered before a drain grant for the same slots is granted one cycle later, and a reader granted twice puts 16 beats in flight for an 8-beat buffer
     - high
     - A grant clears the winner's request; in a drain grant's cycle, a request being loaded is cleared when its slots are overwritten, and in a reader grant's cycle, the drain's request being loaded is cleared when it covers the read's slots
     - Murphi ``arbiter_pipeline``; arbiter proofs (formal/arbiter); bench ``windows`` (reads trailing the drain closely, with the DDR model's check of every read against the rows it asked for)
   * - S5
     - Ring released from reset while the core is still in reset reloads the core's reset values over software's writes
     - high
     - The reload skips registers written since the ring reset, no update reaches the core until it ends, and a core reset before then cancels it and the ring's values are sent
     - bench ``ring_reset`` (a write in the first cycle after the ring reset survives the reload) and ``resets`` (both resets in four orders)
   * - S6
     - Whether the decimator holds a table entry is undefined; either reading loses entries or shows a new trigger's data as the old one's
     - medium
     - Entries are freed by the two segment readers only; each trigger has a sequence number, which the decimator's start names, and a missing one gives an error record
     - bench ``decimator`` (error records for a sequence number never recorded, freed and reused)

Verification findings
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - Mutant survivor 9, the busy flag of the ``meas`` reader's slot calculator stuck at 1, passes every bench run
     - low
     - None in the RTL. Every start restarts the calculator and the reader takes its slot only at the first done after a start, so the mutant changes no output of the block and no bench run can catch it. The mutant check counts it as equivalent when its proof finishes in time and as a survivor when it does not
     - unit bench ``amf_seg`` (each start gives one done, the row modulo the ring, and a slot held after it)
   * - F6
     - The scan shift simulation drove ``clk`` and ``ring_clk`` at one rate, 10 ns apart, so the first flop of a ``clk`` chain clocked by ``ring_clk`` still shifted
     - medium
     - ``clk`` at 83.3 MHz and ``ring_clk`` at 26.5 MHz from an offset of 7.3 ns, both running while each chain is shifted by its own clock
     - ``make scan-sim`` and ``scan-sim-bad`` (a flop moved to the other chain's clock, at the start of a ``clk`` chain and in the middle of the ``ring_clk`` chain), and their ``-reduced`` targets
   * - F7
     - The specification did not say whether a DISP_START is taken while the last beat of a span waits at a held ``disp`` stream
     - medium
     - The decimator is busy until it has passed the span's last beat to the two output registers. A later DISP_START starts the next span, whose beats follow the held ones in order (Itri-AMF interface, section Display decimator)
     - bench ``display_restart``
   * - F8
     - Status read three times while ``rst_n`` is low, after an acquisition: in 50 of 128 phases of the status handshake every read returned 0. The core reset returned the status toggle to 0 and loaded the status bus with the cleared counters, and the ring node took it
     - high
     - The status bus loads only while the handshake is idle and both resets are out, and the toggle changes three cycles after the load unless the synchronized core reset has fallen by then. The toggle has no asynchronous reset. The core sees each reset through a two-flop synchronizer, assertion included
     - ``make status-reset`` (128 offsets of the ``rst_n`` assertion across the handshake period, every toggle and acknowledgement state hit), also sign-off's extra bench ``amf_status_reset_tb``
   * - F9
     - ``ring_rst_n`` falling just before a ``clk`` edge in the cycle of a commit: the core's view of the ring reset fell at once, between edges, at the enable of the clock gate that loads the control set and at the D inputs of the DISP_START and CLEAR flops, so part of a transfer could be taken
     - high
     - The core sees the ring reset only through a plain two-flop synchronizer, so its assertion acts at a ``clk`` edge too, and no reset reaches a clock gate enable, the other domain or a register's data input except through such a synchronizer
     - ``make reset-reach`` on the final netlists of both revisions, and ``reset-reach-bad`` (the commit gate's enable moved back to the ring reset synchronizer's output, which the check must refuse)

Findings on the layout and its records
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Finding
     - Severity
     - Answer
     - Where it holds
   * - F1
     - No run record listed a path
     - medium
     - Each whole run's record gives the five worst setup paths at ss and hold paths at ff in each mode, with what limits each, from sign-off's own reports
     - runs/signoff-3.rst and runs/signoff-4.rst, written by runs/worst_paths.py
   * - F2
     - The clock insertion delay at ss is over half the period, and its OCV costs setup
     - medium
     - Not shortened in release 1.0. The slowest gated leaf trees set the insertion of every tap, and their depth and short wires are what keeps their edges within 0.5 ns. Release 1.1 rebuilds the tree (section Release 1.1 clock review)
     - doc/plan.rst, section Clock tree; runs/signoff-3.rst, runs/signoff-4.rst and runs/signoff-5.rst
   * - F3
     - The east supply feeds sat 5.6 um inside the die edge
     - medium
     - The met5 straps run to both edges, and the feeds are the supply pins at the strap ends on the east, west and north edges
     - signoff/amf.toml ``[power]``, generated by flow/power_sources.tcl; sign-off's ``ir`` check in signoff-3, signoff-4 and signoff-4r
   * - F4
     - The README's picture showed neither channels, clock tree nor congestion
     - low
     - ``make pictures`` draws each revision's layout (2,400 px wide, macros and pin groups labelled), placement density and clock tree, each under 600 KB
     - doc/images
   * - F8
     - The review's method was overstated
     - low
     - The text says what was done: the plan was reviewed twice, from the plan and the requirements alone
     - this document's introduction

Release 1.1 clock review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The 3.9 ns mean at ss rests on a 2.5 ns tap and a 1.4 ns leaf, but cloning bounds a gated tree's depth only by its span. A compact gate of 256 registers at 1.9 ns, or a tap at 2.7 ns as the ss tables give, takes the mean to 4.6 ns
     - high
     - The root and the branch points of the trunk are ``clkinv_16`` inverters, six on every path, 0.2 ns faster than ``clkbuf_16`` each at ss. Gates are cloned down to groups of four registers, and the gated trees below each tap are delayed to the tap's latest one. The clock report fails above 4.5 ns at ss
     - the flow's clock report of both revisions (4.09 and 4.21 ns at ss); runs/signoff-5.rst
   * - C2
     - A cloned gate is a latch that the synthesized netlist lacks, and the equivalence check of the flow runs before the clock tree
     - high
     - A clone takes the original's ``CLK``, ``GATE`` and ``SCE`` nets, the original stays, and clones are named ``<gate>_clone_<n>``. Sign-off's equivalence check proves the final netlists equal to synthesis with the clones. The flow's own equivalence job with free registers leaves the clones without a partner and ends undecided, so it stays on the netlist before the clock tree; the final netlists are compared with the RTL register by register, each clone taken as a copy of its original (``make equiv-final``), and a clone moved to another gate's enable is refused (``make equiv-final-bad``)
     - sign-off ``equiv`` in signoff-5, signoff-6, signoff-7r, signoff-8 and signoff-8r; ``make equiv-final`` and ``equiv-final-bad`` on the layouts of commit 668af24
   * - C3
     - The regions' centres fall on the macro strip: level 3 to 5 branch points lie on macros 0, 1, 3, 4, 5 and 6, so the branch pairs are moved 50 to 180 um, and the matched lengths no longer match
     - medium
     - Branch points stand at the nearest point clear of the macros, as in release 1.0. The trunk's tap report measures the resulting spread before the leaf trees (0.17 ns at ss), and the delay stage of every tap evens it out after them, on the extracted wires
     - tap report of the trunk stage; the flow's clock report
   * - C4
     - Taps cannot be balanced within 0.03 ns at ss, tt and ff at once, and delay stages of another cell family than the gated trees track them poorly at ff, against a limit of 0.16 ns there
     - medium
     - The plan balances at ss only and bounds the other corners by the clock report, which fails when the spread at ff exceeds release 1.0's (0.144 and 0.155 ns on release 1.1, against 0.156 and 0.187 ns)
     - the flow's clock report at ff
   * - C5
     - The root's and the centre's runs of about 1.2 mm each carry some 0.25 pF with no repeater, so their far ends may miss the 0.5 ns slew limit at ss, and their long wires collect antenna charge
     - medium
     - An inverter's edge into 0.3 pF is 0.33 ns at ss by the kit's tables. The routed trunk is held to the slew limit by sign-off's electrical check, and to the antenna rule by the repair after global routing and in the ECO. The first whole runs found slow edges elsewhere: the ECO had made leaf buffers smaller, of up to 25 registers in signoff-5 (256 ps at tt) and of four registers on long wires in signoff-6 (215 ps), and had moved cells on long nets without a repair. The ECO now makes a leaf buffer smaller only for few loads, gives it back its size where its registers see edges over 0.13 ns at tt, and repairs slew after its clock changes
     - sign-off ``electrical``, ``clocks`` and ``antenna`` in signoff-5, signoff-6 and signoff-7r
   * - C6
     - The plan placed the ring node in the west end and the ``ring_clk`` pin at y = 713 um; the pin lies 845.6 um below the north edge, and ``ring_clk``'s port registers are not bounded by the clock report
     - medium
     - The plan says where the placer puts the ring node (near x = 3,100 um) and why its tree is 3.4 ns at ss. The clock report already bounds the port registers of both clocks against their own means (``ring_clk``'s within 0.04 ns)
     - the flow's clock report (``ring_clk`` port registers); sign-off ``clocks``
   * - C7
     - Hold in the shift mode is argued only at ff, while a scan hop between chain neighbours under different halves needs about 0.6 ns of launch delay at ss
     - low
     - Hold is repaired at ss, tt and ff with ``scan_en`` free after the taps and gated trees are evened out, again after global routing, and in the ECO after its own tuning
     - sign-off ``slack``, hold in both modes at every corner
   * - C8
     - The integration notes, the README and finding F2 still give release 1.0's insertion delay and the ``disp_tready`` limit
     - low
     - Updated with release 1.1's figures, each naming its run
     - README; doc/integration.rst
   * - C9
     - Found by ``signoff-7r``, not by the review: the plan expected the clock network's power to fall, but it rose from 17.7 to 25.3 mW in the reduced revision. The ECO put a delay cell ahead of each early leaf buffer, and its cell list put ``clkbuf_16`` first: 1,005 cells took 5.25 mW
     - high
     - A delay cell goes ahead of the highest gate or tree buffer below which every group is early, and is a clock delay buffer or a clock buffer up to ``clkbuf_4`` (commit 668af24): 165 and 332 cells, 0.5 and 0.9 mW. The clock network still takes 19.5 and 20.3 mW against release 1.0's 17.6 and 17.7 mW; three further changes that lowered it each broke the spread limit and were withdrawn. The power target stays missed (README)
     - sign-off ``power`` in signoff-8 and signoff-8r; runs/power-1.rst (power-1 to power-4)

Release 1.2 spare-cell review
-----------------------------

The plan's section on spare cells and late changes was reviewed from the requirements and the plan alone before any layout work.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Read as two separate exclusions (within 80 um of the strip's edges, and within 60 um of a channel), the rules leave no site in the north band or the channels west of x = 3,932 um. Lane writers and drain capture registers would then be 540 to 820 um from the nearest cluster, and the first pass could not end
     - high
     - The exclusion is one zone, the channel mouths: sites within 60 um of a channel and within 80 um of the strip's edge. The plan now says so, and gives the coverage measured on both layouts: 93 clusters bring every logic cell within 191.8 um (base) and 193.5 um (reduced), and the spare sites stage stops if more than 128 would be needed
     - spare sites stage of both revisions (``make spares``)
   * - E2
     - Sites are chosen in each layout on its own, so cluster 17 of the base and of the reduced revision serve different logic, and one list of connections cannot fix both
     - medium
     - None needed in the layout. Repair buffers and net names already differ between the revisions, so a fix in both needs one list of connections for each, against that revision's spares list. The plan states this
     - plan, Names and the spares list
   * - E3
     - A stage that removes the wiring of every touched net redraws their met3 and higher segments, which the change does not need, and moves every existing sink's delay
     - medium
     - Only nets that lost a pin are routed anew. Nets that only gained pins keep their wiring and get branches, and new wiring is limited to met1 and met2. In the drill, one met3 segment of the net that left its register goes with it, and met4, met5 and their vias are unchanged
     - drill runs ``drill-1`` and ``drill-3``, ``frozen`` layers
   * - E4
     - No ``frozen`` table is given for either step, and a metal-only change cannot keep ``netlist`` or ``logic``, which its function change breaks. No RTL patch is planned for equivalence and the testbench
     - medium
     - One configuration for each step (signoff/amf-spares.toml, signoff/amf-drill.toml). The drill keeps ports, clock tree, placement, base layers, pins, pin order, outline and the layers that it does not use, with nothing excepted. Its RTL and bench patches in eco/ are applied to a copy, which is synthesized for ``equiv`` and read by ``rtl``, ``bench`` and ``gatesim``
     - sign-off runs ``spares-1``, ``spares-1r``, ``release-4``, ``release-4r``, ``drill-1`` and ``drill-3``
   * - E5
     - Neighbouring nets that the router moves while it routes the tie nets, clock nets among them, fail every kept layer, and the clock report has 30 ps of margin left at ss
     - medium
     - The tie nets are routed with every released wire held as fixed special wiring, so the router cannot move one. Spares take only sites under which no released li1 or met1 wire runs, so every pin can be reached. ``nets_rerouted`` is held at 0 by a goal, and met3 to met5 are kept layers
     - ``frozen`` and goals in ``spares-1``, ``spares-1r``, ``release-4`` and ``release-4r``; the flow's clock report of both revisions
   * - E6
     - A held value built from cross-coupled spare gates is a loop, unscanned, that timing and equivalence cannot follow
     - medium
     - The plan states that a fix that needs a new register or a held value needs new base layers
     - plan, Cluster mix
   * - E7
     - The plain fill cell beside each tie cell of release 1.1 is a fill cell, so a cluster or a refill could be put against a ``conb_1`` and break ``npc.2``
     - medium
     - Only the fill and decap cells of the finishing stage's filler step (``FILLER_*``) are taken. The fill cells beside tie cells are named apart and never taken, and each spare tie cell has its own plain fill on each side
     - sign-off ``drc`` in ``spares-1`` and ``spares-1r``
   * - E8
     - The ID change needs spare outputs to drive spare inputs, but the list names only existing nets
     - low
     - A net that the list names and the layout lacks is made by the stage
     - eco/id_revision/connections.txt, drill runs ``drill-1`` and ``drill-3``
   * - E9
     - A 9-bit pointer compare needs nine ``xor2``; at one for each cluster a fix reaches out about 310 um
     - low
     - Each cluster carries two ``xor2_1`` in place of one ``xor2_2``, 0.46 um more row
     - plan, Cluster mix
   * - E10
     - The start is called the database that sign-off passed, yet release 1.1 misses its clock power target
     - low
     - None needed. The power targets of release 1.1 are goals of that release, not limits of sign-off, which passed both revisions (``release-3``, ``release-3r``). The two misses stay listed in the README
     - README
