spares-1 and spares-1r: release 1.2, spare clusters on release 1.1
===================================================================

Release 1.2 is the released layouts of release 1.1 (commit 668af24) with 128 clusters of spare gates added to each revision by ``make spares`` at commit 88eacc5. The frozen RTL (3dde27c) and the synthesized netlist are unchanged. ``make spares`` first builds the layouts of release 1.1 from the committed flow and checks their GDS against runs/release-1.1.sha256, the SHA-256 that runs/signoff-8.rst records, and then runs ``flow/spare_sites.py`` and ``flow/spares.tcl`` on each revision's final database. In the working checkout the spare stage ran on its own (``make BUILD=build/amf12 ECO=spares layouts``, which ``make spares`` calls), on the release 1.1 layouts already built there, and ``make release-1.1-check`` passed on those layouts afterwards. signoff/amf-spares.toml judges the result, with a ``frozen`` comparison against the final DEF of release 1.1.

======================  =========  ==============================================================  =========
Step                    Revision   Outcome                                                         Time
======================  =========  ==============================================================  =========
spare stage             both       128 clusters each, release 1.1 checked (both SHA-256 equal),    not timed
                                   0 routing violations, 0 nets of release 1.1 rerouted
own checks and views    both       all passed (below)                                              not timed
spares-1                base       ``--record``, 8 jobs: SIGNOFF PASS amf-spares-base              5,521 s  
spares-1r               reduced    ``--record``, 8 jobs: SIGNOFF PASS amf-spares-reduced           4,437 s  
======================  =========  ==============================================================  =========

