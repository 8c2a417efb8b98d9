# Itri-AMF

Itri-AMF is the acquisition memory front end of an eight-channel oscilloscope ASIC. Eight lane writers take valid-only sample streams from the front end into a 16 KB FIFO of eight sky130 SRAM macros, a drain writes the 256-bit rows into a ring buffer in DDR over a 256-bit AXI4 manager port, and two segment readers and a display decimator read them back onto three 256-bit AXI4-Stream outputs. A daisy-chained register ring programs it. The block runs at 83.3 MHz (12.0 ns) at ss, 1.60 V, 100 C, and is built flat in sky130hd as one level, `amf`, in two revisions: the base, and a reduced revision that gives up the southern 4% of the height.

![Base revision, routed](doc/images/amf-base-layout.png)

The picture shows the base revision of release 1.3 with its spare cells (layouts of commit 51b17a5, drawn by `make pictures CHECKPOINT=build/spares/%/final.odb`): the eight FIFO macros along the north side with the write and read channels between them, the AXI port logic above the south pins and the readers and decimator in the east region. doc/images also holds each revision's placement density, clock tree and spare cell pictures.

## Status

Release 1.3 mends two faults in the crossing between `clk` and `ring_clk` that releases 1.0 to 1.2 carry. A core reset alone could change the status that the ring returns: in 50 of 128 phases of the status handshake, status reads during the reset returned the cleared counters instead of the last snapshot. And the ring reset's assertion reached the core's commit clock gate and its action flops between `clk` edges, so a transfer that met it could be taken in part. The core now sees each reset through a plain two-flop synchronizer, assertion included, and the status bus is announced three cycles after it is loaded, unless the core reset has been seen by then (commits 066b91f and 6cbb1b2, runs/crossing-1.rst). Both revisions were laid out anew from the changed RTL by the same flow, with one change to the clock tree's cloning rule, and carry 128 clusters of spare cells as release 1.2 did.

**Release 1.3 is signed off in both revisions, not released**: on its layouts (commit 51b17a5), the whole runs `crossing-1` (base) and `crossing-1r` (reduced) of signoff/amf-spares.toml with `--record` printed SIGNOFF PASS amf-spares-base and SIGNOFF PASS amf-spares-reduced, with sign-off's `frozen` check passing against the same layouts before the spares. Two earlier starts of the base were stopped, for reasons that runs/crossing-1.rst records. No `--release` run has been made. Release 1.2 (layouts of commit 88eacc5) and release 1.1 (layouts of commit 668af24) stay signed off and released at their commits, with the two faults.

The table gives release 1.3's figures beside release 1.2's. Sign-off's figures come from `crossing-1` and `crossing-1r` (release 1.3) and from `spares-1` and `spares-1r` (release 1.2). The clock rows come from the flow's clock report of the same layouts. Figures on paths through the FIFO macros rest on their typical-only timing view, derated by 10%, and are estimates. So is the macros' power, which adds the specification's 8 mW a macro to that view's figure.

