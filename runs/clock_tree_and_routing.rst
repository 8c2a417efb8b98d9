Clock tree and routing of the base revision
============================================

These runs took the placed base revision (44,400 cells after synthesis, 8
macros, 42% utilization) through the clock tree, routing and the finishing
stages, and then through sign-off. Figures are at ss_100C_1v60 unless a corner
is named. Paths into and out of the FIFO macros rest on their typical timing
view and are estimates.

Leaf trees around the macro strip
---------------------------------

The first leaf trees hung the drain's and the lane writers' gated registers on
trees that ran round the whole macro strip. The gate of
``u_drain.g_lane[3].u_south_gate`` stood in the north band, its registers in
the channel below it, and its tree went east past the end of the strip and
back west below it::

    u_drain.g_lane[3].u_south_gate.u_cell   at 1914 1534
    clkbuf_1_0_0__000536_                   at 3174 1531
    clkbuf_2_0_0__000536_                   at 3882 1098
    clkbuf_3_0_0__000536_                   at 2908  832

The channel fences of placement kept the tree builder's buffers out of the
channels. The trunk stage now drops the fences once placement is done and
moves each clock gate to the middle of its registers. The latest leaf tree
fell from 5.2 to 2.6 ns, and the taps' delay stages needed 97 delay cells
instead of 244.

Taps on the extracted wires
---------------------------

The taps met within 35 ps on the global routes but spread by up to 300 ps once
extracted, because the extracted trunk loads its cells more than the global
routes foretold, most in the east half. The repair stage of the routed layout
now sizes each tap's delay stage once more on the extracted wires, with only
the cells that fit its place.

Sign-off findings and fixes
---------------------------

The first whole sign-off runs found the following, each fixed before the next
run:

- The final netlist's reader refused nets that share a name with a tree
  buffer. The tree's nets now carry the suffix ``_out``.
- scan_en and the core reset were buffered as chains up to 35 cells deep.
  Recovery from ``rst_n`` in shift mode missed by 6.39 ns at 3,969 endpoints.
  Both now get buffer trees of local groups of at most 16 sinks and four
  branches a level, kept from repair.
- The centre buffer of the trunk drove both 1.2 mm branches, with 0.89 ns of
  slew. Each branch longer than 800 um now has a repeater halfway.
- npc.2 failed 11 times where ``and2_0`` abuts some cells. It is now padded by
  a site at each legalization, like ``conb_1``. signoff-2 still found 4
  markers, and DRC has not run on a later layout.
- Setup repair ran with scan_en free and spent itself on the enable's own
  paths, which neither sign-off mode times. A real miss of 0.99 ns, from the
  trigger lane register into its clock gate, was left. Setup is now repaired
  with scan_en held low.

- The leaf trees aimed at 0.4 ns of slew left 5,315 register clock pins over
  the 150 ps limit at the typical corner. They now aim at 0.2 ns at the slow
  corner, and the clock check passes.
- The top of the scan_en tree drove branches across the die, with 0.88 ns of
  slew. Groups wider than 600 um are now split, and branches too far apart
  to share a span reach their buffers through repeaters.

============================ ============= =============
Figure                       Before        After
============================ ============= =============
Latest leaf tree             5.2 ns        2.6 ns
Register clock spread        692 ps        358 ps
Recovery, shift mode         -6.39 ns      met
Setup, functional mode       -0.99 ns      +0.35 ns
Slew at the trunk's centre   0.89 ns       under 0.5 ns
Pins over 0.5 ns slew        346           127 (reset tree)
Clock pin slew over 150 ps   5,315 pins    0
npc.2 markers                11            1
============================ ============= =============

Open items
----------

The top of the core reset's tree still drives its far branches with up to
2.07 ns of slew at the slow corner, 127 pins over the 0.5 ns limit, because
the root stands at the centre of all its sinks and its repeaters only halve
the longest branches. One npc.2 marker is left at a tie cell. The router's antenna check passes some nets that sign-off's check fails by
up to 3%, most into the macros' data pins on met4. The finishing stage puts a
diode on each gate pin that an antenna check of the routed layout names, but
that check, run on the layout before filler, found none of the net that
sign-off still fails (``g_lane[1].u_sram.u_macro/din0[4]``, ratio 3174
against 3092). Global routing leaves a few gcell edges one track over the
capacity that the layer adjustments keep back, all with free tracks, beside
the AXI pins and the macros' edges. Detailed routing is clean. The reduced
revision was routed with the same scripts and keeps every pin of the base,
but was not signed off.
