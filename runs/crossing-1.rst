crossing-1 and crossing-1r: release 1.3, the register crossing mended
=====================================================================

Release 1.3 mends two faults in the crossing between ``clk`` and ``ring_clk`` (``amf_regs``, with ``amf_ring_node`` and the reset synchronizers), which releases 1.0 to 1.2 carry, and lays both revisions out anew from the changed RTL with 128 spare clusters each, as release 1.2 had. The RTL changed at commits 066b91f (the register block and the top level) and 6cbb1b2 (one clock gate enable in the AXI port). The layouts are those that ``make spares`` builds at commit 51b17a5. They were built in the working checkout at commit a137870, from the same RTL, flow and settings (the three commits between change only make targets, the simulator's make include and the status-reset bench), and signoff/amf-spares.toml judges them, with its ``frozen`` comparison against the same layouts before the spares.

The faults
----------

A core reset alone could change the status that the ring returns. ``amf_regs`` cleared ``status_toggle`` with the core reset, and the status bus's clock gate enable was not qualified by it. With the toggle at 1 and not yet acknowledged, the reset returned it to 0, the next ``clk`` edge loaded the bus with the counters that the reset had just cleared, and the ring node, whose synchronizer already held the 1, took the bus, and took it again when it saw the toggle back at 0. Status reads during the reset then returned 0 instead of the last snapshot (Itri-AMF interface, sections Status registers and Resets).

The ring reset's assertion reached the core's logic as data between ``clk`` edges. The core's copy of the ring reset came from a reset synchronizer, which asserts at once and only synchronizes the release, and ``amf_regs`` used it in ``commit``, the enable of the clock gate that loads the whole control set and the D input of the DISP_START and CLEAR flops, and in ``tracking``, ``capture`` and ``pending``. The gate's latch could close on a changing enable, so some control flops could take a transfer and others not. No zero-delay simulation shows this. It follows from the structure, and sign-off's crossing check does not judge reset-domain crossings.

The mend
--------

The core sees each reset through a plain two-flop synchronizer, ``u_ring_reset_sync`` and ``u_core_reset_sync`` of ``amf_sync``, so both assertion and release act at a ``clk`` edge, and the core-side reset synchronizer of the ring reset is removed. The status bus loads only while the handshake is idle and both synchronized resets are inactive, and the toggle changes three cycles after the load unless the synchronized core reset has fallen by then. The sources clear at the reset's assertion and the synchronized copy falls by the third edge, so no set that the reset may have cleared is announced, and the bus holds still from its announcement until the ring node has taken it. The toggle has no asynchronous reset: a core reset leaves it alone, and the synchronized ring reset sets it to 0 while the node clears its acknowledgement. The AXI port's R data clock gate took ``ready_q``, which falls at the core reset's assertion, and now takes every valid beat; the data is used only with ``r_valid_q``, which still requires ``ready_q``.

Two crossings keep a bus that one side's reset clears under the other side's capture, and each discards what it takes then. The ring reset clears the node's held control bus; a capture that meets it is discarded, because the core commits only after its synchronized copy of the ring reset has stayed inactive for three more cycles, and that copy falls within two edges of the assertion. The core reset clears the values that the node reloads after a ring reset; the node confirms its synchronized copy of the core's ready flag for four cycles after the reload and discards the reload if it falls. The crossing reasons in signoff/amf.common.toml say the same.

Tests
-----

The bench ``amf_status_reset_tb`` (tb/amf_status_reset_tb.sv) acquires a different number of rows in each of 128 trials, waits until WRITE_ROW and ACK_ROW agree twice, asserts ``rst_n`` alone at an offset of 0.45 + 3.3 k ns from a ``ring_clk`` edge, which spans 419 ns against a handshake period of at most 336 ns, and reads WRITE_ROW and ACK_ROW five times during the reset. With ``STATUS_HANDSHAKE_PROBE`` defined (``make status-reset``, which ``make ci`` runs) it also counts the trials by the state of the toggle and the acknowledgement at the assertion and fails if a state has none. Sign-off runs it as an extra bench, for coverage and mutants, without the probes, because its mutant runs flatten the block's hierarchy that the probes name. The first version compiled the probes always, and sign-off's mutants check then stopped with a build error, first seen in a continuous integration run of commit d4bf55a.

==============================  ============  ============  ============  ============  =========
RTL                             toggle 0/0    toggle 0/1    toggle 1/0    toggle 1/1    Verdict
==============================  ============  ============  ============  ============  =========
Commit 0c54208 (before)         0 of 21       0 of 44       38 of 41      12 of 22      50 of 128 trials fail
This RTL                        0 of 24       0 of 32       0 of 44       0 of 28       BENCH PASS
==============================  ============  ============  ============  ============  =========

Each cell gives the failing trials of that (toggle, acknowledgement) state. On the RTL of commit 0c54208, the bench's last lines were::

  failed trials: 0 2 5 8 12 15 16 19 23 26 27 29 30 33 36 37 39 40 44 47 50 51 54 58 61 62 64 65 ...
  handshake period up to 264.0 ns, offsets span 419.1 ns
  128 trials, 50 errors, simulated 1549494000 ps
  BENCH FAIL

The bench gives the same results under Verilator and the simulator, and without the probes all 128 trials pass under Verilator on this RTL. The top-level bench's 16 items pass on the new RTL with the same figures as before (``bench_cycles`` 17,178, 2.0 cycles a row, no lost word), and the locked ring unit bench passes.

``make reset-reach`` (tests/reset_reach.tcl) traces each reset port through logic and through reset synchronizer stages, whose outputs fall at the assertion, in a gate-level netlist. It passes only where every register, clock gate and port that the reset reaches is a reset pin of its own domain, the first stage of a two-flop synchronizer whose stages the reset does not reset, the data input of a register that the same reset holds, or an output port that must follow the reset (``m_axi_bready`` and ``m_axi_rready`` for ``rst_n``). Scan data and scan enable pins are left out, because ``scan_en`` is 0 in the functional mode, and anything that it cannot read or classify fails.

On the final netlists of release 1.3 with spares (``make spares-own-checks``), both resets pass in both revisions with the same counts:

=============================================  ==============  ==============
Endpoint pins reached (both revisions)         ``ring_rst_n``  ``rst_n``
=============================================  ==============  ==============
Reset or set pins, own domain                  721             4,279
D of a two-flop synchronizer's first stage     1 (``clk``)     1
D of a register that the same reset holds      0               2
Output ports that must follow the reset        0               2
Scan data pins, left out                       2               3
Clock gate enables, other D pins, other        0               0
=============================================  ==============  ==============

From the base revision's log::

  reset reach ring_rst_n: clk       D, synchronizer         1  pass
  reset reach ring_rst_n: ring_clk  reset or set          721  pass
  reset reach ring_rst_n: ring_clk  scan data               2  left out
  reset reach ring_rst_n: reset synchronizer in ring_clk: u_ring_reset.stage1$_DFF_PN0_ > u_ring_reset.stage2$_DFF_PN0_
  reset reach ring_rst_n: two-flop synchronizer in clk: u_regs.u_ring_reset_sync.stage1$_DFF_P_ > u_regs.u_ring_reset_sync.stage2$_DFF_P_
  reset reach ring_rst_n: PASS

So the only ``clk``-domain register that the ring reset reaches as data is the first stage of ``u_regs.u_ring_reset_sync``, whose two stages have no reset, and it reaches no clock gate enable. ``rst_n`` reaches its own domain's reset pins, the first stage of ``u_regs.u_core_reset_sync``, the D inputs of ``u_port.b_valid_q`` and ``u_port.r_valid_q`` behind ``u_port.ready_q``, which the same reset holds, and the READY outputs, which the interface requires to fall at the assertion.

On the synthesized netlist of commit 0c54208 the ring reset fails at eight pins, all in ``amf_regs``::

  reset reach ring_rst_n: clk       clock-gate enable       2  FAIL 2
  reset reach ring_rst_n: ring_clk  reset or set          721  pass
  reset reach ring_rst_n: reset synchronizer in clk: u_ring_reset_core.stage1$_DFF_PN0_ > u_ring_reset_core.stage2$_DFF_PN0_
  reset reach ring_rst_n: FAIL clk D: u_regs.clear_pulse$_DFF_PP0_/D (dfrtp_2)
  reset reach ring_rst_n: FAIL clk D: u_regs.disp_start$_DFF_PP0_/D (dfrtp_1)
  reset reach ring_rst_n: FAIL clk D: u_regs.pending$_DFFE_PP0P_/D (dfrtp_1)
  reset reach ring_rst_n: FAIL clk D: u_regs.toggle_seen$_DFFE_PP0P_/D (dfrtp_1)
  reset reach ring_rst_n: FAIL clk clock-gate enable: u_regs.u_commit_gate.u_cell/GATE (sdlclkp_1)
  reset reach ring_rst_n: FAIL clk clock-gate enable: u_regs.u_staging_gate.u_cell/GATE (sdlclkp_1)
  reset reach ring_rst_n: FAIL clk D: u_regs.wait_left[0]$_DFFE_PP0P_/D (dfrtp_1)
  reset reach ring_rst_n: FAIL clk D: u_regs.wait_left[1]$_DFFE_PP0P_/D (dfrtp_1)
  reset reach ring_rst_n: FAIL

and the core reset at one, the R data clock gate ``u_port.u_r_gate``, behind ``u_port.ready_q``. On the mended RTL's first synthesized netlist (commit 066b91f) the core reset still failed there, which commit 6cbb1b2 mended. ``make reset-reach-bad`` connects the commit clock gate's enable of a good netlist back to the ring node's reset, the structure before the mend, and the check fails there alone (``FAIL clk clock-gate enable: u_regs.u_commit_gate.u_cell/GATE``), on the synthesized netlist and on both final netlists. ``make ci`` runs the check and its damaged copy on the synthesized netlist.

Sign-off's crossing check first failed on the configuration of commit 066b91f: its reset entries named both stages of the new synchronizers, and sign-off takes only the first stage of ``u_regs.u_ring_reset_sync`` as a crossing of the ring reset and none of ``u_regs.u_core_reset_sync``, whose input is already in ``clk``. With the entries of commit a137870 it passed all 8 items on the base layout before the spares.

Layout
------

The first layout of the changed RTL (working checkout, RTL of commit 066b91f) failed the flow's clock report in the base revision at a mean insertion of 4.514 ns at ss, against 4.5 ns. Tap ``clk_tap_00111`` set the latest arrival: eight ``south_q`` registers of lane 0's south gate, one group that the cloning rule could not halve because a half would hold fewer than eight, lay 487 by 729 um apart, their gated tree took 2.1 ns, and the tree builder put eight buffers in a chain ahead of the tap's other 24 registers to match it. Every other tap was then delayed to that tap. Commit fa59daa halves a gate's group of registers down to two while it is wider than 400 um. On the same RTL that added 20 clones in the base (133 against 113), and the worst tap with its fastest delay stage came at 4.23 ns instead of 4.63 ns at the clock tree stage. Release 1.3's layouts, with the port's change as well, hold 126 (base) and 123 (reduced) clones of the 85 clock gates, and the ECO delayed 700 of 1,404 register groups with 186 delay cells in the base and 1,069 of 1,296 with 340 in the reduced revision.

==========================================  ==================  ==================  ==================  ==================
Clock report on extracted wires             First layout, base  Release 1.3, base   Release 1.3, red.   Limit
==========================================  ==================  ==================  ==================  ==================
``clk`` mean insertion at ss                4.514 ns            4.126 ns            4.122 ns            at most 4.5 ns
``clk`` spread at ss / ff                   0.276 / 0.148 ns    0.267 / 0.124 ns    0.292 / 0.131 ns    0.30 ns / 0.156 and 0.187 ns
Port registers from the mean at ss          0.165 ns            0.120 ns            0.127 ns            0.30 ns
``ring_clk`` mean insertion at ss           3.344 ns            3.385 ns            3.351 ns            none
==========================================  ==================  ==================  ==================  ==================

Release 1.3's figures are those of the layouts with spares; without spares they differ by at most a picosecond.

The spare stage ran unchanged on the new layouts:

=========================================================  =============  =============
Figure (spare stage)                                       Base           Reduced
=========================================================  =============  =============
Placed logic cells                                         69,992         70,515
Clusters that cover every logic cell within 190 um         97             93
Farthest logic cell from a cluster, all 128 clusters       191.7 um       194.2 um
Logic cells within 100 um of a cluster                     87.9%          89.2%
Fill and decap cells removed                               1,703          1,691
Tie nets routed on met1 and met2                           256            256
Routing violations in the whole layout (router's check)    0              0
Utilization (flow's script), without and with spares       43.3 / 43.5%   45.3 / 45.6%
=========================================================  =============  =============

The own checks and views of the layouts with spares (``make spares-own-checks``) all passed in both revisions: pins 1,305 kept and 660 raised with 0 differences, scan shift 16 of 16 chains, the four-state reset simulation 26 of 26 outputs known, reset reach both resets, the abstract's 1,965 pins and 2,236 shapes with 0 differences, the timing models 0 figures beyond 15 ps at each corner and mode, and the ``scan_en`` report passing at each corner, with 211 (base) and 208 (reduced) clock gates taking ``scan_en`` as their test enable.

Sign-off
--------

The base revision needed three starts. The first whole run of the base revision was stopped after 57 minutes, with every check it had finished passing, when a continuous integration run showed sign-off's mutants check stopping at the status-reset bench's build (the probes, above). The second was stopped after 75 minutes, when sign-off's drop check ended in an error: the floorplan sizes the die from the synthesized cell area, so release 1.3's die is 4,806.08 by 1,602.08 um (release 1.2: 4,798.26 by 1,604.80 um), the strap ends moved, and the feed points in signoff/amf.common.toml no longer lay on the straps (``power.sources: ['met5', 1.0, 82.72] lies on no wire of VDD``). Commit c4c18d6 generates them again from the final DEF. Every check that the second run finished passed: ``lock``, ``design``, ``size``, ``structure``, ``equiv``, ``frozen``, ``crossings``, ``rtl``, ``coverage``, ``antenna``, ``bench``, ``grid``, ``placement``, ``mutants``, ``routing``, ``gatesim``, ``exceptions``, ``constrained``, ``clocks`` and ``sdc``. crossing-1r (reduced) and then crossing-1 (base) are the whole runs with ``--record`` at commit c4c18d6, with 14 jobs on 14 cores (the earlier runs used 8). The stopped runs are named crossing-1a and crossing-1b in runs/runs.rst.

======================  =========  ==============================================================  =========
Run                     Revision   Outcome                                                         Time
======================  =========  ==============================================================  =========
crossing-1r             reduced    ``--record``, 14 jobs: SIGNOFF PASS amf-spares-reduced          5,120 s
crossing-1              base       ``--record``, 14 jobs: SIGNOFF PASS amf-spares-base             5,108 s
======================  =========  ==============================================================  =========

Both printed SIGNOFF PASS with 30 checks passing and ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (the record was written, not compared). From its log::

  PASS  crossings    8 of 8 items passed, 680 s
  PASS  frozen       15 of 15 items passed, 958 s
  PASS  ir           2 of 2 items passed, 1575 s
  PASS  lvs          10 of 10 items passed, 2456 s
  PASS  drc          3 of 3 items passed, 5108 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS amf-spares-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

From crossing-1::

  PASS  frozen       15 of 15 items passed, 960 s
  PASS  crossings    8 of 8 items passed, 1139 s
  PASS  ir           2 of 2 items passed, 1815 s
  PASS  lvs          10 of 10 items passed, 2357 s
  PASS  drc          3 of 3 items passed, 5108 s
  PASS  goals        7 of 7 items passed, 0 s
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

In the base revision, crossing-1 gives setup +1.028 ns, hold +0.066 ns, port registers within 0.132 ns of the mean, a mean clock arrival of 4.062 ns and a sign-off spread of 0.276 ns at ss, clock slew 124.1 ps at tt, a drop of 1.48% on VSS, and 19.28 mW in the clock network and 160.20 mW in all at tt (release 1.2's spares-1: +1.493 ns, +0.007 ns, 0.113 ns, 4.025 ns, 0.259 ns, 126.0 ps, 1.48%, 19.54 and 159.68 mW). Figures of the reduced revision, release 1.2 (run ``spares-1r``) and release 1.3 (run ``crossing-1r``), all from sign-off's reports:

========================================  ==============  ==============
Figure (sign-off)                         Reduced 1.2     Reduced 1.3
========================================  ==============  ==============
Setup slack, worst of both modes at ss    +1.126 ns       +1.338 ns
Hold slack, worst of every corner, mode   +0.029 ns       +0.038 ns
Port registers from the mean, ss          0.106 ns        0.171 ns
Mean clock arrival at ss                  4.172 ns        4.112 ns
Clock spread at ss (sign-off)             0.317 ns        0.366 ns
Clock slew at tt                          122.8 ps        120.5 ps
Static drop, VSS                          1.50%           1.49%
Clock network power at tt, workload       20.29 mW        19.39 mW
Total power at tt, workload               160.37 mW       159.66 mW
Cells after synthesis (sign-off's count)  44,747          44,564
Die area                                  7,387,017 um2   7,385,984 um2
Lines and branches covered                99.7 / 99.6%    99.7 / 99.6%
Mutants caught, all and control           96.7 / 95%      96.7 / 95%
========================================  ==============  ==============

The clock spread that sign-off computes on its own extraction is 0.366 ns at ss, against 0.292 ns in the flow's clock report of the same layout; sign-off sets no limit on it, and the flow's limit of 0.30 ns is judged on the flow's extraction. The same difference was 0.317 against 0.269 ns in release 1.2 (runs/spares-1.rst traces it there). It was not traced on release 1.3. Port registers lie 0.171 ns from the mean at most, within the 0.30 ns budget. The mutants check's survivors are 9 (``amf_ring_slot``, the slot calculator's busy flag stuck at 1) and 101 (``amf_seg_reader``, the ``meas`` reader's PRE_CUT register loaded while no entry is pending), the two that release 1.2 listed; the second was drawn as 102 before the RTL changed.

Worst paths of crossing-1r, from sign-off's reports (generated by runs/worst_paths.py):


Setup, mode func, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_host.u_request.u_slot.dividend[27]$_DFFE_PP0P_``
     - ``u_host.u_request.u_slot.remainder[17]$_DFFE_PP0P_`` (setup)
     - +1.338
     - arithmetic (4 adder or xor cells), clock skew (-0.40 ns)
   * - ``host_tready``
     - ``u_host.u_out.u_skid_gate.u_cell`` (setup)
     - +1.361
     - port budget against a capture clock at 3.27 ns
   * - ``u_host.u_request.u_slot.dividend[27]$_DFFE_PP0P_``
     - ``u_host.u_request.u_slot.remainder[11]$_DFFE_PP0P_`` (setup)
     - +1.370
     - arithmetic (4 adder or xor cells), clock skew (-0.43 ns)
   * - ``u_host.u_request.u_slot.dividend[27]$_DFFE_PP0P_``
     - ``u_host.u_request.u_slot.remainder[16]$_DFFE_PP0P_`` (setup)
     - +1.407
     - arithmetic (4 adder or xor cells), clock skew (-0.40 ns)
   * - ``u_fifo_ctrl.wr_row[2]$_DFF_PP0_``
     - ``u_fifo_ctrl.fill[8]$_DFF_PP0_`` (setup)
     - +1.409
     - clock skew (-0.40 ns)

Hold, mode func, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_host.u_return.g_entry[0].word_q[69]$_DFF_P_``
     - ``u_meas.u_return.g_entry[2].word_q[69]$_DFF_P_`` (hold)
     - +0.038
     - clock skew (+0.23 ns)
   * - ``u_host.u_return.g_entry[1].word_q[29]$_DFF_P_``
     - ``u_meas.u_return.g_entry[0].word_q[46]$_DFF_P_`` (hold)
     - +0.043
     - clock skew (+0.22 ns)
   * - ``u_host.u_return.g_entry[5].word_q[26]$_DFF_P_``
     - ``u_meas.u_return.g_entry[0].word_q[37]$_DFF_P_`` (hold)
     - +0.047
     - clock skew (+0.22 ns)
   * - ``u_meas.u_return.g_entry[1].word_q[89]$_DFF_P_``
     - ``u_disp.u_return.g_entry[7].word_q[191]$_DFF_P_`` (hold)
     - +0.060
     - clock skew (+0.24 ns)
   * - ``u_host.u_return.g_entry[3].word_q[113]$_DFF_P_``
     - ``u_meas.u_return.g_entry[0].word_q[86]$_DFF_P_`` (hold)
     - +0.061
     - clock skew (+0.23 ns)

Setup, mode shift, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_regs.cfg[228]$_DFF_PP0_``
     - ``u_ring_node.control[228]$_DFFE_PP0P_`` (setup)
     - +9.321
     - logic (4 cells, 2.02 ns)
   * - ``u_regs.cfg[229]$_DFF_PP0_``
     - ``u_ring_node.control[229]$_DFFE_PP0P_`` (setup)
     - +9.373
     - logic (4 cells, 1.97 ns)
   * - ``u_regs.cfg[220]$_DFF_PP0_``
     - ``u_ring_node.control[220]$_DFFE_PP0P_`` (setup)
     - +9.398
     - logic (4 cells, 1.94 ns)
   * - ``u_regs.cfg[110]$_DFF_PP0_``
     - ``u_ring_node.control[110]$_DFFE_PP0P_`` (setup)
     - +9.416
     - logic (3 cells, 1.93 ns)
   * - ``u_regs.cfg[190]$_DFF_PP0_``
     - ``u_ring_node.control[190]$_DFFE_PP0P_`` (setup)
     - +9.417
     - logic (4 cells, 1.92 ns)

Hold, mode shift, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_host.u_return.g_entry[0].word_q[69]$_DFF_P_``
     - ``u_meas.u_return.g_entry[2].word_q[69]$_DFF_P_`` (hold)
     - +0.038
     - clock skew (+0.23 ns)
   * - ``u_host.u_return.g_entry[1].word_q[29]$_DFF_P_``
     - ``u_meas.u_return.g_entry[0].word_q[46]$_DFF_P_`` (hold)
     - +0.043
     - clock skew (+0.22 ns)
   * - ``u_host.u_return.g_entry[5].word_q[26]$_DFF_P_``
     - ``u_meas.u_return.g_entry[0].word_q[37]$_DFF_P_`` (hold)
     - +0.047
     - clock skew (+0.22 ns)
   * - ``u_meas.u_return.g_entry[1].word_q[89]$_DFF_P_``
     - ``u_disp.u_return.g_entry[7].word_q[191]$_DFF_P_`` (hold)
     - +0.060
     - clock skew (+0.24 ns)
   * - ``u_host.u_return.g_entry[3].word_q[113]$_DFF_P_``
     - ``u_meas.u_return.g_entry[0].word_q[86]$_DFF_P_`` (hold)
     - +0.061
     - clock skew (+0.23 ns)


Worst paths of crossing-1 (base), from sign-off's reports (generated by runs/worst_paths.py):


Setup, mode func, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``host_tready``
     - ``u_host.u_out.u_skid_gate.u_cell_clone_4`` (setup)
     - +1.028
     - port budget against a capture clock at 2.79 ns
   * - ``u_disp.u_request.addr_row[0]$_DFFE_PP0P_``
     - ``u_disp.u_request.addr_row[25]$_DFFE_PP0P_`` (setup)
     - +1.113
     - arithmetic (3 adder or xor cells), clock skew (-0.40 ns)
   * - ``host_tready``
     - ``u_host.u_out.u_out_gate.u_cell_clone_1`` (setup)
     - +1.145
     - port budget against a capture clock at 2.79 ns
   * - ``host_tready``
     - ``u_host.u_out.u_out_gate.u_cell_clone_5`` (setup)
     - +1.157
     - port budget against a capture clock at 2.77 ns
   * - ``host_tready``
     - ``u_host.u_out.u_skid_gate.u_cell`` (setup)
     - +1.164
     - port budget against a capture clock at 3.28 ns

Hold, mode func, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``m_axi_rid[1]``
     - ``u_port.r_id_q[1]$_DFF_PP0_`` (hold)
     - +0.066
     - port budget against a capture clock at 1.66 ns
   * - ``u_host.u_return.g_entry[5].word_q[158]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[158]$_DFF_P_`` (hold)
     - +0.077
     - clock skew (+0.25 ns)
   * - ``u_host.u_return.g_entry[5].word_q[106]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[106]$_DFF_P_`` (hold)
     - +0.077
     - clock skew (+0.25 ns)
   * - ``u_host.u_return.g_entry[0].word_q[41]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[245]$_DFF_P_`` (hold)
     - +0.082
     - clock skew (+0.22 ns)
   * - ``u_host.u_return.g_entry[2].word_q[7]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[7]$_DFF_P_`` (hold)
     - +0.083
     - clock skew (+0.25 ns)

Setup, mode shift, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_regs.cfg[229]$_DFF_PP0_``
     - ``u_ring_node.control[229]$_DFFE_PP0P_`` (setup)
     - +9.129
     - logic (5 cells, 2.21 ns)
   * - ``u_regs.cfg[228]$_DFF_PP0_``
     - ``u_ring_node.control[228]$_DFFE_PP0P_`` (setup)
     - +9.314
     - logic (4 cells, 2.03 ns)
   * - ``u_regs.cfg[63]$_DFF_PP0_``
     - ``u_ring_node.control[63]$_DFFE_PP0P_`` (setup)
     - +9.347
     - logic (3 cells, 1.99 ns)
   * - ``u_regs.cfg[190]$_DFF_PP0_``
     - ``u_ring_node.control[190]$_DFFE_PP0P_`` (setup)
     - +9.362
     - logic (4 cells, 1.97 ns)
   * - ``u_regs.cfg[220]$_DFF_PP0_``
     - ``u_ring_node.control[220]$_DFFE_PP0P_`` (setup)
     - +9.406
     - logic (4 cells, 1.93 ns)

Hold, mode shift, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``m_axi_rid[1]``
     - ``u_port.r_id_q[1]$_DFF_PP0_`` (hold)
     - +0.066
     - port budget against a capture clock at 1.66 ns
   * - ``u_host.u_return.g_entry[5].word_q[158]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[158]$_DFF_P_`` (hold)
     - +0.077
     - clock skew (+0.25 ns)
   * - ``u_host.u_return.g_entry[5].word_q[106]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[106]$_DFF_P_`` (hold)
     - +0.077
     - clock skew (+0.25 ns)
   * - ``u_host.u_return.g_entry[0].word_q[41]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[245]$_DFF_P_`` (hold)
     - +0.082
     - clock skew (+0.22 ns)
   * - ``u_host.u_return.g_entry[2].word_q[7]$_DFF_P_``
     - ``u_host.u_return.g_entry[4].word_q[7]$_DFF_P_`` (hold)
     - +0.083
     - clock skew (+0.25 ns)


Not run
-------

No ``--release`` run of release 1.3 has been made, and ``make signoff`` has not been run from a clean clone of a release 1.3 commit. The flow's own equivalence check (``make equiv-final``) ran on the final netlists without spares and passed in both revisions (17,180 registers paired, 126 and 123 clones); it was not run on the netlists with spares, which sign-off's ``equiv`` and ``rtl`` checks judged. ``make equiv-final-bad`` was not run again. The sign-off command's lock comparison ran in the working checkout.
