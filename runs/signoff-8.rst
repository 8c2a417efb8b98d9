signoff-8 and signoff-8r: release 1.1 signed off and released
==============================================================

Both revisions of commit 668af24 (the clock tree of release 1.1 with the ECO's delay cells of run ``power-1``, runs/power-1.rst), judged by sign-off in a clean clone: ``git clone`` of the repository, commit 668af24 checked out, ``build/`` linked to a folder outside the checkout, and every command run with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set.

======================  ========  =========  ================================================================  =========
Step                    Commit    Revision   Outcome                                                           Time
======================  ========  =========  ================================================================  =========
``make signoff``        668af24   both       layouts, own checks and views built and passed; the sign-off      1,632 s
                                             step stopped: ``--record`` and ``--release`` may not share a run
signoff-8               668af24   base       ``signoff run --record``, 14 cores: SIGNOFF PASS amf-base         4,002 s
signoff-8r              668af24   reduced    ``signoff run --record``, 14 cores: SIGNOFF PASS amf-reduced      3,825 s
release-2               0526808   base       ``signoff run --release``, 14 cores: SIGNOFF PASS amf-base        3,596 s
``make signoff``        c2f0512   both       ``SIGNOFF_FLAGS=--release``: layouts, own checks, views, then     10,237 s
                                             release-3 and release-3r, in one command
release-3               c2f0512   base       ``signoff run --release``, 8 jobs: SIGNOFF PASS amf-base          4,424 s
release-3r              c2f0512   reduced    ``signoff run --release``, 8 jobs: SIGNOFF PASS amf-reduced       4,150 s
======================  ========  =========  ================================================================  =========

``make signoff SIGNOFF_FLAGS="--record --release"`` built both layouts side by side (base with 8 threads on cores 0-7, reduced with 4 on 8-11), ran the project's own checks and wrote the views, all of which passed, and then the sign-off command refused the two flags together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The two record runs were then run as separate commands in the same clone on the layouts that it had built. Commit 0526808 adds their figures to runs/signoff.csv and changes nothing that the layouts are built from; the clone was moved to it for the release run of the base revision, ``release-2``, which passed with its record check (24 of 24 figures equal to the record). The reduced revision's release run was not made in that clone; it comes from the second clone below. The final DEFs of the clone equal, byte for byte, those that run ``power-1`` built in the working checkout from the same flow files.

The release runs of both revisions then came from ``make signoff SIGNOFF_FLAGS=--release`` in one command, in a second clean clone, of commit c2f0512, which adds only records and notes to 668af24 and changes nothing that the layouts are built from. With the same empty HOME and the same four variables, it built both layouts side by side in 12 minutes, ran the own checks and wrote the views (27 minutes in all), and ran the sign-off command on each revision in turn at the Makefile's 8 jobs: ``release-3`` (base) and ``release-3r`` (reduced) each printed SIGNOFF PASS with 29 checks and 24 of 24 figures equal to the record in runs/signoff.csv. The whole command took 171 minutes on this 15-core machine and exited 0. Its final DEFs equal those of the first clone byte for byte, and its GDS files have the SHA-256 of each revision below, so the GDS repeats across clean builds. Its own checks gave the same results as the first clone's.

The project's own checks in the clone: floorplan and scan pass; pins of the reduced revision against the base, 1,305 kept and 660 south pins, 0 differences; scan shift 16 of 16 chains and four-state reset 26 of 26 on each revision's final netlist; the timing models, 44 figures in the functional and 16 in the shift mode at each corner, 0 beyond 15 ps; the ``scan_en`` report passes at every corner in both revisions.

Figures
-------

==========================================  =========  =========  ===========  ===========
Figure (sign-off)                           Base 1.0   Base 1.1   Reduced 1.0  Reduced 1.1
==========================================  =========  =========  ===========  ===========
Setup slack, worst of both modes at ss      +0.211 ns  +1.494 ns  +0.061 ns    +1.127 ns
Hold slack, worst of every corner and mode  +0.085 ns  +0.007 ns  +0.084 ns    +0.029 ns
Port registers from the mean, ss            0.227 ns   0.113 ns   0.190 ns     0.105 ns
Mean clock arrival at ss                    7.607 ns   4.025 ns   7.369 ns     4.169 ns
Clock spread at ss (sign-off)               0.423 ns   0.260 ns   0.496 ns     0.320 ns
Clock slew at tt                            125.6 ps   126.0 ps   120.8 ps     122.8 ps
Static drop, VSS                            1.48%      1.48%      1.49%        1.50%
Clock network power at tt, workload         17.60 mW   19.53 mW   17.68 mW     20.28 mW
Total power at tt, workload                 158.74 mW  159.66 mW  158.68 mW    160.35 mW
Utilization (sign-off)                      43.7%      43.4%      45.7%        45.5%
DRC markers                                 0          0          0            0
==========================================  =========  =========  ===========  ===========

Release 1.0's figures are those of ``signoff-4`` and ``signoff-4r`` (runs/signoff-4.rst). The port registers' row is sign-off's worst over both modes at ss. Sign-off's clock spread is its ``clock_skew_ns``; it differs from the flow's clock report over all registers (0.269 and 0.268 ns at ss on these layouts, 0.371 and 0.471 ns on release 1.0's), and the difference between the two was not analysed. Release 1.1's spread target is judged by the clock report, as its plan says.

