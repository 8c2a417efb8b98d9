# Itri-AMF

Itri-AMF is the acquisition memory front end of an eight-channel oscilloscope ASIC. Eight lane writers take valid-only sample streams from the front end into a 16 KB FIFO of eight sky130 SRAM macros, a drain writes the 256-bit rows into a ring buffer in DDR over a 256-bit AXI4 manager port, and two segment readers and a display decimator read them back onto three 256-bit AXI4-Stream outputs. A daisy-chained register ring programs it. The block runs at 83.3 MHz (12.0 ns) at ss, 1.60 V, 100 C, and is built flat in sky130hd as one level, `amf`.

![Base revision, routed](doc/images/amf-base.png)

The picture shows the routed base revision built from the frozen RTL (run `route-4`, drawn by `make readme-picture`): the macro strip along the north side, the port logic towards the south edge and the readers in the east region.

## Status

The design is **not signed off**. The base revision is routed to GDS and has had two whole sign-off runs of both modes at all three corners (`signoff-1`, `signoff-2`). The RTL is frozen at commit 3dde27c, and its layout (`route-4`) has passed sign-off's timing, clock and RTL checks, with the misses listed in `signoff/pending`, each with its figure. The reduced revision is routed but not signed off. The figures below come from the run named in each row: `signoff-2` is the whole run on the layout of commit 5d0adca, whose FIFO control predates the frozen RTL, and `route-4` is the frozen RTL on the layout of commit 59dcb40. `runs/runs.rst` lists every run. Figures on paths through the FIFO macros rest on their typical-only timing view, derated by 10%, and are estimates. So is the macros' power, which adds the specification's 8 mW a macro to that view's figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60, 0.36 ns uncertainty, 5% OCV | +0.394 ns setup slack, both modes | `route-4` |
| Hold | met at every corner, 0.05 ns uncertainty | +0.091 ns | `route-4` |
| Throughput | at most 2.0 cycles a row, no lost word | 2.0 cycles a row, 0 lost words | bench `workload` |
| Pin to FIFO write | at most 4 cycles | 3 cycles, proved for all lanes | formal/lane_writer |
| Port register skew | within 300 ps of the mean | 0.195 ns (ss), 0.100 ns (tt), 0.066 ns (ff) | `signoff-2` |
| Cells | at most 1.5 x 68,000 after synthesis | 44,564 (the planned size is corrected to 44,400) | synthesis |
| Utilization | 40% at start; reduced revision at most 48% | 42.7% (base) | `signoff-2` |
| Static IR drop | 3% per rail | 1.46% (26.3 mV, VSS), 0.68% (VDD) | `signoff-2` |
| DRC, LVS | clean | LVS clean; 4 DRC markers (npc.2) | `signoff-2` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | `signoff-2` |
| Mutants | 85% of all, 70% of control | 100%, 95% | `signoff-2` |
| Power | none stated | 155.3 mW on the workload at tt (101 mW in the macros) | `signoff-2` |

## Using it

You need the tools that `tools/README.rst` lists, the sky130A kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME` (for its KLayout layer map), and the `signoff` command, which is the project's sign-off. The test command is

    make ci

which runs sign-off's checks of the RTL and the bench, the flow through global placement with its checks, the equivalence check of that netlist against the RTL, sign-off's early check of the constraints and taps, and the floorplan and scan check. `.ci/run` calls it.

| Target | What it does |
|---|---|
| `make synth` | Synthesis of the full design (`build/amf/synth.v`) |
| `make place` | Floorplan, pins, power grid, taps, scan, global and detailed placement |
| `make base` | Clock tree, routing, ECO, fill, final DEF, GDS and picture of the base revision |
| `make reduced` | The same for the reduced revision, from the base's scan-inserted netlist |
| `make check-pins` | Pin comparison of the reduced revision against the base |
| `make scan-sim`, `make xprop` | Scan shift through every chain and the four-state reset simulation, on the final netlist |
| `make model` | The Murphi models of the DDR ordering rules (outside CI) |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off command and the project's own scripts |

Each stage writes a checkpoint under `build/amf/` and is redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a folder under `/var/cache`).

## Documents

- `doc/interface.rst`: ports, registers, stream formats, resets and the outcome where requests meet.
- `doc/plan.rst`: units, clocks, floorplan, budgets and both revisions.
- `doc/design_review.rst`: the review findings with their fixes and covering tests.
- `doc/ordering_model.rst`: the Murphi models of the DDR ordering rules.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed and open

Closed: the specification, the reference model and the twelve-run self-checking testbench (all pass in Verilator and the simulator), the RTL of every unit, the Murphi models, the lane writer and arbiter proofs, constraints for both modes, the flow from synthesis to GDS for the base revision, scan stitching and its simulation, and the four-state reset simulation.

Open: see `signoff/pending` for each miss with its figure: the antenna ratio of one macro data net, the slew on the reset buffer trees, and four npc.2 DRC markers at tie cells (from `signoff-2`; DRC has not run on `route-4`). runs/signoff.csv holds route-4's period and slack figures, recorded from its timing run. A whole sign-off run on the frozen RTL's layout has not been made; DRC, LVS, IR drop, power and gate-level simulation were last run in `signoff-2`. The reduced revision is routed from the base's scan-inserted netlist (layout of 19:06 on 25 Dec, flow of commit aef652e) at 45.2% utilization against the limit of 48%, with setup +0.31 ns at ss and hold +0.08 ns at ff from the flow's own timing. `make check-pins` found all 1,305 north, east and west pins, supply pins included, at their base positions and the 660 south pins raised by 65.28 um in order and at their x positions (0 differences); the script is seen to fail on a moved pin. The reduced revision has not been through sign-off.

The weaknesses below are known and not yet answered.

- Mutant survivor 102 (`amf_seg_reader`: the `meas` reader's PRE_CUT register loaded while no entry is pending) changes the register only while the reader is idle, and the register is reloaded before any window is sent. No bench check reaches it. The mutant check's proof of that timed out, so it stands as a survivor, not as a proved equivalent.
- Mutant survivor 9 (`amf_ring_slot`: the slot calculator's busy flag stuck at 1) survives the draw on the frozen RTL, in CI too, and was caught in the draw on the earlier RTL. No better test has been written for it yet. The mutant bars still pass (2 survivors of 50).
- The scan shift simulation runs both clocks at the same rate, so it would not see a flop on the wrong chain clock. It and the four-state reset simulation have run on the base netlist only.
- The specification does not say whether a DISP_START is ignored while the decimator's last beat waits at a held stream.
- The Murphi models leave out the decimator, a second table entry, the 4 KB page limit, overflow, resets and compaction (doc/ordering_model.rst).
