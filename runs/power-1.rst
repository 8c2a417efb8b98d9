power-1 to power-4: the clock network's power in release 1.1
=============================================================

Release 1.1 is to give the clock network less power at tt on the workload than release 1.0 did, in both revisions (17.60 mW in the base, 17.68 mW in the reduced revision, sign-off's ``clock_power_mw`` of ``release-1`` and ``release-1r``). The layouts of commit afc2010 gave 25.31 mW in the reduced revision (``signoff-7r``). Four changes of the flow were tried against it, one run each on both revisions, and two settings of the tree builder were first compared at the clock tree stage. Each was built by ``make base reduced`` in the working checkout (base with 8 threads, reduced with 4) and judged by the flow's clock report on extracted wires and by the clock network's power.

How the power was computed
--------------------------

Sign-off's power step writes the power of every cell at tt, with the wires extracted and the workload's activity from its own simulation of the final netlist, into a table (``power/instances.tsv`` of its run folder). Its ``clock_power_mw`` is the sum over the cells that drive a clock. For release 1.0 and for the layouts of commits 734b8e5 (``signoff-6``, whose power step finished before the run was ended) and afc2010 (``signoff-7r``), the tables below sum sign-off's own tables. The runs had no sign-off run of their own, so runs/power/clock_power.tcl computed the same table for them with the open OpenROAD: the layout's final DEF, the tt SPEF that the clock report extracted, and the activity, macro model and port loads of the last sign-off run of that revision (``signoff-6`` for the base, ``signoff-7r`` for the reduced revision), where each pin that the activity does not name (new delay cells and repair buffers, 170 to 12,900 pins) takes the activity of an annotated pin on its net. On ``signoff-7r``'s own layout and SPEF the script gives its 25.31 mW exactly. runs/power/clock_power.py sums a table by part of the clock network; its parts hold the same cells as sign-off's clock group on the release 1.0 and 1.1 tables (17.60, 17.68, 20.85 and 25.31 mW), and it refuses a table without sign-off's header.

The figures of the three runs are therefore estimates with a neighbouring layout's activity. The clock cells' activity is that of the clock and of the gates' enables, which the new layouts do not change.

Where the power goes
--------------------

Clock network power at tt on the workload, in mW, by part:

========================  =============  ============  =============  ===============  =============  ===============  =============  =============
Part                      Base 1.0       Reduced 1.0   Base 734b8e5   Reduced afc2010  Base power-1   Reduced power-1  Base power-2   Base power-3
========================  =============  ============  =============  ===============  =============  ===============  =============  =============
Trunk                     1.47 (31)      1.61 (36)     1.95 (55)      1.98 (57)        2.01 (55)      2.03 (57)        1.94 (55)      2.00 (55)
Taps and their stages     1.78 (196)     1.90 (204)    1.27 (76)      1.34 (86)        1.24 (76)      1.29 (86)        1.20 (76)      1.19 (76)
Tree builder's buffers    3.98 (549)     4.23 (557)    4.08 (458)     4.56 (494)       4.02 (458)     4.24 (494)       3.82 (458)     3.81 (458)
Clock gates and clones    0.37 (85)      0.38 (85)     0.78 (214)     0.77 (211)       0.79 (214)     0.79 (211)       0.75 (214)     0.74 (214)
Leaf buffers              10.00 (1,267)  9.56 (1,352)  11.02 (1,450)  11.41 (1,585)    11.26 (1,450)  11.29 (1,585)    10.73 (1,450)  11.01 (1,450)
ECO delay cells           0              0             1.75 (823)     5.25 (1,005)     0.50 (165)     0.90 (332)       0.90 (380)     0.94 (300)
Clock network             **17.60**      **17.68**     **20.85**      **25.31**        **19.81**      **20.54**        **19.34**      **19.70**
All cells but the macros  94.74          94.68         96.99          101.49           96.04          96.66            95.69          96.20
========================  =============  ============  =============  ===============  =============  ===============  =============  =============

Cell counts are in brackets. Sign-off's total power adds the macros' power to the last row (165.49 mW for ``signoff-7r``).

In commit afc2010 the ECO evened out the register groups with a delay cell ahead of each early leaf buffer, taken from a list that put ``clkbuf_16`` first because it has the shortest delay: 1,005 cells in the reduced revision, most of them ``clkbuf_16``, which takes 0.083 pJ at an edge, four times ``clkbuf_4`` and three times a clock delay buffer. That was 5.25 of the 25.31 mW.

Runs
----

=======  =======  =======================================================  =======================  ========================  ============================
Run      Commit   Change                                                   Base: clock power;       Reduced: clock power;     Verdict
                                                                           mean; spread at ss / ff  mean; spread at ss / ff
=======  =======  =======================================================  =======================  ========================  ============================
power-1  668af24  the ECO's delay cells go ahead of the highest gate or    19.81 mW; 4.096 ns;      20.54 mW; 4.206 ns;       kept: every clock target
                  tree buffer below which every group is early, and are    0.269 / 0.135 ns         0.268 / 0.127 ns          met, the power target
                  clock delay buffers or clock buffers up to ``clkbuf_4``                                                     still missed
power-2  patch    power-1, and every buffer that drives registers alone    19.34 mW; 4.236 ns;      not reached: the ECO      withdrawn: spread over the
                  made the smallest clock buffer that its register count   0.308 / 0.133 ns         evened the groups to      limit in the base, mean near
                  allows (``clkbuf_4`` up to 6, ``clkbuf_8`` up to 12) at                           4.440 ns, with groups up  the limit in the reduced
                  the clock tree stage, and made larger again in the ECO                            to 4.533 ns               revision
                  where its edges exceed 0.13 ns at tt
power-3  patch    power-1, and every ``buf_8``, ``buf_12`` and ``buf_16``  19.70 mW; 4.266 ns;      not reached: routed       withdrawn: spread over
                  of the trees made a clock buffer of at least its drive   0.338 / 0.162 ns         setup slack fell to       both limits in the base
                  (1,354 of them) at the clock tree stage                                           +0.582 ns
power-4  patch    power-1 with the tree builder's slew aim at 0.20 ns in   not reached: the ECO     17.47 mW; 4.430 ns;       withdrawn: spread over
                  place of 0.15, clones only over 600 um in place of 400   evened the groups to     0.440 / 0.194 ns          both limits, mean 0.07 ns
                  (25 and 26 clones), and the ECO making larger each leaf  4.353 ns, with groups                              from its limit; the power
                  buffer whose registers' edges exceed 0.13 ns at tt       from 4.094 to 4.590 ns                             target met
=======  =======  =======================================================  =======================  ========================  ============================

The withdrawn changes are kept as runs/power/attempt-2.patch, attempt-3.patch and attempt-4.patch, each against commit 668af24. power-2 and power-3 were stopped once the base showed the miss: the reduced revision of power-2 while its GDS was written, after the ECO and before its clock report, and that of power-3 at the ECO's first report. power-4's base was stopped after its GDS, before its clock report, once the reduced revision's report had failed; the base's ECO had left its groups 0.50 ns apart.

power-1 keeps every clock target: in the base 165 delay cells in place of 823, 109 of them ahead of a clock gate or a tree buffer above the leaf buffers; in the reduced revision 332 in place of 1,005, 164 of them higher up. Its delay cells are mostly ``clkbuf_2`` (140 of the base's 165), with a delay of 0.28 to 0.33 ns at ss; the shortest cell of the list sets how far a group may stay early, as before. It lowered the clock network by 1.0 mW in the base and 4.8 mW in the reduced revision, and is release 1.1's flow. power-2 and power-3 made the leaf trees behind the gates slower or uneven: the smaller or different buffers moved the latest group later, so that nearly every group took a delay cell (1,280 of 1,330 in the base), and the groups' own spread grew. Each saved less than 0.5 mW.

The clock tree stage
--------------------

Before power-4, each of its two settings was compared with power-1 at the clock tree stage of the base, one thread each, with the wires estimated from the placement (runs/power/clock_power.tcl on a DEF and SPEF written there; the ECO's delay cells are not yet in):

=============================================  =============  ====================  ================
Clock tree stage of the base                   Clock network  Tree builder's cells  Tap target at ss
=============================================  =============  ====================  ================
power-1                                        18.87 mW       1,908                 4.119 ns
Slew aim 0.20 ns in place of 0.15              17.10 mW       1,807                 4.109 ns
Clones only over 600 um (25 in place of 129)   17.23 mW       1,790                 4.272 ns
=============================================  =============  ====================  ================

With the slew aim at 0.20 ns, 19 register clock pins had edges over 0.15 ns at tt on the estimate (14 for power-1) and 658 over 0.13 ns (29). Each setting took about 1.7 mW off the clock network at this stage, with no rise in the rest of the cells. Together, in power-4, they met the power target in the reduced revision (17.47 mW) but left register groups that the ECO could not even out: the larger gated trees behind fewer clones and the leaf trees with slower edges spread by more than a delay cell can close, so the spread at ss came to 0.44 ns against the limit of 0.30 ns.

What limits it
--------------

Against release 1.0, power-1's clock network carries, in the base: 183 more leaf buffers (+1.26 mW), because the cloned gates split the gated register groups into smaller trees; the 129 clones' gates (+0.42 mW), whose clock inputs switch at the full clock rate; the inverter trunk (+0.54 mW), whose ``clkinv_16`` inputs take 37.7 fF against 7.4 fF for a ``clkbuf_16``; and the delay cells (+0.50 mW). The taps' delay stages save 0.54 mW. These are what took the mean insertion at ss from 7.67 to 4.10 ns. power-4 shows the trade: the clones and the sharp leaf edges that keep the register groups within 0.30 ns of each other are what costs the last 2 to 3 mW. Of the 19.81 mW, the ungated part of the tree (trunk, taps, the trees of the taps and their leaf buffers) takes about 13.6 mW, and the leaf buffers' switching, which is the registers' clock pins and the leaf wires, about 7 mW of the whole.
