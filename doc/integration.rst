Itri-AMF integration
====================

Itri-AMF is the acquisition memory front end of the oscilloscope chip. It sits between the front end on its north edge and the DDR controller on its south edge, sends three 256-bit streams east across the die and is programmed over the register ring on its west edge. It is one flat hard block, ``amf``, in sky130hd with eight SRAM macros, and runs at 83.3 MHz (12.0 ns) at ss_100C_1v60. Its ports, registers and behaviour are specified in the Itri-AMF interface document, and its floorplan and budgets in the Itri-AMF plan.

The block comes in two revisions built from one netlist. The base revision fills the planned outline. The reduced revision gives up the southern 4% of the height to the DDR controller, in case the controller's training sequencer for a second memory vendor is approved. Both have the same ports and the same function, and every pin except those on the south edge is at the same place.

Views
-----

The hand-off views are those of release 1.3, the layouts with spare cells. ``make spares-own-checks`` builds them for both revisions into ``build/spares/<revision>/views/``, where ``<revision>`` is ``base`` or ``reduced``, and ``make views`` builds those of the same layouts without spares into ``build/amf/<revision>/views/``. The files are named alike in both.

============================================= =========================================================================================
File                                          Contents
============================================= =========================================================================================
``amf_<revision>.gds``                        The flow's final layout, copied unchanged, with ``amf_<revision>.gds.txt`` holding its SHA-256 and size
``amf_<revision>.lef``                        Abstract with the outline, the pins and their antenna figures, and the obstructions
``amf_<revision>.v``                          Final netlist
``amf_<revision>_pg.v``                       Final netlist with the VDD and VSS connections, for LVS
``amf_<revision>_<corner>.spef``              Parasitics of the final layout at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``amf_<revision>_func_<corner>.lib``          Timing model of the block in the functional mode at that corner
``amf_<revision>_shift_<corner>.lib``         Timing model of the block in the scan shift mode at that corner
``amf_<revision>_scan_enable_<corner>.txt``   Timing of ``scan_en`` in the scan shift mode at that corner
``amf_func.sdc``, ``amf_shift.sdc``           The block's constraints of the functional and the scan shift mode, each in one file
``amf_<revision>_scan.md``                    Scan chains and test protocol, traced from the final netlist
``amf_reduced_pins.rst``                      Every pin of the reduced revision against the base
``amf_<revision>_spares.csv``                 Layouts with spares only: every spare cell and tie cell, with its cluster and place
============================================= =========================================================================================

The build checks its own views. Every pin of the abstract must equal the final DEF's in name, layer and box. Each functional model must agree with the layout's own timing within 15 ps at eleven ports on the four edges, and each shift model at the scan inputs and outputs of chains 0 and 15, for setup, hold and clock-to-output. The scan enable report must find every scan multiplexer and clock gate reached from ``scan_en`` with positive slack. The pin report must find the kept pins in place and the south pins raised with the edge. ``make views-check-bad``, ``make scan-enable-report-bad`` and ``make pin-report-bad`` show each check refusing a damaged input.

Outline and pins
----------------

=========== ===================== ====================================== ==============================
Revision    Outline (um)          Utilization                            Run
=========== ===================== ====================================== ==============================
Base        4,806.08 x 1,602.08   43.5% (1.2: 43.6%)                     flow's script, commit 51b17a5
Reduced     4,806.08 x 1,536.80   45.6% (1.2: 45.8%; at most 48%)        flow's script, commit 51b17a5
=========== ===================== ====================================== ==============================

Signal pins on the north and south edges are met2 shapes of 0.14 x 0.49 um, and those on the east and west edges are met3 shapes of 0.8 x 0.3 um, each at the die's edge. The supply pins are the ends of the block's straps, 1.6 x 2.0 um on met4 on the north edge and 2.0 x 3.2 um on met5 on the east and west edges. Positions below are the centres of the pins, along the edge from the west end (north and south) or as depth below the north edge (east and west). They hold for both revisions.

North edge, to the front end:

