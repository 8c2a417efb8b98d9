signoff-4r and signoff-4: both revisions on the layouts of commit 9ac50ba
=========================================================================

The frozen RTL (commit 3dde27c) was laid out in both revisions by the flow of commit 48aad1d, which keeps the base revision's settings of commit 5c46c5e and adds the reduced revision's two fixes from signoff-3r (runs/signoff-3.rst, section Reduced revision). ``make layouts`` in the working checkout built both from synthesis on, side by side (base on cores 0-7 with 8 threads, reduced on 8-11 with 4), in about 26 minutes. The base revision's final DEF came out byte for byte the one that signoff-3 judged (SHA-256 ``a086883c…d2e3``). Commit 9ac50ba changes only this folder, so both layouts are those of commit 9ac50ba. Then, one at a time on 12 cores, ``signoff run signoff/amf.toml -D variant=reduced --record`` (run ``signoff-4r``, 3,534 s) and ``signoff run signoff/amf.toml --record`` (run ``signoff-4``, 3,938 s). runs/signoff.csv holds the figures that both runs wrote; the base run wrote the same figures as signoff-3.

Reduced revision (signoff-4r)
-----------------------------

::

    PASS  placement    4 of 4 items passed     taps: 13.8 um (at most 15); 0 cells are too far
    PASS  electrical   19 of 19 items passed   slew ss: 0 pins over; worst g_lane[4].u_sram.u_macro/addr0[6] 0.4845 ns (at most 0.5)
    PASS  clocks       16 of 16 items passed   slew tt: 120.79 ps (at most 150); port_skew ss clk: 0.18955 ns (at most 0.5)
    PASS  ir           2 of 2 items passed     drop/VSS: 1.4929 % (at most 3), 26.9 mV at g_lane[4].u_sram.u_macro
    PASS  drc          3 of 3 items passed     ran 236 KLayout rules
    PASS  lvs          10 of 10 items passed   compared 493008 instances, 76680 nets and 1965 ports
    PASS  antenna      1 of 1 items passed     0 nets break an antenna rule
    PASS  slack        42 of 42 items passed   setup_slack_ns=0.061261 hold_slack_ns=0.084438
    PASS  goals        3 of 3 items passed     die_area_um2 7.387e+06 (at most 7.75e+06)
    SIGNOFF PASS amf-reduced: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================== ============= =============
Item                                signoff-3r    signoff-4r
=================================== ============= =============
Cells farther than 15 um from a tap 1 (16.56 um)  0 (13.8 um)
Pins over 0.5 ns at ss              2 (0.525 ns)  0 (0.4845 ns)
Setup slack, ss                     not reached   +0.061 ns
Hold slack, all corners             not reached   +0.084 ns
=================================== ============= =============

Utilization by the flow's script is 45.7% (limit 48%), the die 4,798.26 x 1,539.52 um (7,387,017 um2), the static drop 1.49% on VSS and 0.69% on VDD, and the power on the workload at tt 158.7 mW, of it 101 mW in the macros.

Clock insertion and skew, reduced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's clock report of the same layout (extracted wires; ``make clock-report``):

=============== ============== ================ ========================= ===========================
Corner          Mean insertion Spread, all regs Port registers from mean  ``ring_clk`` mean insertion
=============== ============== ================ ========================= ===========================
ss_100C_1v60    7.348 ns       0.471 ns         0.179 ns                  3.503 ns
tt_025C_1v80    3.979 ns       0.256 ns         0.139 ns                  1.931 ns
ff_n40C_1v95    2.634 ns       0.187 ns         0.099 ns                  1.281 ns
=============== ============== ================ ========================= ===========================

Sign-off reads the mean arrival at ``clk``'s registers as 7.369, 4.048 and 2.701 ns, and the port registers at most 0.190, 0.129 and 0.089 ns from it, within its 0.5 ns bound and the plan's 300 ps. The trunk's 26 taps lie within 0.068 ns of each other at ss; the spread over all registers comes from the leaf trees below them, as in the base. The spread at ss is 0.47 ns, against 0.35 ns on signoff-3r's layout of the reduced revision. Since the taps are matched within 0.068 ns, the difference lies in the leaf trees, which the tree builder rebuilt below the new trunk; it was not analysed further. Hold is repaired over it, and the worst hold paths below are set by that skew.

Worst paths, reduced
~~~~~~~~~~~~~~~~~~~~

