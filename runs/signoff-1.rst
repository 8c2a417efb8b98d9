signoff-1: first whole sign-off of the base revision
====================================================

The routed base revision of commit 92ccc57 (RTL of commit 9efa8b6) went through one whole ``signoff run signoff/amf.toml``, both modes at all three corners. The run took 75 minutes on 8 cores. Its verdict was SIGNOFF FAIL. Function, equivalence, placement, routing, antennas, LVS, power and clocks passed.

Report lines
------------

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed        (lines 99.6%, branches 98.9%)
    PASS  mutants      2 of 2 items passed        (96.7% of all, 90% of control)
    PASS  gatesim      24 of 24 items passed
    PASS  equiv, rtl, placement, macros, grid, routing, antenna, power, lvs, corners, parasitics, clocks
    FAIL  structure    constant_output: 53 constant outputs not listed; unread_input: 18 unread inputs not listed
    FAIL  crossings    unlisted/func: 636 crossings with no [[crossing]] entry
    ERROR ir           power.sources: ['met5', 4804.62, 80.0] lies on no wire of VDD
    FAIL  drc          rule/npc.2: 11 markers
    FAIL  slack        setup/func/ss_100C_1v60: -3.5208 ns, scan_en to u_ring_node.held_values[28]/SCE; 732 endpoints
                       output_setup/func/ss_100C_1v60: -5.3674 ns, scan_en to scan_out[15]
                       recovery/shift/ss_100C_1v60: -6.3923 ns, rst_n to g_lane[1].u_lane.mem_write_addr[6]/RESET_B; 3969 endpoints
                       setup/shift/ss_100C_1v60: -1.2089 ns, ring_rst_n to u_regs.toggle_seen/D
    FAIL  electrical   slew: 46 pins over at ss, worst clk_branch_0/A 0.8877 ns (at most 0.5); port_buffers: scan_en
    ERROR record       runs/signoff.csv has no row for amf-base

Diagnosis and fixes
-------------------

* The constant and unread port bits are what the specification asks for (AWID 0, INCR bursts of 32-byte beats, all strobes set, BID not examined, bit 15 of each container replaced by its mark). They are listed under ``[[allow]]`` with that reason.
* The crossings are the update toggle, the status toggle and their acknowledgements (synchronizers), the control bus, the status snapshots and the reload (held data qualified by them) and both resets. They are listed under ``[[crossing]]``.
* In functional mode the constraints left ``scan_en`` free, so sign-off timed the static scan enable against the 12 ns clock. Functional mode now holds it at 0 and shift mode holds both resets inactive, as the tester does. The flow keeps its own copy with ``scan_en`` free, so that repair still sees the shift paths' hold.
* The reset reached the registers through a chain of buffers (18 ns from the pin in shift mode). The clock tree stage now builds buffer trees for ``scan_en`` and both resets, and a root buffer at the clock pin mends the trunk's first slew.
* The drop analysis was fed at points 4.6 um outside the met5 straps' east ends. The feed points were moved onto the straps, which no run has checked yet.
* npc.2 markers are at tie cells that abut certain cells, which the closing notes of the sign-off command describe. Padding for the tie cells is open.

Before and after
----------------

=============================== ============= ================================================
Item                            signoff-1     timing-2 (layout of 39c2f9e, constraints of d55b5df)
=============================== ============= ================================================
Setup, func, ss                 -3.52 ns      -1.22 ns, 9 endpoints (trigger search)
Output setup, func, ss          -5.37 ns      met
Recovery, shift, ss             -6.39 ns      met (resets held inactive in shift)
Setup, shift, ss                -1.21 ns      met
Hold, all corners               +0.093 ns     met
Slew over the SDC's 0.5 ns      46 pins       338 pins, all on the new scan_en tree
Structure, crossings            fail          pass (run ``cross`` on the same layout)
=============================== ============= ================================================

The remaining setup miss runs from ``u_fifo_ctrl.trigger_lane`` through the eight lanes' write ports, about 10 ns of logic and wire across the macro strip, into the trigger clock gate's enable. It was fixed in the RTL (commit c0aa283) by registering the trigger lane's write before the trigger search, and the RTL was frozen after it.
