drill-1 to drill-3: a metal-only change through the spare cells
===============================================================

The drill changes the revision byte of the ID register (address 0x00, bits 7:0; Itri-AMF interface, section Control registers) from 0x01 to 0x02 in metal and vias alone, on a copy of the base revision of release 1.2 (layouts of commit 88eacc5). Its whole run ``drill-3``, from ``make signoff`` in a clean clone, printed SIGNOFF PASS. It is signed off but not released, and the release's layouts do not contain it.

The change
----------

eco/id_revision holds the change as a chip team would receive it. ``rtl.patch`` sets ``ID_VALUE`` of ``amf_ring_node`` to 0x414D4602, and ``bench.patch`` sets the expected ID in the reference model and the unit bench of the ring, and the revision byte that the top-level bench reads in its long read frame. make applies both to a copy of the RTL and the bench in ``build/amfdrill/src``, synthesizes the copy for sign-off's equivalence check, and points a design file of its own at it. The locked bench in the project is not changed.

The netlist of release 1.1 already holds the two terms that the change needs. A random simulation of the ring node's output logic against the RTL's terms, a one-off script that the project does not keep, found them: ``net12429`` is high while the node returns byte 2 of a read frame (valid input, frame hit, read frame, byte 2), and ``_002186_`` is high for register address 0x00. Their NAND selects the ID's byte, and under it bit 1 of the output byte takes what bit 0 would have taken (1 for the ID, unless the frame is being dropped) and bit 0 is cleared. That needs one ``nand2_2`` and two ``mux2_2`` of cluster 063, beside the ring node at about (3,135, 750) um, and, since drill-1, the ``buf_4`` of cluster 058 beside the driver of the old bit 0. eco/id_revision/connections.txt lists the pin moves:

==================================================== ==========================================
Pin                                                  New net
==================================================== ==========================================
``spare_063_nand2_0`` A, B                           ``net12429``, ``_002186_``
``spare_063_nand2_0`` Y                              ``id_revision_select_n`` (new)
``spare_058_buf_0`` A, X                             ``net15315``, ``id_revision_bit_0`` (new)
``spare_063_mux2_0`` A0, A1, S                       ``id_revision_bit_0``, ``net15316``, the select
``spare_063_mux2_0`` X                               ``id_revision_data_1`` (new)
``spare_063_mux2_1`` A0, A1, S                       ``spare_063_low``, ``id_revision_bit_0``, the select
``spare_063_mux2_1`` X                               ``id_revision_data_0`` (new)
``u_ring_node.out_data[0]`` D, ``out_data[1]`` D     ``id_revision_data_0``, ``id_revision_data_1``
==================================================== ==========================================

``flow/spare_connect.tcl`` makes the moves on the release 1.2 database (the second mux's A0 was already on its low tie) and routes the touched nets on met1 and met2, with every other wire of the layout held. Nets that left a pin (``net15315`` and ``net15316``, which left their registers, and the tie nets, which left the spares' inputs) are routed anew, and the two select terms keep their wiring and gain a branch each. The router's own check found no violation in the whole layout after either version.

========================================================  =============================================
Step                                                      Outcome
========================================================  =============================================
Patches applied to the copy, patched RTL synthesized      44,529 cells, 17 s of CPU
Connections made and routed, first version                12 pins moved, 9 nets routed, 0 violations
``make`` from the patched RTL to the checked layout       124 s (GDS, picture, clock report, utilization)
drill-1, ``signoff run --record``, 8 jobs                 SIGNOFF FAIL: 29 checks passed, electrical
                                                          failed, 5,545 s
Connections with the buffer, second version               14 pins moved, 11 nets routed, 0 violations,
                                                          102 s from the patched copy to the layout
drill-2, ``--only slack,electrical,frozen,...``           all five checks pass, 334 s
``make drill`` in a clean clone of commit 250b589         128 s from the patched RTL to the checked layout;
                                                          the same final DEF byte for byte
drill-3, ``signoff run --record``, 8 jobs, same clone     SIGNOFF PASS amf-drill: 29 checks passed,
                                                          4,790 s
========================================================  =============================================

The 124 s are those of ``make BUILD=build/amfdrill ECO=drill synth base`` with the layout on four threads, from the patch of the copy to the final database, its GDS and its reports; at eight threads the final DEF came out the same byte for byte. ``make drill`` prints the same span.

Sign-off
--------

signoff/amf-drill.toml reads the patched copy's design file, so the bench, the gate-level simulation, coverage and mutants run on the patched RTL and bench, ``rtl`` compares the changed layout with the patched RTL and ``equiv`` with the patched RTL's synthesis. Its ``frozen`` check compares the drill's final layout with release 1.2's base. It keeps the ports, clock tree, placement, base layers (the same cells in the same places, fill too), pins, pin order, outline and the layers met4, via3, met5 and via4, with nothing excepted.

