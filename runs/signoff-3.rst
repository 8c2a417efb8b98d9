signoff-3 and signoff-3r: both revisions on the layouts of commit 5c46c5e
=========================================================================

The frozen RTL (commit 3dde27c) was laid out in both revisions by the flow of commit 5c46c5e, whose last change aims the leaf clock trees at 0.15 ns at ss and rebuilds each gated tree estimated slower than 0.40 ns after placement (runs/closure-b.rst gives the cause). The sign-off runs ran in a clone of that commit with the layouts copied in, so that later commits could not reach them: ``make base reduced`` there redid no stage, ``make own-checks`` ran beside the base run, and then ``signoff run signoff/amf.toml --record`` (run ``signoff-3``, 3,047 s on 12 cores) and the same with ``-D variant=reduced`` (run ``signoff-3r``). runs/signoff.csv held the figures that the base run wrote.

Base revision (signoff-3)
-------------------------

::

    PASS  antenna      1 of 1 items passed                nets: 0 nets break an antenna rule
    PASS  electrical   19 of 19 items passed              slew ss: 0 pins over; worst g_lane[1].u_sram.u_macro/addr0[8] 0.4201 ns (at most 0.5)
    PASS  clocks       16 of 16 items passed              slew tt: 125.56 ps (at most 150); port_skew ss clk: 0.22011 ns (at most 0.5)
    PASS  ir           2 of 2 items passed                drop/VSS: 1.4798 % (at most 3), 26.6 mV at g_lane[4].u_sram.u_macro
    PASS  drc          3 of 3 items passed                ran 236 KLayout rules
    PASS  lvs          10 of 10 items passed
    PASS  slack        42 of 42 items passed              setup_slack_ns=0.211026 hold_slack_ns=0.085326
    SIGNOFF PASS amf-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================== ============ ============ ============
Item                               route-4      closure-a    signoff-3
================================== ============ ============ ============
Setup slack, ss                    +0.394 ns    +0.193 ns    +0.211 ns
Hold slack, all corners            +0.091 ns    +0.071 ns    +0.085 ns
Pins over 0.5 ns at ss             127          32           0
Clock pins over 150 ps at tt       0            9            0 (worst 125.6 ps)
Antenna nets                       1            0            0
DRC markers                        not run      0            0
Static drop, VSS                   not run      1.48%        1.48%
Utilization                        42.7%        43.5%        43.7%
================================== ============ ============ ============

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's clock report of the signed-off layout (extracted wires) gives, for ``clk``:

=============== ============== ================ ========================= ===========================
Corner          Mean insertion Spread, all regs Port registers from mean  ``ring_clk`` mean insertion
=============== ============== ================ ========================= ===========================
ss_100C_1v60    7.672 ns       0.371 ns         0.158 ns                  3.580 ns
tt_025C_1v80    4.147 ns       0.214 ns         0.108 ns                  1.964 ns
ff_n40C_1v95    2.736 ns       0.156 ns         0.074 ns                  1.298 ns
=============== ============== ================ ========================= ===========================

Sign-off measures the port registers against its own mean arrival and reads 0.220 ns at ss, within its 0.5 ns bound for a design with macros and the plan's 300 ps. The insertion delay is not shortened: every tap is padded to the slowest leaf tree, which lies behind a clock gate (doc/plan.rst, section Clock tree).

Worst paths
~~~~~~~~~~~

Listed by runs/worst_paths.py from sign-off's setup reports at ss and hold reports at ff. In the functional mode setup is bound by the stream and AXI ready inputs, whose 6.6 and 5.4 ns budgets end at the enable of a clock gate near the pins, where the clock arrives at about 4 to 6 ns instead of the mean. Hold is bound by clock skew between return buffer registers of the ``meas`` reader under different leaf trees, repaired to +0.085 ns. The shift mode's setup paths are the ring's register copies, with over 9 ns to spare.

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

Reduced revision (signoff-3r)
-----------------------------

The whole run of the reduced revision failed two checks and did not reach its verdict: the machine was restarted while its last checks ran, which ended the run, and its reports were lost with the build folder. It recorded no figures. The two failures that its log showed before the restart were these.

- placement, taps: a filler at (4782.62, 76.16) um, at the east end of the reduced outline's bottom row, lay 16.56 um from the nearest tap, against the 15 um rule. In the base outline the tap of the row below reached it; that row is gone from the reduced outline.
- electrical, slew at ss: the two first branch buffers of the reduced outline's clock trunk (``clk_branch_00`` and ``clk_branch_01``, input ``A``) at 0.525 ns, and the centre buffer's own output at 0.515 ns, against 0.5 ns. The reduced outline is shorter, so its first branches sit further from the centre in proportion, and the centre buffer drives them over longer wire than in the base.

The fixes are in the reduced revision's settings alone, so that the base revision's layout stays as signed off: the reduced outline's bottom row gets a fixed tap at each end that lies more than the tap distance from one (flow/reduced.tcl), and the trunk's centre and first branch buffers of the reduced outline drive each of their two children from a buffer of their own (flow/trunk.tcl, ``tree_split_levels``). A first attempt, a repeater on every branch longer than 550 um, gave some branches a repeater and not others and spread the trunk's taps by 0.634 ns at ss, and was replaced before any sign-off run. signoff-4 and signoff-4r judge the layouts with these fixes.

Own checks and views
~~~~~~~~~~~~~~~~~~~~

``make own-checks`` on the same clone took 790 s and passed: the floorplan and scan check, the pin comparison (1,305 kept pins and 660 south pins, 0 differences), the scan shift of all 16 chains with ``clk`` and ``ring_clk`` at their own rates and the four-state reset simulation (26 control outputs known) on both revisions' final netlists, and ``make views`` for both revisions. Each LEF abstract matched its DEF's 1,965 pins and 2,235 shapes, and each of the six timing models agreed with the layout's own timing at 44 figures within 15 ps. runs/pins-reduced.rst is the pin report of these layouts.

The GDS files that sign-off read are these. Each GDS carries the time it was written, so a rebuild gives the same contents under another SHA-256.

======== ====================================================================== =============
Revision GDS SHA-256                                                            Bytes
======== ====================================================================== =============
base     ``180ab63432a8b6f2fd4cd4dcdfc6f0978cefce7062b087b85f756182920d5e3b``   146,762,474
reduced  ``638443904f9cfb4b98a8fa1dab526e36e05079074bd1bff2bec7c0c87c4925ec``   140,216,656
======== ====================================================================== =============