Every timing target holds in both revisions: setup at ss improves by 1.28 and 1.07 ns, hold stays positive at every corner and mode (+0.007 ns in the base, set by the AXI read inputs' port budget as before; +0.029 ns in the reduced revision, set by skew between return buffer registers), and the port registers lie within 0.11 ns of the mean. Both power targets are missed: the clock network takes 1.93 and 2.60 mW more than in release 1.0, and the total 0.92 and 1.67 mW more. runs/power-1.rst gives where the clock power goes and the four changes tried against it.

signoff-8 (base)
----------------

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  bench        16 of 16 items passed, 427 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  crossings    8 of 8 items passed, 496 s
    PASS  antenna      1 of 1 items passed, 544 s
    PASS  placement    4 of 4 items passed, 664 s
    PASS  parasitics   3 of 3 items passed, 804 s
    PASS  electrical   19 of 19 items passed, 807 s
    PASS  slack        42 of 42 items passed, 826 s
    PASS  corners      12 of 12 items passed, 850 s
    PASS  rtl          6 of 6 items passed, 896 s
    PASS  grid         7 of 7 items passed, 980 s
    PASS  gatesim      24 of 24 items passed, 1066 s
    PASS  macros       7 of 7 items passed, 1075 s
    PASS  exceptions   3 of 3 items passed, 1289 s
    PASS  constrained  19 of 19 items passed, 1290 s
    PASS  clocks       16 of 16 items passed, 1290 s
    PASS  routing      6 of 6 items passed, 1291 s
    PASS  sdc          23 of 23 items passed, 1292 s
    PASS  power        4 of 4 items passed, 1309 s
    PASS  mutants      2 of 2 items passed, 1350 s
    PASS  ir           2 of 2 items passed, 1573 s
    PASS  lvs          10 of 10 items passed, 1946 s
    PASS  drc          3 of 3 items passed, 3989 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS amf-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Listed by runs/worst_paths.py from sign-off's reports of signoff-8.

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
     - +1.549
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

Setup, mode shift, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_regs.cfg[183]$_DFF_PP0_``
     - ``u_ring_node.control[183]$_DFFE_PP0P_`` (setup)
     - +9.308
     - logic (4 cells, 2.03 ns)
   * - ``u_regs.cfg[190]$_DFF_PP0_``
     - ``u_ring_node.control[190]$_DFFE_PP0P_`` (setup)
     - +9.335
     - logic (4 cells, 2.01 ns)
   * - ``u_regs.cfg[185]$_DFF_PP0_``
     - ``u_ring_node.control[185]$_DFFE_PP0P_`` (setup)
     - +9.336
     - logic (3 cells, 2.02 ns)

Hold, mode shift, ff_n40C_1v95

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


signoff-8r (reduced)
--------------------

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  bench        16 of 16 items passed, 523 s
    PASS  crossings    8 of 8 items passed, 571 s
    PASS  coverage     3 of 3 items passed, 576 s
    PASS  antenna      1 of 1 items passed, 631 s
    PASS  grid         7 of 7 items passed, 714 s
    PASS  rtl          6 of 6 items passed, 950 s
    PASS  macros       7 of 7 items passed, 1008 s
    PASS  placement    4 of 4 items passed, 1084 s
    PASS  parasitics   3 of 3 items passed, 1138 s
    PASS  electrical   19 of 19 items passed, 1139 s
    PASS  slack        42 of 42 items passed, 1144 s
    PASS  corners      12 of 12 items passed, 1150 s
    PASS  gatesim      24 of 24 items passed, 1221 s
    PASS  power        4 of 4 items passed, 1254 s
    PASS  mutants      2 of 2 items passed, 1416 s
    PASS  routing      6 of 6 items passed, 1459 s
    PASS  ir           2 of 2 items passed, 1549 s
    PASS  exceptions   3 of 3 items passed, 1618 s
    PASS  clocks       16 of 16 items passed, 1619 s
    PASS  constrained  19 of 19 items passed, 1619 s
    PASS  sdc          23 of 23 items passed, 1622 s
    PASS  lvs          10 of 10 items passed, 2085 s
    PASS  drc          3 of 3 items passed, 3813 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS amf-reduced: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Listed by runs/worst_paths.py from sign-off's reports of signoff-8r.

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
     - +1.127
     - port budget against a capture clock at 3.17 ns
   * - ``host_tready``
     - ``u_host.u_out.u_skid_gate.u_cell_clone_2`` (setup)
     - +1.537
     - port budget against a capture clock at 2.91 ns
   * - ``meas_tready``
     - ``u_meas.u_out.u_skid_gate.u_cell`` (setup)
     - +1.586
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
     - +0.030
     - clock skew (+0.22 ns)
   * - ``u_host.u_out.skid_data[7]$_DFF_P_``
     - ``u_host.acc[33]$_DFFE_PP_`` (hold)
     - +0.031
     - clock skew (+0.22 ns)

Setup, mode shift, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_regs.cfg[183]$_DFF_PP0_``
     - ``u_ring_node.control[183]$_DFFE_PP0P_`` (setup)
     - +9.258
     - logic (4 cells, 2.09 ns)
   * - ``u_regs.cfg[59]$_DFF_PP0_``
     - ``u_ring_node.control[59]$_DFFE_PP0P_`` (setup)
     - +9.305
     - logic (4 cells, 2.02 ns)
   * - ``u_regs.cfg[161]$_DFF_PP0_``
     - ``u_ring_node.control[161]$_DFFE_PP0P_`` (setup)
     - +9.325
     - logic (4 cells, 2.02 ns)

Hold, mode shift, ff_n40C_1v95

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
     - +0.030
     - clock skew (+0.22 ns)
   * - ``u_host.u_out.skid_data[7]$_DFF_P_``
     - ``u_host.acc[33]$_DFFE_PP_`` (hold)
     - +0.031
     - clock skew (+0.22 ns)


release-2 (base, release bars)
------------------------------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 222 s
    PASS  placement    4 of 4 items passed, 413 s
    PASS  rtl          6 of 6 items passed, 431 s
    PASS  bench        16 of 16 items passed, 489 s
    PASS  crossings    8 of 8 items passed, 589 s
    PASS  coverage     3 of 3 items passed, 633 s
    PASS  parasitics   3 of 3 items passed, 748 s
    PASS  electrical   19 of 19 items passed, 749 s
    PASS  slack        42 of 42 items passed, 752 s
    PASS  corners      12 of 12 items passed, 756 s
    PASS  grid         7 of 7 items passed, 854 s
    PASS  power        4 of 4 items passed, 937 s
    PASS  macros       7 of 7 items passed, 966 s
    PASS  gatesim      24 of 24 items passed, 1038 s
    PASS  routing      6 of 6 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  exceptions   3 of 3 items passed, 1187 s
    PASS  clocks       16 of 16 items passed, 1187 s
    PASS  constrained  19 of 19 items passed, 1188 s
    PASS  sdc          23 of 23 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  lvs          10 of 10 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 3585 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS amf-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals signoff-8's.

release-3 and release-3r (release bars, ``make signoff``)
---------------------------------------------------------

The base revision, from ``make signoff SIGNOFF_FLAGS=--release`` in the clean clone of commit c2f0512 (8 jobs):

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  bench        16 of 16 items passed, 521 s
    PASS  rtl          6 of 6 items passed, 1006 s
    PASS  crossings    8 of 8 items passed, 1016 s
    PASS  antenna      1 of 1 items passed, 1104 s
    PASS  coverage     3 of 3 items passed, 1112 s
    PASS  placement    4 of 4 items passed, 1300 s
    PASS  parasitics   3 of 3 items passed, 1620 s
    PASS  electrical   19 of 19 items passed, 1621 s
    PASS  slack        42 of 42 items passed, 1626 s
    PASS  corners      12 of 12 items passed, 1633 s
    PASS  lvs          10 of 10 items passed, 2094 s
    PASS  grid         7 of 7 items passed, 2178 s
    PASS  power        4 of 4 items passed, 2295 s
    PASS  macros       7 of 7 items passed, 2304 s
    PASS  gatesim      24 of 24 items passed, 2390 s
    PASS  routing      6 of 6 items passed, 2416 s
    PASS  exceptions   3 of 3 items passed, 2624 s
    PASS  clocks       16 of 16 items passed, 2625 s
    PASS  constrained  19 of 19 items passed, 2626 s
    PASS  sdc          23 of 23 items passed, 2628 s
    PASS  ir           2 of 2 items passed, 2675 s
    PASS  mutants      2 of 2 items passed, 2687 s
    PASS  drc          3 of 3 items passed, 4424 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS amf-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The reduced revision, from the same command:

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  crossings    8 of 8 items passed, 554 s
    PASS  bench        16 of 16 items passed, 623 s
    PASS  antenna      1 of 1 items passed, 645 s
    PASS  rtl          6 of 6 items passed, 1106 s
    PASS  placement    4 of 4 items passed, 1423 s
    PASS  coverage     3 of 3 items passed, 1480 s
    PASS  grid         7 of 7 items passed, 1510 s
    PASS  parasitics   3 of 3 items passed, 1617 s
    PASS  electrical   19 of 19 items passed, 1617 s
    PASS  slack        42 of 42 items passed, 1620 s
    PASS  corners      12 of 12 items passed, 1626 s
    PASS  macros       7 of 7 items passed, 1932 s
    PASS  lvs          10 of 10 items passed, 1989 s
    PASS  power        4 of 4 items passed, 2215 s
    PASS  routing      6 of 6 items passed, 2230 s
    PASS  gatesim      24 of 24 items passed, 2248 s
    PASS  exceptions   3 of 3 items passed, 2394 s
    PASS  clocks       16 of 16 items passed, 2394 s
    PASS  constrained  19 of 19 items passed, 2394 s
    PASS  sdc          23 of 23 items passed, 2397 s
    PASS  mutants      2 of 2 items passed, 2490 s
    PASS  ir           2 of 2 items passed, 2493 s
    PASS  drc          3 of 3 items passed, 4150 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS amf-reduced: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Of the 110 figures in each run's report, all but the RTL simulation's run time equal those of ``signoff-8`` and ``signoff-8r``.

GDS
---

The GDS of each revision of commit 668af24, as ``make views`` copies it (``amf_<revision>.gds.txt``), from the clean clone; the clean clone of commit c2f0512 wrote the same two files:

========  ====================================================================  ===========
Revision  SHA-256                                                               Bytes
========  ====================================================================  ===========
Base      ``1b3ec510f164568e3eda89289aa26493901fb02c846eebd312a1f07acac76828``  147,080,192
Reduced   ``3a0cc86efad5a3a96eced50edc63f483833b636dc046fa53631e4ac8790fc5fb``  143,893,574
========  ====================================================================  ===========