drill-1, the whole run of the first version, passed every check but one. The bench, the gate-level simulation, coverage and mutants passed on the patched RTL and bench, ``rtl`` proved all 17,091 registers and 1,363 outputs of the changed layout equal to the patched RTL, and ``equiv`` proved it equal to the patched RTL's synthesis. DRC, LVS, antennas, IR drop and timing passed with release 1.2's figures (setup +1.493 ns, hold +0.007 ns). The slew check failed::

  PASS  rtl          6 of 6 items passed, 1473 s
  PASS  frozen       11 of 11 items passed, 1594 s
  FAIL  electrical   17 of 19 items passed, 2199 s
          fail slew/func/ss_100C_1v60: 3 pins over; worst spare_063_mux2_1/A1 0.5188 ns (at most 0.5), spare_063_mux2_0/A0 0.5188 ns (at most 0.5)
  PASS  drc          3 of 3 items passed, 5527 s
  SIGNOFF FAIL amf-drill (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The three pins are the two mux inputs and their driver, ``rebuffer15331/X``. The old bit 0 came from a ``buf_1`` that had driven one register pin 20 um away; the change made it drive two mux inputs about 100 um away, and its edge at ss grew to 0.519 ns against the limit of 0.5 ns. The second version puts the ``buf_4`` of cluster 058, 48 um from the driver, on that net, and lets it drive the new net ``id_revision_bit_0`` to the two muxes. That is two more pin moves and two more nets, still in metal alone. drill-2, an ``--only`` run of the checks that the change could move, passed them all: electrical with 0 pins over (the worst pin is again a macro address pin at 0.4385 ns), slack (setup +1.493 ns, hold +0.007 ns), frozen, parasitics and equiv. drill-1 wrote its figures to runs/signoff.csv, and they were taken out again, because they belong to a failing run.

=====================  ========  ========  ========
``frozen`` figure      drill-1   drill-2   drill-3
=====================  ========  ========  ========
``cells_added``        0         0         0
``cells_removed``      0         0         0
``cells_resized``      0         0         0
``cells_moved``        0         0         0
``nets_rerouted``      9         11        11
=====================  ========  ========  ========

To list the layers that changed, the same check ran with every routing and cut layer kept (an ``--only frozen`` run of a copy of the configuration outside the project), once on each version. It failed, as it should, on these layers and on no other:

==========  =========  =========  =============================================================================
Layer       drill-1    drill-2    What changed
==========  =========  =========  =============================================================================
li1         8          10         The li1 pads of mcon vias added or removed at the moved pins
mcon        8          10         The same mcon vias
met1        9          11         Wires of the routed nets
via         9          11         New vias to met2
met2        9          11         Wires of the routed nets
via2        1          1          The via of ``net15316`` down from met3, removed
met3        1          1          The met3 segment of ``net15316`` to its old register, removed
==========  =========  =========  =============================================================================

met4, via3, met5 and via4 did not change in either version. ``net15316`` left the register ``u_ring_node.out_data[1]``, and its route to that register ran partly on met3, so that segment went with it; every new wire lies on met1 and met2. The second version's two more pins and two more nets (the buffer's) add two pads and vias on li1 and mcon and two wires on met1 and met2.

The fixed layout's DRC, LVS, antenna and routing checks also ran on their own (``--only drc,lvs,antenna,routing``, 3 jobs) before its whole run, and passed: DRC 3 of 3 items, LVS 10 of 10, antenna 1 of 1, routing 6 of 6.

drill-3, the whole run of the second version
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--release DRILL_FLAGS=--record``, in a clean clone of commit 250b589 (runs/spares-1.rst, section Release runs and ``make signoff``), built the drill from the patched copy in 128 s, to the same final DEF as the working checkout's (SHA-256 ``2e7fdb59...``), and ran the drill's whole run with ``--record`` after the two release runs of release 1.2. It printed SIGNOFF PASS, and its figures are the drill's rows of runs/signoff.csv::

  PASS  equiv        6 of 6 items passed, 955 s
  PASS  frozen       11 of 11 items passed, 1159 s
  PASS  rtl          6 of 6 items passed, 2185 s
  PASS  bench        16 of 16 items passed, 2366 s
  PASS  gatesim      24 of 24 items passed, 2652 s
  PASS  electrical   19 of 19 items passed, 2805 s
  PASS  slack        42 of 42 items passed, 2812 s
  PASS  lvs          10 of 10 items passed, 3166 s
  PASS  drc          3 of 3 items passed, 4789 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS amf-drill: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in the clone for the reason that runs/spares-1.rst gives. The bench, the gate-level simulation, coverage and mutants ran on the patched RTL and bench, ``rtl`` and ``equiv`` proved the changed layout equal to the patched RTL and to its synthesis (44,521 cells without the macros), and ``frozen`` kept the base layers, placement, clock tree, ports, pins, pin order, outline, met4, via3, met5 and via4 against release 1.2's base, with 11 nets rerouted and no cell added, removed, resized or moved. Beside release 1.2's base (spares-1), the drill leaves setup (+1.493 ns) and hold (+0.007 ns) as they were, adds 0.002 mW to the total power at tt (159.679 mW against 159.677 mW), and adds 56 vias and 711 um of signal wire (4,726,060 um against 4,725,349 um), all on met2 and below.

Not run
-------

The drill's run in the clean clone is its record run, so no run has yet compared the drill with its record. The drill is not released, and no ``--release`` run of it was made.