Listed by runs/worst_paths.py from sign-off's reports of signoff-4r. Setup in the functional mode is bound, as in the base, by the stream and AXI ready inputs whose budgets end at a clock gate near the pins; the ``disp_tready`` path has 61 ps left, because its gate's clock arrives at 3.95 ns where the mean is 7.37. The one register path among them ends at the display reader's overwrite check after an adder chain, 0.72 ns of skew against it. Hold is bound by skew between return buffer registers under different leaf trees.

Setup, mode func, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``disp_tready``
     - ``u_disp.u_out.u_skid_gate.u_cell`` (setup)
     - +0.061
     - port budget against a capture clock at 3.95 ns
   * - ``u_drain.pend_rows_q[1]$_DFFE_PP0P_``
     - ``u_disp.u_request.req_overwrite$_DFF_PP0_`` (setup)
     - +0.692
     - arithmetic (7 adder or xor cells), clock skew (-0.72 ns)
   * - ``host_tready``
     - ``u_host.u_out.u_skid_gate.u_cell`` (setup)
     - +0.707
     - port budget against a capture clock at 5.39 ns
   * - ``host_tready``
     - ``u_host.u_out.u_out_gate.u_cell`` (setup)
     - +0.736
     - port budget against a capture clock at 5.39 ns
   * - ``m_axi_wready``
     - ``u_port.g_slot[0].u_gate.u_cell`` (setup)
     - +0.906
     - port budget against a capture clock at 5.71 ns

Hold, mode func, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_meas.u_return.g_entry[6].word_q[125]$_DFF_P_``
     - ``u_meas.u_return.g_entry[2].word_q[125]$_DFF_P_`` (hold)
     - +0.084
     - clock skew (+0.33 ns)
   * - ``u_meas.u_return.g_entry[1].word_q[19]$_DFF_P_``
     - ``u_meas.u_return.g_entry[5].word_q[2]$_DFF_P_`` (hold)
     - +0.085
     - clock skew (+0.33 ns)
   * - ``u_host.u_return.g_entry[0].word_q[18]$_DFF_P_``
     - ``u_host.u_return.g_entry[1].word_q[50]$_DFF_P_`` (hold)
     - +0.089
     - clock skew (+0.34 ns)
   * - ``u_host.u_out.skid_user[28]$_DFF_P_``
     - ``u_meas.u_return.g_entry[2].word_q[137]$_DFF_P_`` (hold)
     - +0.091
     - clock skew (+0.33 ns)
   * - ``u_fifo_ctrl.completed_row[9]$_DFF_PP0_``
     - ``u_fifo_ctrl.trig_hit_row[9]$_DFF_PP0_`` (hold)
     - +0.092
     - clock skew (+0.32 ns)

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
     - +9.226
     - logic (4 cells, 2.12 ns)
   * - ``u_regs.cfg[59]$_DFF_PP0_``
     - ``u_ring_node.control[59]$_DFFE_PP0P_`` (setup)
     - +9.250
     - logic (4 cells, 2.07 ns)
   * - ``u_regs.cfg[161]$_DFF_PP0_``
     - ``u_ring_node.control[161]$_DFFE_PP0P_`` (setup)
     - +9.316
     - logic (4 cells, 2.04 ns)
   * - ``u_regs.cfg[166]$_DFF_PP0_``
     - ``u_ring_node.control[166]$_DFFE_PP0P_`` (setup)
     - +9.352
     - logic (3 cells, 2.00 ns)
   * - ``u_regs.cfg[230]$_DFF_PP0_``
     - ``u_ring_node.control[230]$_DFFE_PP0P_`` (setup)
     - +9.356
     - logic (4 cells, 1.99 ns)

Hold, mode shift, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_meas.u_return.g_entry[6].word_q[125]$_DFF_P_``
     - ``u_meas.u_return.g_entry[2].word_q[125]$_DFF_P_`` (hold)
     - +0.084
     - clock skew (+0.33 ns)
   * - ``u_meas.u_return.g_entry[1].word_q[19]$_DFF_P_``
     - ``u_meas.u_return.g_entry[5].word_q[2]$_DFF_P_`` (hold)
     - +0.085
     - clock skew (+0.33 ns)
   * - ``u_host.u_return.g_entry[0].word_q[18]$_DFF_P_``
     - ``u_host.u_return.g_entry[1].word_q[50]$_DFF_P_`` (hold)
     - +0.089
     - clock skew (+0.34 ns)
   * - ``u_host.u_out.skid_user[28]$_DFF_P_``
     - ``u_meas.u_return.g_entry[2].word_q[137]$_DFF_P_`` (hold)
     - +0.091
     - clock skew (+0.33 ns)
   * - ``u_fifo_ctrl.completed_row[9]$_DFF_PP0_``
     - ``u_fifo_ctrl.trig_hit_row[9]$_DFF_PP0_`` (hold)
     - +0.092
     - clock skew (+0.32 ns)

