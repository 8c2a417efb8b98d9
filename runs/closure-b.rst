closure-b: the layouts of commit cdcc853
========================================

Commit cdcc853 added the ``test_mode`` tree, rebuilt gated clock trees whose estimated edge exceeded 0.45 ns, aimed the leaf trees at 0.18 ns and kept resized delay stages within their row segments. The whole base run on its layouts (run ``closure-b``, from a clone of that commit with the layouts copied in) was stopped before DRC finished, once two checks had failed:

::

    FAIL  electrical   slew/func/ss_100C_1v60: 4 pins over; worst clkbuf_1_0_0__000590_/A 0.5084 ns (at most 0.5)
    FAIL  clocks       slew/func/tt_025C_1v80: 153.53 ps (at most 150), u_disp.u_out.tuser[0]$_DFF_PP0_/CLK; 10 of 17091 pins over

Every other check that finished passed: lock, design, size, structure, equiv, crossings, placement, antenna, bench, coverage, grid, rtl, macros, gatesim, parasitics, slack (setup +0.268 ns at ss, at the ``disp_tready`` clock gate), corners, power, mutants, routing, ir, exceptions, constrained, sdc and lvs. The ``test_mode`` pins were no longer over the limit.

Both misses are clock nets that the flow's estimate after placement put within its aims:

* The gate of ``u_meas.u_return.g_entry[0]`` drives its tree's first three buffers directly, and its estimated edge was under the 0.45 ns that triggers a rebuild.
* One leaf buffer of the ``disp`` output registers drives twelve registers along the east edge. The tree builder reported 174 ps at ss against its aim of 0.18 ns, which gave 153.5 ps at tt once extracted, where the ratio of tt to ss edges on this leaf is about 0.88, not the 0.75 assumed.

The leaf trees now aim at 0.15 ns at ss, and gated trees are rebuilt from an estimated 0.40 ns.

The own checks of ``make signoff`` ran on the same clone in 785 s and passed: floorplan and scan, pin comparison (0 differences), scan shift of all 16 chains and the four-state reset simulation on both revisions' netlists, and the views with their checks.