=================== ====== ======= ====================
Group               Pins   Layer   Span (um from west)
=================== ====== ======= ====================
``acq_valid``       8      met2    452.4 to 3,376.2
``acq_data``        256    met2    457.9 to 3,438.7
``acq_mark``        16     met2    454.2 to 3,379.8
VDD, VSS            81, 80 met4    24.2 to 4,789.8
=================== ====== ======= ====================

Each lane's valid, 32 data pins and two marks sit together, and each pair of lanes sits above the write channel that its two macros share, lanes 0 and 1 at the west end.

South edge, to the DDR controller:

=================== ====== ======= ====================
Group               Pins   Layer   Span (um from west)
=================== ====== ======= ====================
``m_axi_w*``        291    met2    2,571.2 to 2,838.0
``m_axi_aw*``       49     met2    2,843.0 to 2,887.2
``m_axi_b*``        6      met2    2,892.2 to 2,896.8
``clk``, ``rst_n``  2      met2    2,901.4 and 2,902.4
``m_axi_ar*``       49     met2    2,907.0 to 2,951.1
``m_axi_r*``        263    met2    2,956.2 to 3,197.2
=================== ====== ======= ====================

The south edge has no supply pin.

East edge, to the three consumers:

=================== ====== ======= =====================
Group               Pins   Layer   Depth (um from north)
=================== ====== ======= =====================
``meas_t*``         323    met3    103.7 to 541.6
``host_t*``         323    met3    549.1 to 987.0
``disp_t*``         323    met3    994.5 to 1,432.4
VDD, VSS            28, 28 met5    26.1 to 1,522.1
=================== ====== ======= =====================

West edge, to the register ring and the tester:

======================================= ====== ======= =====================
Group                                   Pins   Layer   Depth (um from north)
======================================= ====== ======= =====================
``test_mode``                           1      met3    693.9
``scan_out``                            16     met3    696.7 to 737.5
``scan_in``                             16     met3    740.2 to 781.0
``scan_en``                             1      met3    783.7
``ring_rst_n``                          1      met3    792.5
``ring_out_valid``, ``ring_out_data``   9      met3    795.3 to 817.0
``ring_in_valid``, ``ring_in_data``     9      met3    819.7 to 841.5
``ring_clk``                            1      met3    844.2
VDD, VSS                                28, 28 met5    26.1 to 1,522.1
======================================= ====== ======= =====================

No east or west pin lies in the southern 4%, and neither edge changes between the revisions.

Layers over the block
---------------------

Route nothing over the block. Its signals use met1 to met5, and its supply grid has met4 straps running north-south and met5 straps running east-west over the whole die. No layer is free. The abstract therefore closes every layer over the whole outline (``write_abstract_lef -bloat_occupied_layers``) rather than listing the block's wires with gaps between them, which no check has cleared for a parent's wires. Reach each pin from outside the outline on its own layer.

Clocks
------

``clk`` enters on the south edge among the AXI pins and ``ring_clk`` on the west edge. ``clk`` drives a designed tree: a trunk of inverters from a root beside the pin to the die's centre, matched branches to taps in every region, and leaf trees below the taps, whose register groups are evened out on the extracted wires. ``ring_clk`` runs from the west edge to the ring node, which sits near x = 3,100 um beside the core registers, and has a tree of its own there.

============================================== ================ ================ ================
Figure                                         ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
============================================== ================ ================ ================
``clk`` mean insertion delay, base             4.13 ns          2.33 ns          1.58 ns
``clk`` spread over all registers, base        0.27 ns          0.17 ns          0.12 ns
``clk`` port registers from the mean, base     0.12 ns          0.08 ns          0.06 ns
``clk`` mean insertion delay, reduced          4.12 ns          2.33 ns          1.58 ns
``clk`` spread over all registers, reduced     0.29 ns          0.18 ns          0.13 ns
``clk`` port registers from the mean, reduced  0.13 ns          0.08 ns          0.06 ns
``ring_clk`` mean insertion delay, base        3.39 ns          1.87 ns          1.24 ns
``ring_clk`` mean insertion delay, reduced     3.35 ns          1.85 ns          1.23 ns
============================================== ================ ================ ================

