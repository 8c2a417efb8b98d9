Itri-AMF plan
=============

Itri-AMF is the acquisition memory front end of an eight-channel oscilloscope ASIC. It collects eight valid-only sample streams from the front end into 256-bit rows of an on-chip FIFO, writes the rows into a ring buffer in DDR over a 256-bit AXI4 manager port, and reads them back for the measurement engine, host DMA and the display on three 256-bit AXI4-Stream outputs. Software programs it over a daisy-chained register ring. What is seen at the ports and registers is specified in doc/interface.rst. This page gives the units, clocks, floorplan and budgets, and derives the main sizes.

The block is built flat, as one level named ``amf``, in sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its targets are the specification's limits in signoff/amf.limits.toml.

Units
-----

=================== ============================================= =========================================================================== ========= ==========
Unit                Module                                        Job                                                                         Planned   Synthesis
=================== ============================================= =========================================================================== ========= ==========
Lane writer, 8      ``amf_lane_writer``                           Registers its lane at the pins, stores the marks, writes its own macro      8 x 350   8 x 257
SRAM wrapper, 8     ``amf_sram``                                  One 512x32 macro; port 0 writes, port 1 reads                               macro     macro + 5
FIFO control        ``amf_fifo_ctrl``                             Complete rows, fill level, overflow per word index, start and stop          600       1,179
Drain               ``amf_drain``                                 Reads complete rows, carries them south, writes 16-row bursts, counts B     2,500     2,497
Port                ``amf_axi_port``                              AW and AR issue, W buffer, R return steered by RID                          4,000     3,432
Arbiter             ``amf_arbiter``                               One address grant a cycle                                                   600       191
Trigger table       ``amf_seg_table``                             ``SEG_ENTRIES`` entries of trigger row, counts and sequence number          2,800     2,175
Segment reader, 2   ``amf_seg_reader``                            Window fetch, channel compaction, ``meas`` and ``host`` streams             2 x 4,500 2 x 9,997
Decimator           ``amf_decimator``                             Minimum and maximum per display column, ``disp`` stream                     4,500     8,413
Ring node           ``amf_ring_node``                             ``ring_clk`` domain: frames, control registers, status snapshots            2,000     1,824
Core registers      ``amf_regs``                                  Core side of the register crossing                                          1,800     943
Wrappers            ``amf_clock_gate``, ``amf_sync``,             Clock gate, synchronizer and reset synchronizer behind one interface each   300       7
                    ``amf_reset_sync``
=================== ============================================= =========================================================================== ========= ==========