Base revision (signoff-4)
-------------------------

::

    PASS  placement    4 of 4 items passed     taps: 13.8 um (at most 15); 0 cells are too far
    PASS  electrical   19 of 19 items passed   slew ss: 0 pins over; worst g_lane[1].u_sram.u_macro/addr0[8] 0.4201 ns (at most 0.5)
    PASS  clocks       16 of 16 items passed   slew tt: 125.56 ps (at most 150); port_skew ss clk: 0.22011 ns (at most 0.5)
    PASS  ir           2 of 2 items passed     drop/VSS: 1.4798 % (at most 3), 26.6 mV at g_lane[4].u_sram.u_macro
    PASS  drc          3 of 3 items passed     ran 236 KLayout rules
    PASS  lvs          10 of 10 items passed   compared 525967 instances, 76286 nets and 1965 ports
    PASS  antenna      1 of 1 items passed     0 nets break an antenna rule
    PASS  slack        42 of 42 items passed   setup_slack_ns=0.21103 hold_slack_ns=0.085326
    PASS  goals        3 of 3 items passed     die_area_um2 7.7002e+06 (at most 7.75e+06)
    SIGNOFF PASS amf-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout is signoff-3's, and every figure above equals signoff-3's. Utilization by the flow's script is 43.7%, the die 4,798.26 x 1,604.80 um (7,700,248 um2), the static drop 1.48% on VSS and 0.69% on VDD, and the power on the workload at tt 158.7 mW, of it 101 mW in the macros. Sign-off reads the mean arrival at ``clk``'s registers as 7.607, 4.182 and 2.776 ns and the port registers at most 0.220, 0.149 and 0.101 ns from it in the functional mode (0.227 ns at ss in the shift mode, whose bound is 1.2 ns). The flow's clock report gives the same table as runs/signoff-3.rst, section Clock insertion and skew.

Worst paths, base
~~~~~~~~~~~~~~~~~

Listed by runs/worst_paths.py from sign-off's reports of signoff-4; they are signoff-3's paths.

Setup, mode func, ss_100C_1v60

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``disp_tready``
     - ``u_disp.u_out.u_skid_gate.u_cell`` (setup)
     - +0.211
     - port budget against a capture clock at 4.14 ns
   * - ``meas_tready``
     - ``u_meas.u_out.u_out_gate.u_cell`` (setup)
     - +0.288
     - port budget against a capture clock at 6.05 ns
   * - ``m_axi_wready``
     - ``u_port.g_slot[2].u_gate.u_cell`` (setup)
     - +0.409
     - port budget against a capture clock at 5.95 ns
   * - ``m_axi_wready``
     - ``u_port.g_slot[0].u_gate.u_cell`` (setup)
     - +0.416
     - port budget against a capture clock at 5.95 ns
   * - ``disp_tready``
     - ``u_disp.u_out.u_out_gate.u_cell`` (setup)
     - +0.438
     - port budget against a capture clock at 5.43 ns

Hold, mode func, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_meas.u_return.g_entry[2].word_q[112]$_DFF_P_``
     - ``u_meas.u_return.g_entry[7].word_q[112]$_DFF_P_`` (hold)
     - +0.085
     - clock skew (+0.35 ns)
   * - ``u_meas.u_return.item_data[156]$_DFF_P_``
     - ``u_meas.u_return.g_entry[6].word_q[78]$_DFF_P_`` (hold)
     - +0.088
     - clock skew (+0.34 ns)
   * - ``u_meas.u_return.g_entry[5].word_q[155]$_DFF_P_``
     - ``u_meas.u_return.g_entry[3].word_q[245]$_DFF_P_`` (hold)
     - +0.093
     - clock skew (+0.34 ns)
   * - ``u_fifo_ctrl.trig_row[2]$_DFF_PP0_``
     - ``u_regs.staging_disp_start$_DFF_P_`` (hold)
     - +0.093
     - clock skew (+0.33 ns)
   * - ``u_meas.u_return.g_entry[2].word_q[81]$_DFF_P_``
     - ``u_meas.u_return.g_entry[0].word_q[81]$_DFF_P_`` (hold)
     - +0.095
     - clock skew (+0.33 ns)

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
     - +9.344
     - logic (4 cells, 1.99 ns)
   * - ``u_regs.cfg[185]$_DFF_PP0_``
     - ``u_ring_node.control[185]$_DFFE_PP0P_`` (setup)
     - +9.354
     - logic (3 cells, 2.00 ns)
   * - ``u_regs.cfg[190]$_DFF_PP0_``
     - ``u_ring_node.control[190]$_DFFE_PP0P_`` (setup)
     - +9.361
     - logic (4 cells, 1.98 ns)
   * - ``u_regs.cfg[59]$_DFF_PP0_``
     - ``u_ring_node.control[59]$_DFFE_PP0P_`` (setup)
     - +9.383
     - logic (3 cells, 1.95 ns)
   * - ``u_regs.cfg[58]$_DFF_PP0_``
     - ``u_ring_node.control[58]$_DFFE_PP0P_`` (setup)
     - +9.399
     - logic (3 cells, 1.94 ns)

