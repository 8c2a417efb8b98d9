signoff-2: second whole sign-off of the base revision
=====================================================

The base revision was routed again at commit 5d0adca, with the constraints that hold ``scan_en`` and the resets by case analysis, buffer trees for ``scan_en`` and both resets, a root buffer at the clock pin, the supply feed points on the strap ends and repair with ``scan_en`` held low. One whole ``signoff run signoff/amf.toml`` of both modes at all three corners followed (8 cores, 64 minutes). The verdict was SIGNOFF FAIL, on the items below. Timing, IR drop, LVS, crossings and structure now pass.

Report lines
------------

::

    PASS  slack        42 of 42 items passed      (setup +0.349 ns at ss, hold +0.086 ns)
    PASS  ir           drop/VSS 1.4619 % (at most 3), 26.3 mV at g_lane[4].u_sram.u_macro
    PASS  clocks       port_skew/func/ss_100C_1v60/clk 0.19537 ns (at most 0.5); 0 of 1860 port registers over
    PASS  structure, crossings, equiv, gatesim, lvs, routing, power, sdc, constrained, exceptions
    FAIL  rtl          registers: 98 of 17016 registers' next states differ from the RTL: u_fifo_ctrl.mark_store[0][0] ...
    FAIL  antenna      net25859 on met4 at g_lane[4].u_sram.u_macro/din0[22] (ratio 2993.20, at most 2972.68), and one more
    FAIL  drc          rule/npc.2: 4 markers
    FAIL  clocks       slew/func/tt_025C_1v80: 302.75 ps (at most 150), 3548 of 17016 pins over
    FAIL  electrical   slew/func/ss_100C_1v60: 346 pins over; worst scan_enable_tree_0_4_0/A 0.8807 ns (at most 0.5)
    ERROR record       runs/signoff.csv has no row for amf-base

Figures: 44,564 cells after synthesis, 42.7% utilization, 155.3 mW on the workload (101 mW of it in the macros), clock latency 6.45 ns at ss with 0.45 ns of skew over all registers and 0.195 ns at the port registers.

Diagnosis
---------

* ``rtl``: the trigger search was pipelined (commit c0aa283) while this run was under way, so the run compared the routed netlist with newer RTL. Every differing register is in the FIFO control's trigger logic. The layout must be rebuilt from the frozen RTL.
* ``antenna``: two long met4 nets into macro data inputs exceed the ratio by under 1%. The run-time macro LEF gives each input 0.06 um2 of gate area, and repair after global routing leaves these two nets just over. A diode beside each macro input, or a larger repair margin, is the next step.
* ``drc``: the npc.2 markers sit at tie cells that abut other cells. The tie cells need placement padding before each legalization.
* ``clocks``: the clock pins' slew at the typical corner reaches 303 ps against 150 ps. The leaf trees below the taps are built to the SDC's 0.5 ns limit, which is far looser than sign-off's 150 ps at typical. The tree builder needs a tighter slew target for the leaves.
* ``electrical``: the ``scan_en`` buffer tree's branches drive too far at ss. The tree needs shorter branches or stronger buffers.

What was not run again: the reduced revision has not been built. The fixes above are open in signoff/pending.