spares-1 shared the machine with other work for part of its time (the own checks, the continuous integration run of commit 9470a1b, the drill's layout and a few ``--only`` runs), so it took longer than release 1.1's 4,424 s. spares-1r ran alone, in 4,437 s against 4,150 s. KLayout's DRC deck sets the length of each run.

The change
----------

The sites come from a greedy cover of the placed logic cells (Itri-AMF plan, section Spare cells and late changes). Each revision's spare stage placed the same 2,176 cells: 2,048 spare gates and 128 tie cells, with a plain fill cell on each side of every tie cell.

=========================================================  ===========  ===========
Figure (spare stage)                                       Base         Reduced
=========================================================  ===========  ===========
Placed logic cells of release 1.1                          71,104       72,180
Clusters that cover every logic cell within 190 um         93           93
Farthest logic cell from a cluster, all 128 clusters       190.8 um     193.5 um
Logic cells within 100 um of a cluster                     90.4%        89.6%
Fill and decap cells of release 1.1 removed                1,674        1,740
Tie nets routed on met1 and met2                           256          256
Routing violations in the whole layout (router's check)    0            0
Nets of release 1.1 whose wiring changed (DEF compared)    0            0
Utilization (flow's script)                                43.6%        45.8%
=========================================================  ===========  ===========

The first try routed the tie nets with an incremental run of the router on the released routes. It moved 270 nets of release 1.1 in the base, 16 of them clock leaf nets, because the router makes way for new wires by moving old ones. Marking the old nets ``dont_touch`` changed nothing. The stage now routes the tie nets alone, with every other net made special for the route and its wiring held as fixed special wiring, and gives each net its own wiring and type back afterwards. Held wiring then shut 516 spare pins in, where a released met1 wire ran over the cell, so spares now take only sites that no released li1 or met1 wire crosses. With both, no net of release 1.1 moves. The routing also marks the nets of the clock tree as clock nets, which the stage undoes, so that their ``USE`` in the DEF stays as released.

Sign-off
--------

Both runs printed SIGNOFF PASS with 30 checks passing and ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (the record was written, not compared). ``frozen`` passed every item in both revisions: ports, netlist, logic, clock tree, placement, pins, pin order, outline, and the layers met3, via2, met4, via3, met5 and via4, with no change outside the ``spare_*`` names. An earlier ``--only`` run on the base had also listed ``FILLER_*`` under ``except``, and sign-off refused it because no change matched: it does not count fill and decap cells as cells of the netlist or the placement.

From spares-1 (the reduced revision's spares-1r gives the same items)::

  PASS  frozen       15 of 15 items passed, 1168 s
          note: netlist: frozen.except allows 2176 changes
  PASS  goals        7 of 7 items passed, 0 s
  PASS  drc          3 of 3 items passed, 5506 s
  PASS  lvs          10 of 10 items passed, 3335 s
  PASS  antenna      1 of 1 items passed, 1587 s
  SIGNOFF PASS amf-spares-base: 30 passed; not applicable: rebuilt, levels, faults, record

=====================  ========  ========
``frozen`` figure      Base      Reduced
=====================  ========  ========
``cells_added``        2,176     2,176
``cells_removed``      0         0
``cells_resized``      0         0
``cells_moved``        0         0
``nets_rerouted``      256       256
=====================  ========  ========

The 2,176 added cells are the spare gates and tie cells; sign-off leaves fill cells out of the count. ``nets_rerouted`` counts every net whose wiring differs from the start, so the 256 new tie nets count, and the goal holds it at 256. A comparison of each net's wiring in the two final DEFs found the 256 tie nets new and none of the 72,317 nets of release 1.1 changed, in either revision.

Figures of release 1.1 (runs ``release-3`` and ``release-3r``, which equal ``signoff-8`` and ``signoff-8r``) and of release 1.2, all from sign-off's reports:

========================================  ============  ============  ============  ============
Figure (sign-off)                         Base 1.1      Base 1.2      Reduced 1.1   Reduced 1.2
========================================  ============  ============  ============  ============
Setup slack, worst of both modes at ss    +1.494 ns     +1.493 ns     +1.127 ns     +1.126 ns
Hold slack, worst of every corner, mode   +0.007 ns     +0.007 ns     +0.029 ns     +0.029 ns
Port registers from the mean, ss          0.113 ns      0.113 ns      0.105 ns      0.106 ns
Mean clock arrival at ss                  4.025 ns      4.025 ns      4.169 ns      4.172 ns
Clock spread at ss (sign-off)             0.260 ns      0.259 ns      0.320 ns      0.317 ns
Clock slew at tt                          126.0 ps      126.0 ps      122.8 ps      122.8 ps
Static drop, VSS                          1.48%         1.48%         1.50%         1.50%
Clock network power at tt, workload       19.53 mW      19.54 mW      20.28 mW      20.29 mW
Total power at tt, workload               159.66 mW     159.68 mW     160.35 mW     160.37 mW
Leakage power at tt                       0.14334 mW    0.14334 mW    0.14326 mW    0.14326 mW
Wire capacitance at ss                    850.6 pF      855.6 pF      843.0 pF      847.9 pF
Cell area (without fill)                  916,922 um2   934,699 um2   942,859 um2   960,636 um2
Placed cells (without fill)               71,104        73,280        72,180        74,356
Signal wire length                        4,701,399 um  4,725,349 um  4,618,425 um  4,642,056 um
Vias                                      615,971       623,707       609,507       617,212
Utilization (sign-off)                    43.38%        43.62%        45.53%        45.78%
DRC markers, LVS, antenna nets            0, clean, 0   0, clean, 0   0, clean, 0   0, clean, 0
========================================  ============  ============  ============  ============

The spares add 0.013 mW (base) and 0.020 mW (reduced) to the total power, under 0.013%, and 0.005 and 0.010 mW to the clock network. The spares do not switch. What they add is the coupling of the 5 pF of tie wires to their switching neighbours, and a leakage too small to show at five decimals (the kit's tt Liberty gives 0.058 nW for a cluster). The worst setup path moved by 0.2 ps and the worst hold path by 0.1 ps.

The flow's clock report of the release 1.2 layouts gives, base and reduced: ``clk`` mean at ss 4.096 and 4.207 ns, spread 0.270 and 0.269 ns at ss (release 1.1: 0.269 and 0.268 ns) and 0.135 and 0.127 ns at ff (unchanged), port registers within 0.119 and 0.102 ns of the mean.

Own checks and views
--------------------

``make spares-own-checks`` on the release 1.2 layouts: pins of the reduced revision against the base, 1,305 kept and 660 south pins, 0 differences; scan shift 16 of 16 chains and four-state reset 26 of 26 on each revision's final netlist; the timing models, 44 figures in the functional and 16 in the shift mode at each corner, 0 beyond 15 ps; the ``scan_en`` report passes at every corner; the abstracts' 1,965 pins and 2,235 shapes equal the DEFs'. The views hold ``amf_base_spares.csv`` and ``amf_reduced_spares.csv``.

Worst paths
-----------

Listed by runs/worst_paths.py from sign-off's reports; they are release 1.1's paths, and the slacks moved by under a picosecond.

Base, spares-1:

Setup, mode func, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``m_axi_wready``
     - ``u_port.g_slot[0].u_gate.u_cell_clone_1`` (setup)
     - +1.494
     - port budget against a capture clock at 2.55 ns
   * - ``disp_tready``
     - ``u_disp.u_out.u_skid_gate.u_cell_clone_1`` (setup)
     - +1.519
     - port budget against a capture clock at 2.42 ns
   * - ``disp_tready``
     - ``u_disp.u_out.u_skid_gate.u_cell`` (setup)
     - +1.548
     - port budget against a capture clock at 2.18 ns

Hold, mode func, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``m_axi_rid[0]``
     - ``u_port.r_id_q[0]$_DFF_PP0_`` (hold)
     - +0.007
     - port budget against a capture clock at 1.64 ns
   * - ``m_axi_rdata[254]``
     - ``u_port.r_data_q[254]$_DFF_P_`` (hold)
     - +0.012
     - port budget against a capture clock at 1.62 ns
   * - ``m_axi_rdata[195]``
     - ``u_port.r_data_q[195]$_DFF_P_`` (hold)
     - +0.018
     - port budget against a capture clock at 1.62 ns

Reduced, spares-1r:

Setup, mode func, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``host_tready``
     - ``u_host.u_out.u_skid_gate.u_cell`` (setup)
     - +1.126
     - port budget against a capture clock at 3.18 ns
   * - ``host_tready``
     - ``u_host.u_out.u_skid_gate.u_cell_clone_2`` (setup)
     - +1.537
     - port budget against a capture clock at 2.91 ns
   * - ``meas_tready``
     - ``u_meas.u_out.u_skid_gate.u_cell`` (setup)
     - +1.587
     - port budget against a capture clock at 2.70 ns

Hold, mode func, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_host.u_return.g_entry[3].word_q[158]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[44]$_DFF_P_`` (hold)
     - +0.029
     - clock skew (+0.24 ns)
   * - ``u_host.u_out.skid_data[31]$_DFF_P_``
     - ``u_host.acc[40]$_DFFE_PP_`` (hold)
     - +0.031
     - clock skew (+0.22 ns)
   * - ``u_host.u_out.skid_data[7]$_DFF_P_``
     - ``u_host.acc[33]$_DFFE_PP_`` (hold)
     - +0.031
     - clock skew (+0.22 ns)

The clock spread figures
------------------------

Sign-off's ``clock_skew_ns`` and the flow's clock report both take, for every ``clk`` register clock pin (16,361 of them; macro clock pins and clock gates left out), the midpoint of its early and late arrival, and report the latest less the earliest. Sign-off does this for each clock, mode and corner and keeps the largest, which is ``clk`` at ss in both modes. Its timing report of each corner lists every sink (``timing/func/ss_100C_1v60/sta.tsv``, rows ``sink clk PIN LATENCY``), and no launch and capture pair or pessimism removal enters. The two figures differ because sign-off extracts the parasitics itself, while the clock report uses the flow's extraction.

===========  ===============================================  ================  =============  =================
Revision     Register clock pin                               Place (um)        Sign-off (ns)  Flow's wires (ns)
===========  ===============================================  ================  =============  =================
Reduced 1.1  ``u_drain.g_lane[5].south_q[29]`` (latest)       2,878.2, 1,112.5  4.362          4.321
Reduced 1.1  ``u_meas.u_request.backlog[18]`` (earliest)      3,653.8, 416.2    4.043          4.098
Base 1.1     ``g_lane[4].u_lane.mem_write_addr[8]`` (latest)  2,399.8, 867.7    4.183          4.205
Base 1.1     ``u_seg_table.dropped_triggers[13]`` (earliest)  2,991.4, 593.0    3.924          4.015
===========  ===============================================  ================  =============  =================

In the reduced revision the two extreme registers are 0.320 ns apart on sign-off's wires and 0.222 ns apart on the flow's. Sign-off's extraction puts the drain register, in the read channel between macros 5 and 6, 41 ps later and the backlog register in the south band 56 ps earlier, so its spread ends 0.052 ns above the clock report's 0.268 ns. The latest register shares its leaf buffer with ``south_q[25]`` alone, behind a delay cell that the ECO added, and the next latest sink (``u_meas.u_return.g_entry[0].word_q[137]``) arrives 24 ps earlier: without those two registers the figure would be 0.296 ns. In the base the pair is 0.190 ns apart on the flow's wires, other registers set the clock report's 0.269 ns, and sign-off's figure ends 0.009 ns below it. The same registers set sign-off's figure in release 1.2 (0.259 and 0.317 ns). The arrivals on the flow's wires come from the layout tool's timer with each extraction read in turn, which gives sign-off's sinks within 2 ps when it reads sign-off's parasitics.

Sign-off sets no limit on this figure. The flow's own limit of 0.30 ns at ss (Itri-AMF plan, section Clock tree) is judged on the flow's extraction, and on sign-off's the reduced revision is 0.017 to 0.020 ns over it. Which extraction is closer to silicon was not determined, and the clock report's own extreme registers were not traced.

Pictures
--------

doc/images/amf-base-spares.png and amf-reduced-spares.png (``make pictures-spares``) show each revision's placed cells with the spare cells highlighted.

Release runs and ``make signoff``
---------------------------------

``make signoff SIGNOFF_FLAGS=--release DRILL_FLAGS=--record`` ran as one command in a clean clone of commit 250b589, which adds only records, notes and the Makefile's ``DRILL_FLAGS`` to 88eacc5 and changes nothing that the layouts are built from. It ran with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, with ``build/`` a link to a folder of its own under /var/cache. In 1,964 s it rebuilt both layouts of release 1.1 from the committed flow, checked their GDS against runs/release-1.1.sha256 (both ``OK``), built release 1.2 in both revisions, ran the own checks and wrote the views, and built the drill. It then ran the sign-off command on release 1.2's base, its reduced revision and the drill, one whole run at a time, at the Makefile's 8 jobs.

=====================  ========  ==============================================================  ========
Run                    Revision  Outcome                                                         Time
=====================  ========  ==============================================================  ========
release-4              base      ``--release``: SIGNOFF PASS amf-spares-base, 30 checks,          4,288 s
                                 ``frozen`` and ``record`` (24 of 24) passing
release-4r             reduced   ``--release``: SIGNOFF PASS amf-spares-reduced, 30 checks,       4,498 s
                                 ``frozen`` and ``record`` (24 of 24) passing
=====================  ========  ==============================================================  ========

The drill's run from the same command is recorded in runs/drill-1.rst. The GDS files that the clone built for release 1.2 have the same SHA-256 as those of spares-1 and spares-1r (base ``e4651b5e...88d2``, reduced ``a4586e22...5e7f``), and every figure of release-4 and release-4r equals spares-1's and spares-1r's; only the time of the RTL simulation differs. The own checks in the clone gave the results above: pins 0 differences, scan shift of 16 of 16 chains, and the abstract's 1,965 pins and 2,235 shapes with 0 differences.

From release-4 (release-4r lists the same checks, with ``drc`` in 4,497 s)::

  PASS  frozen       15 of 15 items passed, 853 s
          note: netlist: frozen.except allows 2176 changes
  PASS  slack        42 of 42 items passed, 1647 s
  PASS  electrical   19 of 19 items passed, 1640 s
  PASS  drc          3 of 3 items passed, 4287 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS amf-spares-base: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in the clone, because the locked copies that it compares with lie beside the working checkout, not beside the clone; so it was in release 1.1's release runs. In the working checkout, the sign-off command's own lock comparison (``signoff lock``) passed on the same day: 0 of 17 locked files missing or changed, and 0 pending rows.

Not run
-------

The times of the spare stage and of the own checks were not taken on their own; the clone's 1,964 s cover the rebuild of release 1.1, its check, release 1.2 with its own checks and views, and the drill.