Hold, mode shift, ff_n40C_1v95

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ns)
     - Limited by
   * - ``u_meas.u_return.g_entry[2].word_q[112]$_DFF_P_``
     - ``u_meas.u_return.g_entry[7].word_q[112]$_DFF_P_`` (hold)
     - +0.085
     - clock skew (+0.35 ns)
   * - ``u_meas.u_return.item_data[156]$_DFF_P_``
     - ``u_meas.u_return.g_entry[6].word_q[78]$_DFF_P_`` (hold)
     - +0.088
     - clock skew (+0.34 ns)
   * - ``u_meas.u_return.g_entry[5].word_q[155]$_DFF_P_``
     - ``u_meas.u_return.g_entry[3].word_q[245]$_DFF_P_`` (hold)
     - +0.093
     - clock skew (+0.34 ns)
   * - ``u_fifo_ctrl.trig_row[2]$_DFF_PP0_``
     - ``u_regs.staging_disp_start$_DFF_P_`` (hold)
     - +0.093
     - clock skew (+0.33 ns)
   * - ``u_meas.u_return.g_entry[2].word_q[81]$_DFF_P_``
     - ``u_meas.u_return.g_entry[0].word_q[81]$_DFF_P_`` (hold)
     - +0.095
     - clock skew (+0.33 ns)

Release runs
------------

After both recorded runs, ``signoff run signoff/amf.toml -D variant=reduced --release`` (run ``release-1r``, 3,684 s) and ``signoff run signoff/amf.toml --release`` (run ``release-1``, 3,654 s) judged the same layouts with the release bars, which admit no open item, count the design's own bench alone for coverage and mutants, and hold the main figures to runs/signoff.csv::

    PASS  record       24 of 24 items passed
    SIGNOFF PASS amf-reduced: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       24 of 24 items passed
    SIGNOFF PASS amf-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both printed the same figures as their recorded runs. The GDS below is what they read, and is release 1.0.

Signed-off GDS
--------------

The GDS files that both runs read, and that ``make views`` copies into each revision's views. Each GDS carries the time it was written, so a rebuild gives the same contents under another SHA-256 (the base layout's DEF is byte for byte signoff-3's, its GDS is not).

======== ====================================================================== =============
Revision GDS SHA-256                                                            Bytes
======== ====================================================================== =============
base     ``283292defd8153f9b604980bd8d71693ac8bd6fdd0abd57342ef3a78a730fab7``   146,762,474
reduced  ``73a8db62c91dd677d0cc18bd3b6eefb5d89cd5e838c92447016f301215049e1b``   144,020,564
======== ====================================================================== =============

Own checks and views
--------------------

``make own-checks`` on the same layouts (cores 12-14, 3 threads, beside signoff-4r) passed: the floorplan and scan check, the pin comparison (1,305 kept pins and 660 south pins, 0 differences; runs/pins-reduced.rst is unchanged), the scan shift of all 16 chains with ``clk`` and ``ring_clk`` at their own rates and the four-state reset simulation (26 control outputs known) on both revisions' final netlists, and ``make views`` for both revisions: each LEF abstract matched its DEF's 1,965 pins and 2,235 shapes, and each of the six timing models, written in a session of its own corner, agreed with the layout's own timing at 44 figures within 15 ps. Both scan descriptions list 17,091 scan flip-flops on 16 chains and all 85 clock gates on ``scan_en``.
