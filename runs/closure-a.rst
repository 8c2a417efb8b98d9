closure-a: the base revision after the first round of closure fixes
===================================================================

The frozen RTL (commit 3dde27c) was laid out again by the flow of commit 9effe07 and judged by a whole sign-off run of the base revision (run ``closure-a``, about 60 minutes on 8 cores, without ``--record``). The flow had five changes against route-4:

* The reset, ``scan_en`` and (later) ``test_mode`` trees connect every branch through repeaters at most 450 um apart, a buffer's far branches share one span for their first hops, and each root stands where its tree's top branches meet and is fed from the driver through repeaters. The top stage of the reset tree had driven 1,185 fF across the die.
* The layout reads a run-time copy of the kit's cell LEF without the antenna diode's gate area. The kit's LEF gives the diode 0.43 um2 of gate, so the flow's check and repair saw each diode lower a net's ratio about eightfold, while sign-off's antenna check counts the diode by its diffusion alone. The macro input ``din0[4]`` of lane 1 passed in the flow and failed in sign-off at 3,174 against 3,092.
* The npc.2 markers of signoff-2 stood where a decap abutted a padded ``and2_0`` on its left: padding keeps a site free, and the filler then put a decap into it. The tie and ``and2_0`` cells are now padded in the placement stage too, and each gets a ``fill_1`` on both sides before the filler runs.
* The trees behind clock gates are built with at most 250 um of wire. Their roots had driven 0.52 ns edges at ss into 83 leaf buffer pins.
* The east supply feeds for the drop analysis are the pins at the strap ends on the edge, as on the west.

::

    PASS  antenna      (only the stale pending row failed: nothing fails under it)
    PASS  drc          (only the stale pending row failed: no npc.2 marker)
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed           ir_drop_pct=1.48
    PASS  slack        42 of 42 items passed          setup_slack_ns=0.193 hold_slack_ns=0.071
    OPEN  electrical   slew/func/ss_100C_1v60: 32 pins over; worst load_slew36768/A 0.9162 ns (at most 0.5),
                       test_mode_buffer1890/X 0.8773 ns (at most 0.5)
    FAIL  clocks       slew/func/tt_025C_1v80: 150.91 ps (at most 150), u_disp.u_out.tuser[3]$_DFF_PP0_/CLK; 9 of 17091 pins over

================================ ============ ============
Item                             route-4      closure-a
================================ ============ ============
Setup slack, ss                  +0.394 ns    +0.193 ns
Hold slack, all corners          +0.091 ns    +0.071 ns
Antenna nets over the ratio      1            0
npc.2 markers                    not run      0
Tree pins over 0.5 ns at ss      42           0
Clock pins over 0.5 ns at ss     83           28
test_mode pins over 0.5 ns, ss   2            4
Clock pins over 150 ps at tt     0            9
================================ ============ ============

The reset trees and the antenna and npc.2 items were closed. Three misses were left, each with its cause:

* ``test_mode`` drives the select of three reset bypass muxes 3.1 mm east of its pin. The flow holds ``test_mode`` by case analysis, so repair saw no slew on the net, and its port buffer and two repair buffers drove 0.88 to 0.92 ns edges at ss. It now gets a tree like ``scan_en``'s.
* 28 pins on three gated clock trees still came out at 0.51 to 0.52 ns at ss. The tree builder aims only at the register pins, and a single wire limit left some roots driving long wires to their leaf buffers. Each gated tree whose estimated edge after placement is over 0.45 ns is now built again with 180 um and then 120 um of wire.
* Nine register clock pins came out at 150.9 ps at tt against sign-off's 150 ps. The leaf trees now aim at 0.18 ns at ss instead of 0.2 ns.

The ECO stage also gave a delay stage of the clock trunk any cell that fit to its right. On the reduced revision a stage mirrored about its y axis, which grows to the left, overlapped its neighbours, and another at the start of a row segment grew past it. Room is now taken on the side the cell grows to, within its row segment and clear of a padded neighbour's site.

The stale pending rows were removed. The figures of this run were not recorded; runs/signoff.csv holds those of signoff-3.