| Target | Specification or release aim | Base 1.3 | Reduced 1.3 | Base / reduced 1.2 |
|---|---|---|---|---|
| Setup slack at ss, both modes | 12.0 ns, 0.36 ns uncertainty, 5% OCV; at least +0.10 ns | +1.028 ns | +1.338 ns | +1.493 / +1.126 ns |
| Hold slack, every corner and mode | at least 0, 0.05 ns uncertainty | +0.066 ns | +0.038 ns | +0.007 / +0.029 ns |
| Port registers from the mean (sign-off, worst of both modes, ss) | within 0.30 ns | 0.132 ns | 0.171 ns | 0.113 / 0.106 ns |
| Port registers from the mean (clock report, ss / tt / ff) | within 0.30 ns | 0.120 / 0.081 / 0.064 ns | 0.127 / 0.081 / 0.059 ns | 0.119 / 0.078 / 0.063 and 0.102 / 0.068 / 0.065 ns |
| `clk` mean insertion at ss / tt / ff (clock report) | at most 4.5 ns at ss | 4.13 / 2.33 / 1.58 ns | 4.12 / 2.33 / 1.58 ns | 4.10 / 2.30 / 1.55 and 4.21 / 2.34 / 1.58 ns |
| `clk` spread over all registers at ss / ff (clock report) | at most 0.30 ns at ss; at ff no more than release 1.0 (0.156 / 0.187 ns) | 0.267 / 0.124 ns | 0.292 / 0.131 ns | 0.270 / 0.135 and 0.269 / 0.127 ns |
| `ring_clk` mean insertion at ss | explained (doc/plan.rst) | 3.39 ns | 3.35 ns | 3.40 / 3.34 ns |
| Clock slew at tt (sign-off) | at most 150 ps | 124.1 ps | 120.5 ps | 126.0 / 122.8 ps |
| Clock network power at tt on the workload | release 1.1: lower than release 1.0 (17.60 / 17.68 mW) | 19.28 mW | 19.39 mW | 19.54 / 20.29 mW (missed) |
| Total power at tt on the workload | release 1.1: not higher than release 1.0 (158.74 / 158.68 mW) | 160.20 mW | 159.66 mW | 159.68 / 160.37 mW (missed) |
| Spare cells | about 2% of the cell area; every logic cell within about 200 um of a cluster | 2,048 gates and 128 tie cells; farthest cell 191.7 um | the same cells; farthest cell 194.2 um | the same cells; farthest 190.8 / 193.5 um |
| Cells of the layout moved, removed or resized by the spares (sign-off `frozen`) | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Nets rerouted (sign-off `frozen`) | the 256 tie nets only | 256 | 256 | 256 |
| Status reads during a core reset | the last snapshot (Itri-AMF interface, section Status registers) | 128 of 128 trials, every handshake state (`make status-reset`) | same RTL | 78 of 128 (50 return 0) |
| Reset reach (`make reset-reach`) | each reset enters the other domain or a clock gate only through a two-flop synchronizer | pass, both resets | pass, both resets | ring reset fails at 8 pins (synthesized netlist of 0c54208) |
| Throughput | at most 2.0 cycles a row, no lost word | 2.0 cycles a row, 0 lost words (bench `workload`) | same RTL | same |
| Pin to FIFO write | at most 4 cycles | 3 cycles, proved for all lanes (formal/lane_writer) | same RTL | same |
| Cells after synthesis | at most 1.5 x 68,000 | 44,564 (sign-off's count) | same netlist | 44,747 |
| Die area | at most 7,750,000 um2 | 7,699,725 um2 (4,806.08 x 1,602.08 um) | 7,385,984 um2 (4,806.08 x 1,536.80 um) | 7,700,248 / 7,387,017 um2 |
| Utilization (flow's script) | 40% at start; reduced at most 48% | 43.5% | 45.6% | 43.6 / 45.8% |
| Static IR drop, VSS | 3% per rail | 1.48% | 1.49% | 1.48 / 1.50% |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna nets | 0 DRC markers, LVS clean, 0 antenna nets | clean |
| Coverage | 90% of lines and branches | 99.7% lines, 99.6% branches (`crossing-1r`) | same benches | 99.7% lines, 99.6% branches |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95% of control (`crossing-1r`) | same benches | 96.7% of all, 95% of control |

## Release 1.3

The status handshake now loads the status bus only while the ring node has taken the previous set and both resets are out, and changes its toggle three cycles later. The core's sources clear at the core reset's assertion, and its synchronized copy of the reset falls by the third edge, so a set that the reset may have cleared is never announced, and reads during a core reset return the last snapshot. The toggle has no asynchronous reset: a core reset leaves it alone, and the ring reset, seen through its synchronizer, sets it to 0 as the node clears its acknowledgement. The ring reset reaches the core only through the first stage of a two-flop synchronizer, so it acts on the commit clock gate, the DISP_START and CLEAR flops and the staging logic at a `clk` edge, within the three-cycle wait that discards a transfer it meets. The R data clock gate of the AXI port no longer takes `ready_q`, which falls at the core reset's assertion.

The extra bench `amf_status_reset_tb` asserts `rst_n` at 128 offsets across the status handshake period and reads WRITE_ROW and ACK_ROW five times during each reset. It fails in 50 of 128 trials on the RTL of commit 0c54208 and passes all 128 on this RTL, with every state of the handshake hit. `make reset-reach` traces both resets through a final netlist and passes only where every register, clock gate and port that a reset reaches is a reset pin of its own domain, the first stage of a two-flop synchronizer, the data input of a register that the same reset holds, or an AXI READY output, which must fall at the assertion. It passes on both final netlists of release 1.3, fails at eight pins on the synthesized netlist of commit 0c54208, and `make reset-reach-bad` shows it refusing the old structure put back into a good netlist.

The floorplan sizes the die from the synthesized cell area, so release 1.3's outline is 4,806.08 by 1,602.08 um, 7.82 um wider and one row (2.72 um) lower than release 1.2's. Every pin keeps its edge, layer and order, and doc/integration.rst gives the new positions; the reduced revision still gives up the southern 65.28 um. The first layout of the changed RTL failed the flow's clock report at a mean insertion of 4.514 ns at ss against 4.5 ns: eight registers of one lane's south gate spread over 730 um, which the cloning rule could not split, and their slow tree set the latest arrival. Clock gate groups are now halved down to two registers, which adds 20 clones, and the mean came to 4.126 ns (base) and 4.122 ns (reduced).

## Earlier releases

Release 1.2 added 128 clusters of spare gates to both revisions of release 1.1 as an ECO that moved, removed and resized none of their cells (runs/spares-1.rst), and a metal-only drill changed the ID register's revision byte through them on a copy of the base revision (runs/drill-1.rst). Release 1.1 shortened the clock tree (runs/signoff-8.rst, runs/signoff-5.rst, runs/power-1.rst). Release 1.0 is the first signed-off layout (runs/signoff-4.rst).

Each is rebuilt from its own commit: clone the repository, check out the commit, link `build/` to a folder of its own and run the command in the table. The drill's scripts and patches (eco/id_revision, flow/drill.mk, flow/spare_connect.tcl, signoff/amf-drill.toml) and the check of release 1.1's GDS against runs/release-1.1.sha256 stay in the tree but are outside the build and CI from release 1.3 on, because they name release 1.1's and release 1.2's layouts.

| Release | Layouts of commit | Rebuild at commit | Command |
|---|---|---|---|
| 1.2 and the drill | 88eacc5 (drill 86720cb) | 0c54208 | `make signoff SIGNOFF_FLAGS=--release DRILL_FLAGS=--record` (release 1.1 checked, release 1.2 and the drill built and signed off), or `make spares`, `make drill` |
| 1.1 | 668af24 | 0c54208 | `make release-1.1-check` (builds both layouts and checks their GDS SHA-256) |
| 1.0 | 9ac50ba | 9ac50ba | `make layouts views`; the GDS holds the time of writing, so its hash differs from the record |

## Using it

You need the tools that tools/README.rst lists, the sky130A kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME` (for its KLayout layer map and RC values), and the `signoff` command, which is the project's sign-off. The test command is

    make ci

which runs sign-off's checks of the RTL and the benches, the flow through global placement with its checks, the equivalence check of that netlist against the RTL, sign-off's early check of the constraints and taps, the floorplan and scan check, the status reads across a core reset with the handshake probed, and the reset reach check on the synthesized netlist with its damaged copy. `.ci/run` calls it; it passed in a clean clone of commit 5ac33ab with an empty HOME in 43 minutes. The later commits change only this README.

| Target | What it does |
|---|---|
| `make synth` | Synthesis of the full design (`build/amf/synth.v`) |
| `make place` | Floorplan, pins, power grid, taps, scan, global and detailed placement |
| `make base` | Clock tree, routing, ECO, fill, final DEF, GDS, clock report and utilization of the base revision |
| `make reduced` | The same for the reduced revision, from the base's scan-inserted netlist |
| `make layouts` | Both revisions side by side |
| `make check-pins` | Pin comparison of the reduced revision against the base |
| `make scan-sim`, `make xprop` | Scan shift through every chain, with both clocks at their own rates, and the four-state reset simulation on the base's final netlist; `-reduced` targets do the same on the reduced revision's |
| `make status-reset` | The status reads across a core reset on the RTL, with the status handshake's state probed at each of the 128 assertions; every state must be hit and every read must return the last snapshot |
| `make reset-reach` | Where each reset reaches as data in the base's final netlist; `-reduced` and `-synth` do the same on the reduced revision's and the synthesized netlist, and `reset-reach-bad` must refuse a copy with the ring reset on the commit clock gate's enable |
| `make views` | The hand-off views of both revisions (GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC, scan description, timing of `scan_en`) and the pin report, each checked (doc/integration.rst) |
| `make equiv-final` | The final netlist of each revision against the RTL, register by register, with each cloned clock gate taken as a copy of its original; `make equiv-final-bad` moves one clone to another gate's enable, which the check must refuse |
| `make clocks-slow`, `make clocks-bad` | The clock report on a tree behind a slow root and on a trunk with a late tap, which it must refuse |
| `make views-check-bad`, `make scan-enable-report-bad`, `make pin-report-bad` | The views' checks on damaged inputs, which they must refuse |
| `make pictures` | Layout, density and clock tree pictures of both revisions into doc/images (`CHECKPOINT=build/spares/%/final.odb` draws the layouts with spares) |
| `make spares` | The spare clusters added to both layouts (`build/spares/`) |
| `make spares-own-checks` | The own checks and hand-off views of the layouts with spares, with the spares lists and the reset reach check |
| `make pictures-spares` | The pictures of both revisions with the spares marked, into doc/images |
| `make signoff` | Both layouts built with their spares, own checks and views, then the sign-off command on the base and the reduced revision, one at a time (`SIGNOFF_FLAGS=--record` or `--release`, in separate runs, since the command refuses both together) |
| `make model` | The Murphi models of the DDR ordering rules (outside CI) |

Each stage writes a checkpoint under `build/amf/` (the layouts) or `build/spares/` (the layouts with spares) and is redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a folder under `/var/cache`). The base revision's layout runs on `CPUS` (default 0-7) with 8 threads and the reduced revision's on `REDUCED_CPUS` (default 8-11) with 4, and each repeats exactly at its thread count.

## Documents

- doc/interface.rst: ports, registers, stream formats, resets and the outcome where requests meet.
- doc/plan.rst: units, clocks, floorplan, budgets and both revisions.
- doc/integration.rst: what a chip team needs to place the block: views, pins, clocks, resets, supply, scan and the reduced revision.
- doc/design_review.rst: the review findings with their fixes and covering tests.
- doc/ordering_model.rst: the Murphi models of the DDR ordering rules.
- eco/: the drill's RTL and bench patches and its list of connections (release 1.2).
- runs/: the table of runs and a record of each run that decided something; runs/crossing-1.rst is the record of release 1.3, runs/spares-1.rst of release 1.2's sign-off and runs/drill-1.rst of the drill, runs/signoff-8.rst of release 1.1's sign-off, runs/power-1.rst of its clock power runs, runs/signoff-5.rst of its clock tree runs, and runs/signoff-4.rst of release 1.0's sign-off.

## Closed and open

The figures in this README come from the layouts of commit 51b17a5 for release 1.3 (runs `crossing-1`, `crossing-1r` and the flow's clock report) and of commit 88eacc5 for release 1.2 (runs `spares-1`, `spares-1r` and the flow's clock report).

Closed: the specification, the reference model and the self-checking testbench (twelve runs, and the `display_restart` run and the status-reset bench as extra benches), the RTL of every unit, the Murphi models, the lane writer and arbiter proofs, constraints for both modes, the flow from synthesis to GDS for both revisions, scan stitching and its simulation with both clocks at their own rates, the four-state reset simulation on both revisions' netlists, the hand-off views with their checks, release 1.0, release 1.1 and release 1.2 with its drill, each signed off and released at its own commit. For release 1.3: the two crossing faults mended in the RTL with a failing-then-passing bench and a netlist check of where each reset reaches, both layouts built anew with the spare clusters, their own checks and views (pins with 0 differences, scan shift 16 of 16 chains, four-state reset 26 of 26, timing models 0 beyond 15 ps, `scan_en` report passing at every corner, abstract 0 differences, reset reach passing for both resets, and `make equiv-final` passing on both final netlists without spares), and the whole runs with `--record` of both revisions (`crossing-1`, `crossing-1r`, SIGNOFF PASS). signoff/pending is empty, and the lock's testbench list is unchanged.

Open:

- Release 1.3 has no `--release` run, and `make signoff` has not been run for it from a clean clone, so the claim that a clean clone rebuilds its layouts byte for byte rests on the flow's fixed thread counts, not on a rebuild.
- Release 1.1's two power targets stay missed. Release 1.3 takes 19.28 and 19.39 mW in its clock network and 160.20 and 159.66 mW in all at tt on the workload (base and reduced, `crossing-1` and `crossing-1r`), against release 1.0's 17.60 and 17.68 mW and 158.74 and 158.68 mW; runs/power-1.rst records the four changes of the flow aimed at it.
- Sign-off's own clock spread of the reduced revision is 0.366 ns at ss (`crossing-1r`), where the flow's clock report gives 0.292 ns on its own extraction. Sign-off sets no limit on that figure, but it lies 0.066 ns above the flow's 0.30 ns limit, and on release 1.3 the difference was not traced.
- Sign-off's `lock` check passed in the working checkout; in a clean clone it is not applicable, since the locked copies it compares with are not beside the clone.

The weaknesses below are known.

- Sign-off's crossing check does not judge reset-domain crossings. `make reset-reach` checks their structure on the netlists, but that a transfer which meets a ring reset is discarded whole rests on the three-cycle wait after the synchronized reset, and the discard of a reload that a core reset clears on the four-cycle confirm; neither can fail in a zero-delay simulation. The reset reach check takes a flip-flop as a reset synchronizer stage when its reset reaches it and its D is the constant opposite to its reset value, and it follows structure only.
- The status-reset bench runs at one pair of clock periods (12 and 40 ns), with the reset asserted on a 3.3 ns grid. Sign-off runs it without the handshake probes, because its mutant runs flatten the block; `make status-reset` runs it with them.
- Mutant survivor 101 (`amf_seg_reader`: the `meas` reader's PRE_CUT register loaded while no entry is pending; survivor 102 of release 1.2, renumbered by the changed RTL) changes the register only while the reader is idle, and the register is reloaded before any window is sent. No bench check reaches it, and the mutant check's proof of that timed out, so it stands as a survivor. Survivor 9 (`amf_ring_slot`: the slot calculator's busy flag stuck at 1) changes no output of the block, because every start restarts the calculator and the reader takes its slot only at the first done after a start (review finding F5); only the unit bench `amf_seg` catches it, which does not count for the mutant check.
- The display restart run (`display_restart`) and the status-reset bench are extra benches of sign-off, since the bench holds the maximum of twelve runs: they count for coverage and mutants, not for the bench check or at a release.
- The ECO evens out 700 and 1,069 register groups with 186 and 340 delay cells of at least 0.32 ns each at ss, so groups that miss by less than half of that stay where they are; the spread at ss is 0.267 and 0.292 ns against the flow's limit of 0.30 ns, judged on the flow's own extraction. On sign-off's extraction the reduced revision's spread is 0.366 ns (`crossing-1r`).
- The spare sites cover the logic within 194 um, measured from each cluster's site. Where logic is dense, a cluster's cells are spread over the nearest free runs, up to 98 um from its site in the base and 116 um in the reduced revision (cluster 112 of the reduced revision spans 213 by 166 um), so a fix there may draw on cells further away than the site suggests.
- `frozen` counts the 256 new tie nets as rerouted, so its goal holds `nets_rerouted` at 256 rather than 0; with exactly 256 counted, no other net changed.
- The outline follows the synthesized cell area, so this RTL change moved it by 7.82 um in width and 2.72 um in height, and a chip floorplan made for release 1.2 must move the block's neighbours and the pins' connections by up to 8 um.
- The `ring_clk` tree runs 2.9 mm from the west pin to the ring node, which the placer puts near x = 3,100 um instead of the planned west end; its 3.39 ns at ss was explained, not shortened (doc/plan.rst, section Clock tree).
- The B latency bounds of the interface document's section DDR writes (208 cycles on a port whose one data path sends R beats ahead of waiting W beats, 232 cycles on one that takes each W beat as it is offered) are derived from the drain, the arbiter and the readers' credits. No committed test measures them: the `workload` bench's DDR model draws each B's delay from 2 to 20 cycles.
- The Murphi models leave out the decimator, a second table entry, the 4 KB page limit, overflow, resets and compaction (doc/ordering_model.rst).