The figures are the flow's clock report (``clocks.txt`` of each revision, extracted wires) on the layouts of release 1.3 with spares (commit 51b17a5; runs ``crossing-1`` and ``crossing-1r`` judged them). Release 1.0's tree took 7.67 ns at ss in the base and 7.35 ns in the reduced revision (runs/signoff-4.rst). The timing models carry the same insertion delay at each corner as their clock tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` and ``ring_clk``). Itri-AMF plan, section Clock tree, derives the tree and its figures.

Sign-off reports a clock spread of its own (``clock_skew_ns``): for each clock, mode and corner, the latest minus the earliest arrival at a register clock pin, each arrival the midpoint of its early and late value, without the macros' clock pins and the clock gates, and then the largest of these. That is the flow's clock report's spread over all registers, but sign-off extracts the parasitics itself. On the reduced revision of release 1.3 its figure is 0.366 ns at ss (``crossing-1r``), against 0.292 ns in the flow's clock report; on release 1.2 the two were 0.317 and 0.269 ns, and runs/spares-1.rst traces that difference to two registers that sign-off's extraction moves apart. Sign-off sets no limit on this figure. The flow's limit of 0.30 ns at ss is judged on the flow's extraction, and on sign-off's the reduced revision of release 1.3 is 0.066 ns over it; that difference was not traced.

The block's port budgets count from the mean clock arrival at its registers, not from its clock pin. Every register on a port path arrives within 300 ps of that mean at every corner. Balance the ``clk`` pin as a clock sink with its own insertion delay equal to the block's mean, so that the block's registers see each edge when the registers of the front end, the DDR controller and the consumers do. The same holds for ``ring_clk`` against the ring's neighbours. Because the insertion delay changes with the corner, balance it at every corner, and use the models' clock tree arcs of that corner. If you instead align the clock at the pin, every input loses the insertion delay from its hold margin, about 4 ns at ss.

Port timing and the timing models
---------------------------------

========================================== ================================ ===================================
Ports                                      Budget (input and output delay)  Clock
========================================== ================================ ===================================
North, ``acq_*``                           4.8 ns input                     ``clk``
South, ``m_axi_*``                         5.4 ns input and output          ``clk``
East, ``meas_*``, ``host_*``, ``disp_*``   6.6 ns input and output          ``clk``
West, ``ring_*``                           16 ns input and output, of 40 ns ``ring_clk``
West, ``scan_*``                           4.8 ns input and output          ``clk``, ``ring_clk`` for chain 15
========================================== ================================ ===================================

The minimum input and output delays are 0 ns. The block is timed with a ``sky130_fd_sc_hd__buf_4`` driving every input, 10 fF on every output and 20 fF on the stream outputs, 0.36 ns of setup and 0.05 ns of hold uncertainty, and 5% derates, early and late, on cells and wires (10% on the macros, which have a typical view only).

Each revision has two timing models at each corner, one for each signed-off mode. Use ``amf_<revision>_func_<corner>.lib`` when you time the chip in functional operation and ``amf_<revision>_shift_<corner>.lib`` when you time scan shift. Each model was written in a session of its own, with only its corner loaded, from the routed layout with that corner's parasitics and the constraints of its mode. The clock ports were left undriven, because your timing adds your own clock driver's delay.

============================= ================================== ==================================
Model                         Functional                         Scan shift
============================= ================================== ==================================
Constraints                   ``amf_func.sdc``                   ``amf_shift.sdc``
``scan_en``, ``test_mode``    held at 0, no arcs                 held at 1, no arcs
``rst_n``, ``ring_rst_n``     setup only                         held inactive, no arcs
``scan_in``                   setup and hold                     setup and hold
``scan_out``                  held at 0, no arcs                 clock-to-output
Other ports                   setup, hold and clock-to-output    setup, hold and clock-to-output
============================= ================================== ==================================

The scan arcs of chains 0 to 14 are on ``clk`` and those of chain 15 on ``ring_clk``.

Use the models as follows:

* Keep your 5% derates on the block's instance. The models' delay arcs (clock-to-output and the clock tree arcs) carry no derate of their own, and the model check applies the constraints' 5% to them before comparing.
* Their setup and hold tables already include the block's own on-chip variation, since setup and hold checks take no cell derate.
* Neither model times ``scan_en``, because each mode holds it constant. Its timing stands in the scan enable report (section Test mode and scan).
* For timing across the boundary to the picosecond, time the block flat from ``amf_<revision>_pg.v`` or ``amf_<revision>.v`` with its SPEF and ``amf_func.sdc`` or ``amf_shift.sdc``.

Both SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``), which places the port budgets at the registers' mean arrival. Flat timing needs that file, or those lines replaced by your own reference to the mean arrival.

Resets
------

``rst_n`` resets the core and is also the reset of the AXI interface (ARESETn), shared with the DDR controller. Drive both from one net, so that a core reset clears both ends of every burst. ``ring_rst_n`` resets the register ring node. Both assert asynchronously and are released through a two-flop synchronizer in their own clock. Their release needs no timing from you, and you may assert either at any moment against either clock: the register handshakes between the two clocks see each reset through a synchronizer whose assertion is also synchronized. Every VALID and READY that the block drives is 0 from the assertion of ``rst_n`` until after its release, and every port may transfer in the first cycle after the block's reset ends. The minimum length of each reset, and what each does alone, are given in the Itri-AMF interface document, section Resets.

In test mode (``test_mode`` at 1) the synchronizers pass the reset pins straight through to the flip-flops.

Supply and power
----------------

The block has one supply pair, VDD and VSS (1.8 V nominal). Connect the chip's grid at the supply pins alone: the met5 strap ends on the east and west edges (28 of each net on each edge) and the met4 strap ends on the north edge (80 of each net). The block's static drop was computed with its feed at exactly those points. The met5 straps stop above the southern 4%, and the same pins serve both revisions.

=============================================== ========================================= ==============
Figure                                          Value                                     Run
=============================================== ========================================= ==============
Static drop, VSS, base                          1.48% (26.7 mV) of 1.8 V                  ``signoff-8``
Static drop, VDD, base                          0.69% (12.5 mV)                           ``signoff-8``
Static drop, VSS, reduced                       1.50% (26.9 mV)                           ``signoff-8r``
Static drop, VDD, reduced                       0.70% (12.5 mV)                           ``signoff-8r``
Power on the workload at tt_025C_1v80, base     159.7 mW, 19.5 mW of it in the clock      ``signoff-8``
Power on the workload at tt_025C_1v80, reduced  160.4 mW, 20.3 mW of it in the clock      ``signoff-8r``
Of it in the eight macros                       101 mW                                    ``signoff-8``
=============================================== ========================================= ==============

The specification allows 3% per rail (54 mV) with each macro taken at 8 mW over its own Liberty power, about 12.6 mW a macro. Both the drop and the power rest on that 8 mW and on the macros' typical-only view, and are estimates. The workload is the testbench run that offers a word on every lane every second cycle while all three readers keep requests pending. The drop of your grid up to the block's pins adds to the block's own, so keep your share to the 3% less the block's 26.7 mV (26.9 mV in the reduced revision).

Test mode and scan
------------------

Every flip-flop is a scan flip-flop on one of 16 chains. Chains 0 to 14 shift on ``clk`` and hold 1,090 or 1,091 flip-flops each, and chain 15 shifts on ``ring_clk`` with 730 flip-flops, 17,091 in all (scan description of each revision). No chain crosses between the clocks, and no chain inverts its data. The scan description in the views lists each chain with its pins.

=============== ================== ================== ==================
Port            Shift              Capture            Functional
=============== ================== ================== ==================
``test_mode``   1                  1                  0
``scan_en``     1                  0                  0
``rst_n``       1                  1                  system reset
``ring_rst_n``  1                  1                  system reset
``clk``         25 MHz             pulse              83.3 MHz
``ring_clk``    25 MHz             pulse              25 MHz
=============== ================== ================== ==================

Hold both resets inactive while the chains shift, because with ``test_mode`` at 1 an asserted reset clears the flip-flops directly. ``scan_en`` is also the test enable of every clock gate, and every flip-flop shifts. Read a chain's last captured bit once ``scan_en`` is 1 again, before the first shift edge, because ``scan_out`` is 0 while ``scan_en`` is 0. The bit appears at ``scan_out`` at most 1.57 ns after ``scan_en`` rises at the block's pin (1.56 ns in the reduced revision), at ss. In functional operation tie ``scan_en`` and ``test_mode`` to 0.

Neither signed-off mode times ``scan_en``, because each holds it constant. ``make scan-enable-report`` times it on its own, on the routed layout with extracted parasitics at each corner, at the 40 ns shift clocks of ``amf_shift.sdc`` with ``scan_en`` free. It times every path from the pin to the scan multiplexer of each flip-flop and to the test enable of each clock gate, against the budget of the ``scan_*`` ports on ``clk`` (4.8 ns, and 0 ns at least), and against the same budget on ``ring_clk`` for chain 15 and the ring's two clock gates. It fails on a negative slack, and when ``scan_en`` does not reach every one of those pins. The figures below come from release 1.3's layouts with spares (commit 51b17a5).

======================================= ============== ============== ==============
Figure                                  ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
======================================= ============== ============== ==============
Latest arrival from the pin, base       8.17 ns        4.60 ns        3.10 ns
Worst setup slack, base                 25.29 ns       29.47 ns       31.19 ns
Worst hold slack, base                  3.58 ns        2.02 ns        1.36 ns
Latest arrival from the pin, reduced    9.81 ns        5.53 ns        3.75 ns
Worst setup slack, reduced              23.98 ns       28.73 ns       30.74 ns
Worst hold slack, reduced               1.77 ns        1.02 ns        0.67 ns
======================================= ============== ============== ==============

The worst setup slack lies at a clock gate at every corner, because a gate takes its clock above the leaf tree that it drives, well before the registers do. From these figures the tester must hold ``scan_en`` stable over the window below around every shift edge and the capture edge. The times are taken at the block's ``scan_en`` pin and count from the clock edge at the block's registers (their mean arrival), as the port budgets do, and they include the uncertainty and the derates.

============ ========== ================================== ==================================
Clock        Revision   Stable from, before the edge (ss)  Stable until, before the edge (ff)
============ ========== ================================== ==================================
``clk``      base       9.91 ns                            1.36 ns
``clk``      reduced    11.22 ns                           0.67 ns
``ring_clk`` base       9.56 ns                            1.46 ns
``ring_clk`` reduced    9.98 ns                            2.25 ns
============ ========== ================================== ==================================

``scan_en`` therefore needs no hold time after an edge, and may change as early as 0.67 ns before a ``clk`` edge. For either revision, change it after the last shift edge and at least 11.22 ns before the capture edge, and after the capture edge and at least 11.22 ns before the first shift edge. If the tester drives both clocks in phase, the ``clk`` figures cover ``ring_clk`` as well. The report times the 40 ns shift period only, so a capture edge that comes sooner after the last shift edge must still leave those 11.22 ns. At the chip's own pins, the window moves by the delay from the chip's ``scan_en`` pin to the block's and by the chip's clock insertion delay to the block.

The reduced revision
--------------------

The reduced revision is placed and routed from the base's scan-inserted netlist, unchanged, in an outline whose south edge rises by 4% of the core's height, rounded up to whole rows: 24 rows of 2.72 um, 65.28 um. The rows, taps and supply rails of that strip are removed, the straps that crossed into it are cut at the new edge, and the south pins move north with the edge at their own x and in their own order. In the base revision the strip holds only rows of cells, because the plan kept the clock root, every met5 strap and every east and west pin above it.

The pin report of the final layouts finds all 1,305 north, east and west pins, supply pins included, exactly at their base positions, and the 660 south pins raised by 65.28 um at their x and in their order, with no difference. The README records the same result of ``make check-pins``.

To change revisions in the chip, swap the GDS, LEF, netlists, SPEF and models, and raise the DDR controller's connections to the south pins by 65.28 um. Nothing on the other three edges moves.

The reduced revision's die starts 65.28 um above the origin of its GDS, which is the design's origin. Its abstract counts from the die's lower left corner and gives the offset in its FOREIGN statement (``FOREIGN amf 0 -65.28``). If your tools do not apply a FOREIGN offset, place the GDS cell 65.28 um below the macro's origin.

The reduced revision's whole sign-off run of release 1.3 is ``crossing-1r``, on the layouts of commit 51b17a5; the README gives its figures and verdict. Release 1.2's were ``spares-1r`` and ``release-4r``, release 1.1's ``signoff-8r`` and ``release-3r``, and release 1.0's ``signoff-4r`` and ``release-1r``.

Spare cells
-----------

Releases 1.2 and 1.3 carry 128 clusters of spare gates in each revision, so that a late logic fix can be made in metal and vias alone. Each cluster holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, an ``a21oi_2``, an ``o21ai_2``, an ``a22oi_2``, a ``nand3_2``, two ``mux2_2``, two ``xor2_1``, a ``buf_4`` and a ``buf_8``, with a ``conb_1`` whose two outputs tie every spare input. Spare outputs are unconnected. The clusters lie within about 194 um of every logic cell, and more of them in the east region and the south band, where most logic is. Itri-AMF plan, section Spare cells and late changes, gives the mix, the number and the sites.

``amf_<revision>_spares.csv`` among each revision's views lists every spare cell and tie cell with its cluster and its place in the layout (lower left corner, in um). Cells are named ``spare_<cluster>_<kind>_<n>``, tie cells ``spare_<cluster>_tie``, and tie nets ``spare_<cluster>_low`` and ``spare_<cluster>_high``. Cluster numbers run from west to east in each revision, so the same number can lie beside different logic in the base and the reduced revision.

A fix is a list of connections, one line for each pin that moves (instance, pin, new net), which ``flow/spare_connect.tcl`` makes on the released database. It routes the nets that lost or gained a pin on met1 and met2 with every other wire of the layout held in place, so the base layers, met4, met5 and their vias stay as they are. eco/id_revision holds a worked example, which changes the ID register's revision byte from 0x01 to 0x02 with one ``nand2_2`` and two ``mux2_2`` of one cluster and a ``buf_4`` of the next (``make drill`` at commit 0c54208, on release 1.2; signed off by ``drill-3``, runs/drill-1.rst). Its first version left out the buffer and failed sign-off's slew limit on the net that a ``buf_1`` then drove 100 um, so check the drive of every net that a fix lengthens. The spare cells hold no flip-flop, so a fix that needs a new register or a held value needs new base layers.

Known limits
------------

* Release 1.3 (layouts of commit 51b17a5, with spare cells) mends the register crossing. Both revisions are signed off (``crossing-1``, ``crossing-1r``); neither has a release run. Release 1.2 (layouts of commit 88eacc5) and release 1.1 (layouts of commit 668af24) are signed off and released in both revisions with the faults that release 1.3 mends, and release 1.0 (commit 9ac50ba) stays buildable. The figures here are release 1.3's unless they name another release.
* The clock network takes 19.3 mW (base) and 19.4 mW (reduced) at tt on the workload in release 1.3 (19.5 and 20.3 mW in release 1.2), more than release 1.0's 17.6 and 17.7 mW; that is the price of the shorter, even tree (runs/power-1.rst).
* The clock network holds 126 (base) and 123 (reduced) clones of the 85 clock gates, and 186 and 340 delay cells that even out register groups. Sign-off's equivalence check proves each final netlist equal to synthesis with them, and ``make equiv-final`` proves each final netlist equal to the RTL register by register, with every clone taken as a copy of its original gate (both revisions of release 1.3 pass with 17,180 registers paired, on the layouts without spares; a clone moved to another enable was refused on release 1.1's).
* The macros have a typical timing view only, derated by 10%. Every figure on a path through them, and the macros' power, is an estimate.
* The timing models leave out ``scan_en``, which both modes hold constant. Its window stands under Test mode and scan, from a report of its own rather than from sign-off.
* The functional models agree with the layout within 15 ps at the eleven ports that their check reads, and the shift models at the scan inputs and outputs of chains 0 and 15. Other ports are written by the same command from the same session but are not compared one by one.
* The display restart case and the status reads across a core reset are checked by extra bench runs, which sign-off counts for coverage and mutants but not in its bench check. ``make status-reset`` runs the second with the handshake probes that show every state of the status handshake hit.