The readers and the decimator share four modules of their own: ``amf_read_request`` (the registered request and the ordering rules), ``amf_ring_slot`` (the ring slot of a window's first row), ``amf_read_return`` (the 8-beat return buffer) and ``amf_stream_out`` (the east pin registers). Their cells are counted in the reader and decimator figures, measured on each unit alone at the slow corner with every register kept.

The first synthesis of the whole block gave 44,399 cells with 8 table entries, 46,742 with 16 and 48,262 with 24, against a planned 34,000. The table size moves the total by only about 3,900 cells over its range, so ``SEG_ENTRIES`` is 8, the nearest to the plan, and the planned size is corrected to 44,400 cells. The difference lies in the return buffers (8 beats of 256 bits, about 2,050 flops for each reader and the decimator) and in the windows' 32-bit row arithmetic, which the estimates left out. The specification's locked size is 68,000 cells, and the size check allows 1.5 times that after synthesis.

Clocks, resets and modes
------------------------

=========== ================================================= ======== ========
Clock       Source                                            func     shift
=========== ================================================= ======== ========
clk         ``clk`` pin, the DDR controller's user clock      12.0 ns  40 ns
ring_clk    ``ring_clk`` pin, asynchronous to ``clk``         40 ns    40 ns
=========== ================================================= ======== ========

Uncertainty is 0.36 ns for setup and 0.05 ns for hold in both modes. Timing is signed off at ss_100C_1v60 with maximum RC, tt_025C_1v80, and ff_n40C_1v95 with minimum RC, with 5% on-chip variation and 10% on the macros, which have only a typical view. Hold is met at every corner.

The only crossings are between ``clk`` and ``ring_clk``: the held control bus with its toggle, the status snapshot handshake and the reload of control values, inside ``amf_ring_node`` and ``amf_regs``. Every crossing goes through ``amf_sync`` or is data held stable under a synchronized qualifier, and its delay is bounded at 12 ns in the constraints.

Both resets assert asynchronously and release through ``amf_reset_sync``. The register handshakes in ``amf_regs`` see each reset through ``amf_sync`` instead, so that its assertion also acts at a ``clk`` edge. Neither reset reaches a clock gate enable, a register of the other domain or a register's data input except through such a synchronizer, which ``make reset-reach`` checks on the netlists. ``rst_n`` is also the AXI interface reset, shared with the DDR controller, so a core reset clears both ends of every burst. Every VALID and READY that the block drives comes from a flop that is 0 in reset. The behaviour of each reset alone is given in doc/interface.rst.

Every flop is a scan flop. There are 16 chains: 15 in the ``clk`` domain and one of its own for the ``ring_clk`` domain, so no chain crosses clocks, and no chain ends on a synchronizer's first stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``amf_clock_gate``, with the test enable on ``scan_en``. In shift mode ``scan_en`` and ``test_mode`` are 1, and the tester drives both clocks at 25 MHz. With ``test_mode`` at 1 the reset synchronizers pass the reset pin straight through.

Floorplan
---------

Sizes
~~~~~

The macro is 683.1 um by 416.54 um, and rotated by 90 degrees it stands 416.54 um wide and 683.1 um tall. Eight of them cover 2.276 mm2. With about 0.4 mm2 of cells, as planned, a starting utilization of 40% gives a core of about 6.7 mm2, which at 3:1 is about 4,480 um by 1,496 um (550 rows of 2.72 um). The corrected cell count makes the core larger, and the flow derives it from the synthesized cell area.

============================ =================== ==========================================================
Item                         Size                Derivation
============================ =================== ==========================================================
Core                         4,480 x 1,496 um    (2.276 + 0.40) mm2 / 0.40, at 3:1
North band                   60 um               Lane writers and the north pins' input registers
Macro strip height           683.1 um            One rotated macro
South band                   about 753 um        1,496 - 60 - 683.1
Macro strip width            about 3,872 um      8 x 416.54 + 9 channels of 60 um
East region                  about 608 um        4,480 - 3,872
Southern 4%                  59.84 um (22 rows)  0.04 x 1,496 = 59.84, rounded up to whole rows; 65.28 um (24 rows) at the built core
============================ =================== ==========================================================

The first synthesis fixes the cell area, and the flow derives the core from it and the macros.

Macro strip
~~~~~~~~~~~

One row of eight macros runs along the north side below the north band, from the west end. Alternate pairs are mirrored, so the write ports of macros 0 and 1 face the channel between them, the read ports of macros 1 and 2 face the next channel, and so on. The outer read ports of macros 0 and 7 get channels of their own at both ends of the strip, so that every ``dout1`` pin has a channel within reach of its capture flops. ``dout1`` allows 0.028 pF, which a capture flop within about 150 um meets. Lane writers sit in the write channels and the band above, and the drain's address and capture registers in the read channels. Soft blockages keep other logic out of the channels.

South band, east region and west end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row bus runs from the read channels south and east under the strip to the port logic. The AXI pins sit on the south edge at about 60% of the width, with W to the west of R, and the arbiter and the AW and AR registers sit beside them. The R pipeline runs east to the readers. The east region holds the trigger table, the segment readers, the decimator and the output registers at the east pins. The ring node and the core registers were planned for the west end, beside the west pins, but the placer puts them near x = 3,100 um, beside the FIFO control.

Pins
~~~~

============ ============================================== =====================================
Edge         Pins                                           Placement
============ ============================================== =====================================
North        ``acq_*``                                      Lane i above its write channel
South        ``m_axi_*``, ``clk``, ``rst_n``                About 60% of the width, W west of R
East         ``meas_*``, ``host_*``, ``disp_*``             Above the southern 4%
West         ``ring_*``, ``scan_*``, ``test_mode``          Above the southern 4%
============ ============================================== =====================================

Power grid
~~~~~~~~~~

Power uses met1 rails, met4 straps running north-south and met5 straps running east-west. The met5 pattern is laid out from the north edge and stops above the southern 4%, whose rows are fed over met4, so that every strap keeps its place in the reduced revision. The macros' met4 supply bars run east-west once rotated, and wide met5 straps lie over them. Every met5 strap runs from the west edge to the east edge, and every met4 strap reaches the north edge. The supply pins are the strap ends on those three edges, and the sign-off drop analysis is fed at those pins alone.

Clock tree
~~~~~~~~~~

The ``clk`` pin sits among the AXI pins on the south edge. A root inverter above the southern 4% beside the pin drives one wire to the core's centre. From there a balanced tree splits the core across its longer side, five times, into 32 regions of about 597 by 396 um at the built core, and each region that holds registers gets a tap at their centre. The root and every branch point are ``clkinv_16`` inverters, six on every path, and each child of a branch point has an inverter of its own, so every inverter drives one wire to its two children. No wire is long enough to need a repeater. Wires of the trunk run on met3 to met5 with double width and spacing. Branch points that fall on a macro stand at the nearest point clear of it. The tree builder makes the leaf trees below the taps, and each macro's ``clk0`` and ``clk1`` hang on the leaf tree of its region.

Release 1.0 used the same regions with one buffer for both children of a branch point, repeaters on the trunk and on the first branches, and a delay stage ahead of every tap. Its registers' mean arrival was 7.67 ns at ss (base, runs ``signoff-3`` and ``signoff-4``, one layout), and the flow's clock report of that layout shows where it went:

======================================================  =============  =================================================================
Part of the path at ss, release 1.0 base                Delay          Cause
======================================================  =============  =================================================================
Pin to the earliest tap's output                        4.42 ns        10 cells, 0.30 to 0.58 ns each
Tap to registers behind the ``u_disp.u_out`` skid gate  3.0 to 3.3 ns  321 registers from x = 3,392 to 4,761 um, 76 buffers in 12 levels
Tap to registers behind other gates                     1.2 to 1.9 ns  The gate and two or three buffer levels
Tap to ungated registers                                0.0 to 0.9 ns  Up to three levels
======================================================  =============  =================================================================

Every tap was padded to the one over the skid gate's tree, so 145 delay cells went into the other taps and the mean came to 7.67 ns. Release 1.1 takes the delay out at its three sources.

- Trunk. A ``clkbuf_16`` at ss with a 0.3 ns input edge takes 0.42 ns into 0.1 pF and 0.53 ns into 0.2 pF, and a ``clkinv_16`` 0.23 and 0.30 ns (the kit's ss Liberty). The inverter's input is five times heavier, 38 fF, which its parent drives in the same wire. With an inverter for each child and no repeater, the taps' inputs come at 2.2 to 2.4 ns at ss on the placement's estimate, against 3.7 ns in release 1.0.
- Clock gates. A gate whose registers lie more than 400 um apart is cloned, with the same clock, enable and test enable, one clone at the centre of each group of its registers, down to groups of two. The skid gate's 321 registers then hang on clones of two levels or less. Groups of a few registers far apart would otherwise need a deep, slow tree that sets the latest tap.
- Delay stages. After the leaf trees are built, the tap with the latest registers is fed straight from its branch and loses its delay stage, and so on until the latest tap has none. Every other tap keeps a stage sized to that arrival, at the clock tree stage, after global routing and on the extracted wires.
- Register groups. The tree builder balances gated trees of different depth only coarsely, and the routed wires move them against its estimate, so on the extracted wires the groups of registers that come early against the latest group get a delay cell: ahead of the highest clock gate or tree buffer below which every group is early, or else ahead of the group's own buffer. The delay cells are clock delay buffers and clock buffers up to ``clkbuf_4``, which take at most a quarter of the energy of a ``clkbuf_16`` at an edge.

On the layouts of commit 668af24, the flow's clock report gives the figures below. The taps' inputs came at 2.2 to 2.4 ns at ss on the placement's estimate, five taps in the base and two in the reduced revision lost their delay stage, and the ECO evened out 870 of 1,330 register groups in the base with 165 delay cells, 109 of them ahead of a gate or a tree buffer, and 1,066 of 1,422 groups in the reduced revision with 332 cells, 164 of them higher up.

============================================  ==============  ==============  ==============  =================================================================================
Figure, clock report on extracted wires       ss              tt              ff              Limit for release 1.1
============================================  ==============  ==============  ==============  =================================================================================
Mean insertion, base / reduced                4.10 / 4.21 ns  2.30 / 2.34 ns  1.55 / 1.58 ns  At most 4.5 ns at ss
Spread over all registers, base / reduced     0.27 / 0.27 ns  0.17 / 0.18 ns  0.14 / 0.13 ns  0.30 ns at ss, and at ff no more than release 1.0 (0.16 ns base, 0.19 ns reduced)
Port registers from the mean, base / reduced  0.12 / 0.10 ns  0.08 / 0.07 ns  0.06 / 0.06 ns  0.30 ns at every corner
``ring_clk`` mean insertion, base / reduced   3.40 / 3.34 ns  1.88 / 1.84 ns  1.24 / 1.22 ns  None
============================================  ==============  ==============  ==============  =================================================================================

On release 1.3's layouts with spares (commit 51b17a5), whose register block changed, the same report gives a mean insertion of 4.13 / 4.12 ns at ss, a spread of 0.27 / 0.29 ns at ss and 0.12 / 0.13 ns at ff, and port registers within 0.12 / 0.13 ns of the mean, base / reduced (doc/integration.rst, section Clocks).

Setup and hold gain from the shorter tree. The 5% derate on each side applies to the part of the tree that two registers do not share, which runs from the centre down for registers under different halves of the core. That part was about 7.2 ns at ss and 2.4 ns at ff in release 1.0, and cost 0.72 ns of setup and 0.24 ns of hold there. In release 1.1 it is about 4 ns at ss and 1.5 ns at ff, which costs 0.4 ns and 0.15 ns. The reduced revision's worst setup path in release 1.0 ran from ``disp_tready`` into the skid gate, whose clock arrived 3.4 ns ahead of the mean. The input's budget counts from the mean, so the gate lost those 3.4 ns. After cloning, the gate's clock comes about 1 ns ahead of the mean. Hold is repaired at ss, tt and ff with ``scan_en`` free after the taps are evened out, again after global routing, and in the ECO after its own tuning.

The clock network's power at tt was expected to fall with the delay stages and deep gated trees that the new tree leaves out, but it rose from 17.7 to 25.3 mW in the reduced revision of commit afc2010 (run ``signoff-7r``), whose ECO put a delay cell, mostly a ``clkbuf_16``, ahead of each of 1,005 early leaf buffers. With the delay cells higher in the tree and of less energy (commit 668af24), the clock network takes 19.53 mW in the base and 20.28 mW in the reduced revision (runs ``signoff-8`` and ``signoff-8r``, runs/signoff-8.rst). That is still more than release 1.0's 17.6 and 17.7 mW: the clones split the gated register groups into more, smaller trees (183 more leaf buffers in the base), the clones' gates switch at the full clock rate at their clock inputs, the inverters of the trunk load their parents five times more than buffers do, and the delay cells add 0.5 to 0.9 mW. Two further changes, smaller leaf buffers and clock buffers in place of plain ones behind the gates, each saved under 0.5 mW and broke the spread limit, and were withdrawn (runs ``power-2`` and ``power-3``). A fourth, clones only over 600 um and a tree builder's slew aim of 0.20 ns, brought the reduced revision to 17.5 mW but its register groups to a spread of 0.44 ns at ss (run ``power-4``). The even and short tree is therefore bought with about 2 to 3 mW of clock power, and the power target stays missed. The flow's clock report gives the figures of the table above on every layout, and fails if the mean at ss exceeds 4.5 ns, the spread exceeds 0.30 ns at ss or the release 1.0 figure at ff, or a port register of either clock lies more than 0.30 ns from its clock's mean.

``ring_clk`` comes in on the west edge, 844.2 um below the north edge. The placer puts the ring node near x = 3,100 um, beside the core registers and the FIFO control that its control bus and status snapshots connect to, and not in the west end. The ring clock's tree therefore runs about 2.9 mm east before it reaches its 730 registers, which takes 1.5 ns at ss in three ``clkbuf_16`` stages, and the tree builder then adds up to five levels including the ring's two clock gates. Its mean insertion, 3.40 ns at ss in the base (3.58 ns in release 1.0), costs nothing against the 40 ns period. Its port budgets count from its own mean, and its crossings to ``clk`` are bounded with the latency ignored. It is left as it is.

A plain tree from the pin would not meet the 300 ps bound. From a root at 2,893 um on the south edge, the south port registers are about 0.3 mm of clock route away and the north and east ones 1.8 to 3.7 mm, and at about 0.48 ns/mm at ss the arrivals would spread by about 1.6 ns.

Budgets
-------

=============================== ======================================================================================================
Path                            Budget
=============================== ======================================================================================================
Core register to register       12.0 ns less 0.36 ns uncertainty, 5% variation and 0.18 ns for the scan mux: about 10.9 ns
North pin to first flop         12.0 - 4.8 - 0.36 = 6.84 ns before derate and setup
South pin to flop, flop to pin  12.0 - 5.4 - 0.36 = 6.24 ns
East pin to flop, flop to pin   12.0 - 6.6 - 0.36 = 5.04 ns
Ring pin to flop, flop to pin   40 - 16 - 0.36 = 23.64 ns
Macro ``dout1`` to capture      12.0 - 6.0 (falling edge) - 0.45 - 0.36 - setup: about 5 ns
Arbitration loop                One cycle: watermark and registered backlogs to grant and the cleared request
Pin to FIFO write               3 cycles planned (pin register, mark, macro capture), 4 allowed
Crossings                       12 ns maximum delay, clock latency ignored
=============================== ======================================================================================================

Clock skew
~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so registers on port paths must arrive within 300 ps of that mean at every corner. The taps and the register groups are balanced at ss, to within 0.03 and 0.04 ns of the latest, and the other corners follow. The clock report bounds the spread at ss and ff. Scan chains run across many taps, and the shift mode's hold between two chain neighbours under different taps meets that spread and the derate of the part of the tree they do not share. The hold repair runs with ``scan_en`` free, so these shift paths are repaired with the functional ones.

IR drop
~~~~~~~

The limit is 3% of 1.8 V, 54 mV, on each rail at the typical corner. Each macro is taken at 8 mW over its own Liberty power (about 4.6 mW with both clocks running), about 12.6 mW, or 101 mW for the eight. The drop is worst over the middle of the strip, far from the east and west feeds, so the north edge is fed through the met4 strap ends as well, and wide met5 straps lie over the macros' supply bars.

Utilization
~~~~~~~~~~~

Utilization counts cells, taps and macros over the core. The base starts at 40%, and taps, the clock tree and repair add some points. The reduced revision keeps the netlist and loses the southern 4% of the core, rounded up to whole rows, so its utilization is about the base's divided by 0.96. The built core is 1,583.04 um tall, so the strip is 24 rows, 65.28 um, and the signed-off layouts reach 43.7% in the base and 45.7% in the reduced revision (runs ``signoff-4`` and ``signoff-4r``), against the limit of 48%.

Reduced revision
----------------

The reduced revision is placed and routed from the base's scan-inserted netlist, unchanged, in an outline whose south edge rises by the southern 4% rounded up to whole rows, 65.28 um at the built core. North, east and west pins stay at their base positions, which lie above the southern 4%, and south pins move north with the edge and keep their order and x positions. Pins are compared with the north-west corner held fixed.

Spare cells and late changes
----------------------------

Once a chip's base layers are made, a logic fix in this block can go in only through metal and vias. Both revisions therefore carry spare gates, added to the finished routed layouts as an ECO that moves none of their cells. Release 1.2 added them to the layouts of release 1.1, and release 1.3 adds them to its own. The flow that connects them has been run once, on a copy of release 1.2's base revision, to change the revision byte of the ID register.

Cluster mix
~~~~~~~~~~~

A late fix in this block is most likely one more term in a control condition (a valid, ready, enable or clear in the lane writers, the drain, the arbiter or a reader), an inverted polarity, one more input to a data select, a compare bit, or a buffer on a net that the fix makes longer. The synthesized netlist is built mostly from these cells: after the flip-flops, ``a22o`` and ``a22oi`` (8.1% and 6.0% of cells), inverters (8.1%), ``nand2`` (6.3%), ``a221oi`` (5.1%), ``o21ai`` (4.1%) and ``nor2`` (2.5%). Each cluster holds 16 spare gates and one tie cell:

=============== ====== =============================================================
Cell            Count  Typical use in a fix
=============== ====== =============================================================
``inv_2``       2      A polarity, or the inverted form of a new term
``nand2_2``     2      One more term in a valid, ready or enable
``nor2_2``      2      The same in the other polarity, or a clear
``a21oi_2``     1      A term added to an AND-OR condition, such as a state hold
``o21ai_2``     1      The same in the OR-AND form
``a22oi_2``     1      A two-way select, as most data steering is built
``nand3_2``     1      A decode of three address or state bits
``mux2_2``      2      A data bit taken from another source or a constant
``xor2_1``      2      Compare bits or a conditional inversion
``buf_4``       1      A reconnected net of moderate length
``buf_8``       1      A long or heavily loaded net
``conb_1``      1      The tie cell of the cluster
=============== ====== =============================================================

A cluster is 51.06 um of row and 138.9 um2, with a plain ``fill_1`` on each side of the tie cell. Its 35 spare inputs are tied alternately to the tie cell's low and high outputs, so no tie net carries more than 18 pins. Spare outputs are left unloaded.

The clusters hold no flip-flop. A spare register needs a clock. On a clock net of the finished layout it would change that net and the clock tree, which the change keeps, and with its clock pin tied it would be an unclocked register that sign-off's ``constrained`` check refuses. It would also be a flip-flop outside the 16 scan chains that doc/integration.rst and the scan description list. Gates wired into a loop are no substitute, because the loop is unscanned state that timing and equivalence cannot follow. A fix that needs a new register or a held value therefore needs new base layers.

Number and placement
~~~~~~~~~~~~~~~~~~~~

About 2% of the standard-cell area is a usual share. The base revision has 916,712 um2 of cells other than fill, decap and taps, and 128 clusters take 17,777 um2, 1.94% (1.89% of the reduced revision's 942,692 um2). That is 2,048 spare gates and 128 tie cells.

Clusters are placed near the logic that a fix would touch. The sites are chosen on a 20 um grid of the core outside the macros, in two passes over the placed logic cells (every cell other than fill, decap and taps), counted in 10 um bins. The first pass picks, one at a time, the site that brings the most cells within 190 um of a cluster, until every cell is that near. On the release 1.1 layouts it needs 93 clusters in each revision, and every logic cell then lies within 191.8 um (base) and 193.5 um (reduced) of a cluster. The second pass places the remaining 35 clusters one at a time where they bring the most cells within 100 um of a cluster, so the dense logic of the east region and the south band gets the most spares. With all 128, 90.4% of the base's logic cells (89.6% of the reduced revision's) lie within 100 um of a cluster. The channel mouths are excluded because routing is tightest there: no site lies within 60 um of a channel and within 80 um of the strip's north or south edge. The north band between the channels and the channels away from their ends stay open, so the lane writers and the drain's capture registers have clusters near them.

The spare cells take the sites of fill and decap cells only. Around each cluster site, within 120 um, the rows are searched for runs of fill and decap cells between taps and logic cells, and the cluster's cells are packed into the nearest runs. A site under a released wire on li1 or met1 is not used, because a spare there could not be reached without moving that wire. The fill and decap cells that the spares overlap are removed, and the free sites that remain are filled again with fill and decap cells. The plain fill cells beside every tie cell of the finished layout are never taken, so no spare and no refill abuts a ``conb_1``, which would break the kit's ``npc.2`` rule.

Names and the spares list
~~~~~~~~~~~~~~~~~~~~~~~~~

Every added cell and net is named for what it is: ``spare_017_nand2_1`` is the second ``nand2_2`` of cluster 17, ``spare_017_tie`` is its tie cell, ``spare_017_low`` and ``spare_017_high`` are its tie nets, and ``spare_fill_*`` are the fill and decap cells that fill the free sites again. Clusters are numbered from west to east in each revision, so cluster 17 of the base and of the reduced revision hold the same cells but need not lie beside the same logic. The hand-off views of each revision include the spares list (``amf_base_spares.csv`` and ``amf_reduced_spares.csv``), with each cell's name, type, cluster and place in the layout.

A metal-only change is made by a flow stage that reads a list of connections, one line for each pin that moves: the instance, the pin and the net it moves to. A net that the list names and the layout lacks is made, so spares can drive each other. Repair buffers differ between the revisions, so a fix in both needs one list for each revision. The stage routes only the nets that it touched. A net that lost a pin is routed anew so that no stub is left, and a net that only gained pins keeps its wiring and gets new branches. Every other wire of the layout is held, and the new wiring is limited to met1 and met2, so met3 and above change only where a net that lost a pin had wire there.

Start database and what each step changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change starts from each revision's finished database, after filler, and not from its checkpoint before filler. The finished database is complete, with its antenna diodes and routes, and only the fill and decap cells that the spares overlap are taken out. Starting before filler would mean running the finishing stage again, which names every fill cell afresh and routes the antenna diodes again, so the comparison with the finished layout would show changes that have nothing to do with the spares.

The tie nets are routed with every wire of the finished layout held in place: for that route every other net is made special, with its wiring as fixed special wiring, and afterwards it takes its own wiring back. The router cannot move a released wire, so no net of the finished layout is rerouted. The steps and what they can change are:

=========================== ==================================================================================================
Step                        What it can change
=========================== ==================================================================================================
Spare and tie placement     Nothing in timing, because the spares connect to no logic. Static IR drop grows by the spares'
                            leakage only. Decoupling capacitance falls by the decaps removed, which static analysis does not see
Tie net routing             New wires on met1 and met2 inside each cluster, whose coupling to their neighbours can move those
                            delays by a picosecond or two. No released wire moves
Metal-only change           The nets that it touches and their new paths through the spares. Base layers stay as they are
=========================== ==================================================================================================

Sign-off's ``frozen`` check compares each final layout with its start. For the spares, it keeps the ports, netlist, logic, clock tree, placement, pins, pin order, outline and the layers met3 to met5 with their vias, and excepts only the ``spare_*`` cells and nets and the fill and decap cells (``FILLER_*``) of the finished layout. Its goals hold ``cells_moved``, ``cells_resized`` and ``cells_removed`` at 0 and ``nets_rerouted`` at the 256 tie nets. For a metal-only change, it keeps the ports, clock tree, placement, base layers, pins, pin order, outline and every layer that the change does not use, with nothing excepted. The netlist and logic change by design, and sign-off's equivalence checks prove the changed layout against the patched RTL instead. Every target holds with the spares, and sign-off is rerun in full on the layouts with spares.

Verification
------------

The reference model (tb/amf_model.sv) and the self-checking testbench (tb/amf_tb.sv) are written from doc/interface.rst. The testbench has at most twelve runs under 40 seconds together. Its ``workload`` run offers a word on every lane every second cycle while all three readers keep requests pending, and prints ``FIGURE acq_cycles_per_row`` and ``FIGURE acq_lost_words``, which the specification bounds at 2.0 and 0. The ordering rules are model-checked in Murphi (doc/ordering_model.rst), and formal proofs cover the lane writers with a symbolic lane index and the arbiter's single grant.

RTL freeze
----------

The RTL was frozen at commit 3dde27c, after the first whole sign-off run and the trigger pipeline that its timing called for. It has changed once since, at commit 066b91f, where two faults in the register crossing were mended (runs/crossing-1.rst). A later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded in runs/.
