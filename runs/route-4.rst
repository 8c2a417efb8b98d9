route-4: the frozen RTL routed, with sign-off's timing checks
=============================================================

The frozen RTL (commit 3dde27c) was synthesized, placed and routed by the flow of commit 59dcb40, which splits the ``scan_en`` tree into short spans, aims the leaf clock trees at 0.2 ns of slew at ss, and gives a diode to each macro input that the routed layout's antenna check names. Sign-off then ran ``--only rtl,slack,electrical,clocks,antenna`` on it (run ``route4``, 9 minutes on 10 cores). The picture in the README (doc/images/amf-base.png) is this layout.

::

    PASS  slack        42 of 42 items passed          setup_slack_ns=0.39415 hold_slack_ns=0.090961
    PASS  rtl          registers, outputs, clocks, resets, macros, loops (compared with scan_en = 0)
    PASS  clocks       clock-pin slew at typical within 150 ps; port registers within their bound
    FAIL  antenna      net4738 on met4 at g_lane[1].u_sram.u_macro/din0[4] (ratio 3174.00, at most 3091.96)
    FAIL  electrical   slew/func/ss_100C_1v60: 127 pins over; worst reset_tree_0_0_top_21/A 2.069 ns (at most 0.5)

================================ ============ ============
Item                             signoff-2    route-4
================================ ============ ============
Setup slack, ss                  +0.349 ns    +0.394 ns
Hold slack, all corners          +0.086 ns    +0.091 ns
Routed netlist against the RTL   98 differ    equal
Clock-pin slew at tt over 150 ps 3,548 pins   none
Antenna nets over the ratio      2            1
Slew over 0.5 ns at ss           346 pins     127 pins
================================ ============ ============

The trigger search's pipeline removed the only path that the layout could not mend, and the tighter leaf target cleared the clock-pin slew. The slew misses moved from the ``scan_en`` tree to the reset trees, whose top buffers now drive branches across the die (2.07 ns at ss). The reset trees need the same span limit as the ``scan_en`` tree. One macro data net still exceeds the antenna ratio by 3% after its diode.

Not run on this layout: DRC, LVS, IR drop, power, gate-level simulation, equivalence with the synthesized netlist, crossings and structure. Their last results are those of signoff-2.
