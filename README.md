# Itri-AMF

Itri-AMF is the acquisition memory front end of an eight-channel oscilloscope ASIC. Eight lane writers take valid-only sample streams from the front end into a 16 KB FIFO of eight sky130 SRAM macros, a drain writes the 256-bit rows into a ring buffer in DDR over a 256-bit AXI4 manager port, and two segment readers and a display decimator read them back onto three 256-bit AXI4-Stream outputs. A daisy-chained register ring programs it. The block runs at 83.3 MHz (12.0 ns) at ss, 1.60 V, 100 C, and is built flat in sky130hd as one level, `amf`, in two revisions: the base, and a reduced revision that gives up the southern 4% of the height.

![Base revision, routed](doc/images/amf-base-layout.png)

The picture shows the base revision of release 1.1 (layouts of commit 668af24, drawn by `make pictures`), which release 1.2 keeps with spare cells added (doc/images/amf-base-spares.png and amf-reduced-spares.png mark them): the eight FIFO macros along the north side with the write and read channels between them, the AXI port logic above the south pins and the readers and decimator in the east region. doc/images also holds each revision's placement density and clock tree pictures.

## Status

Release 1.2 adds 128 clusters of spare gates to both revisions of release 1.1, so that a late logic fix can be made in metal and vias alone (doc/plan.rst, section Spare cells and late changes). It is an ECO on the released databases of release 1.1 that moves, removes and resizes none of their cells and reroutes none of their nets; the frozen RTL (commit 3dde27c) and the synthesized netlist are unchanged. Its layouts are those of commit 88eacc5, built by the spare stage that `make spares` runs on release 1.1's layouts, whose GDS SHA-256 equal the release 1.1 record (`make release-1.1-check`). On them the whole runs `spares-1` (base) and `spares-1r` (reduced) of signoff/amf-spares.toml with `--record` printed SIGNOFF PASS amf-spares-base and SIGNOFF PASS amf-spares-reduced, with sign-off's `frozen` check passing against release 1.1, and so did the release runs `release-4` and `release-4r` with `--release`, every recorded figure equal (runs/spares-1.rst). The release runs came from one `make signoff SIGNOFF_FLAGS=--release DRILL_FLAGS=--record` in a clean clone of commit 250b589: it rebuilt release 1.1 and checked its GDS against the record, built release 1.2 (the same GDS SHA-256 as 88eacc5's) with its own checks and views and the drill, and ran the three sign-offs one at a time, in 15,583 s (4 h 20 min) on this 15-core machine. The metal-only drill, which changes the ID register's revision byte to 0x02 through the spares on a copy of the base revision, failed one check in its first whole run `drill-1`: sign-off's slew limit at ss, at the three pins of a net that a `buf_1` now drove 100 um (0.519 ns against 0.5 ns). A spare `buf_4` now drives that net, and the fixed drill's whole run `drill-3`, the last run of that command, printed SIGNOFF PASS amf-drill (runs/drill-1.rst).

**Release 1.2 is signed off and released in both revisions**: its layouts are those of commit 88eacc5, released by `release-4` and `release-4r` at commit 250b589. Release 1.1 (layouts of commit 668af24) stays signed off and released in both revisions, and its two missed power targets stay listed below; release 1.2 carries them too.

The table gives release 1.2's figures beside release 1.1's. Sign-off's figures come from `spares-1` and `spares-1r` (release 1.2) and from `signoff-8` and `signoff-8r` (release 1.1, the same figures as its release runs); the clock rows from the flow's clock report of the same layouts. Figures on paths through the FIFO macros rest on their typical-only timing view, derated by 10%, and are estimates. So is the macros' power, which adds the specification's 8 mW a macro to that view's figure.

| Target | Specification or release aim | Base 1.2 | Reduced 1.2 | Base / reduced 1.1 |
|---|---|---|---|---|
| Setup slack at ss, both modes | 12.0 ns, 0.36 ns uncertainty, 5% OCV; at least +0.10 ns | +1.493 ns | +1.126 ns | +1.494 / +1.127 ns |
| Hold slack, every corner and mode | at least 0, 0.05 ns uncertainty | +0.007 ns | +0.029 ns | +0.007 / +0.029 ns |
| Port registers from the mean (sign-off, worst of both modes, ss) | within 0.30 ns | 0.113 ns | 0.106 ns | 0.113 / 0.105 ns |
| Port registers from the mean (clock report, ss / tt / ff) | within 0.30 ns | 0.119 / 0.078 / 0.063 ns | 0.102 / 0.068 / 0.065 ns | 0.119 / 0.079 / 0.063 and 0.102 / 0.068 / 0.064 ns |
| `clk` mean insertion at ss / tt / ff (clock report) | at most 4.5 ns at ss | 4.10 / 2.30 / 1.55 ns | 4.21 / 2.34 / 1.58 ns | 4.10 / 2.30 / 1.55 and 4.21 / 2.34 / 1.58 ns |
| `clk` spread over all registers at ss / ff (clock report) | at most 0.30 ns at ss; at ff no more than release 1.0 | 0.270 / 0.135 ns | 0.269 / 0.127 ns | 0.269 / 0.135 and 0.268 / 0.127 ns |
| `ring_clk` mean insertion at ss | explained (doc/plan.rst) | 3.40 ns | 3.34 ns | 3.40 / 3.34 ns |
| Clock slew at tt (sign-off) | at most 150 ps | 126.0 ps | 122.8 ps | 126.0 / 122.8 ps |
| Clock network power at tt on the workload | release 1.1: lower than release 1.0 (17.60 / 17.68 mW) | 19.54 mW | 20.29 mW | 19.53 / 20.28 mW (missed) |
| Total power at tt on the workload | release 1.1: not higher than release 1.0 (158.74 / 158.68 mW) | 159.68 mW | 160.37 mW | 159.66 / 160.35 mW (missed) |
| Spare cells | about 2% of the cell area; every logic cell within about 200 um of a cluster | 2,048 gates and 128 tie cells, 1.94%; farthest cell 190.8 um | the same cells, 1.89%; farthest cell 193.5 um | none |
| Cells of 1.1 moved, removed or resized (sign-off `frozen`) | none | 0, 0, 0 | 0, 0, 0 | n/a |
| Nets rerouted (sign-off `frozen`) | the 256 tie nets only | 256 | 256 | n/a |
| Throughput | at most 2.0 cycles a row, no lost word | 2.0 cycles a row, 0 lost words (bench `workload`) | same RTL | same |
| Pin to FIFO write | at most 4 cycles | 3 cycles, proved for all lanes (formal/lane_writer) | same RTL | same |
| Cells after synthesis | at most 1.5 x 68,000 | 44,747 | same netlist | same |
| Die area | at most 7,750,000 um2 | 7,700,248 um2 | 7,387,017 um2 | same |
| Utilization (flow's script) | 40% at start; reduced at most 48% | 43.6% | 45.8% | 43.4 / 45.5% |
| Static IR drop, VSS | 3% per rail | 1.48% | 1.50% | 1.48 / 1.50% |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna nets | 0 DRC markers, LVS clean, 0 antenna nets | clean |
| Coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | same bench | same |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95% of control | same bench | same |

The spares add 0.013 mW (base) and 0.020 mW (reduced) to the total power and 0.005 and 0.010 mW to the clock network, under 0.013% of either. They do not switch: what they add is the coupling of their tie wires to switching neighbours and a few nanowatts of leakage.

## Release 1.2

Each revision gets 128 clusters of 16 spare gates (two `inv_2`, two `nand2_2`, two `nor2_2`, `a21oi_2`, `o21ai_2`, `a22oi_2`, `nand3_2`, two `mux2_2`, two `xor2_1`, `buf_4` and `buf_8`) and a tie cell whose two outputs tie every spare input. The sites cover every placed logic cell within 194 um and put more clusters where logic is dense, away from the channel mouths at the macro strip. Spares take only the sites of fill and decap cells that no released li1 or met1 wire crosses. The tie nets are routed on met1 and met2 with every wire of release 1.1 held in place, so met3 to met5 and every net of release 1.1 stay as released. Each revision's views list the spares (`amf_<revision>_spares.csv`), and doc/integration.rst, section Spare cells, tells how a fix is made. The plan's section was reviewed before the layout work (doc/design_review.rst, findings E1 to E10).

The drill (`make drill`, eco/id_revision) applies an RTL and a bench patch to a copy, synthesizes it for the equivalence check, and moves 14 pins of one `nand2_2`, two `mux2_2`, one `buf_4` and two registers in the base revision's database. It routes the 11 touched nets on met1 and met2 with every other wire held, in under two minutes from the patched copy to the checked layout (124 s for the first version, synthesis included). Sign-off's `frozen` check keeps the base layers, placement, clock tree, ports and pins and met4, met5 and their vias; met3 and via2 lose one segment and via of a net that left its register. In `drill-1`, sign-off's `rtl` check proved the changed layout equal to the patched RTL, and every check but the slew limit passed. The second version (a spare `buf_4` on that net) passed every check in `drill-3`, with `frozen` passing: no cell added, removed, resized or moved, 11 nets rerouted, met4, met5 and their vias unchanged. The drill is signed off, not released.

## Release 1.1

Release 1.1 changes only the clock network, its placement, buffering and routing; the synthesized netlist's logic is kept. The clock trunk is made of `clkinv_16` inverters with one for each child of a branch point and no repeater, clock gates whose registers spread over 400 um are cloned, the taps with the slowest leaf trees are fed straight from their branches, and on the extracted wires the ECO delays the register groups that come early against the latest group, with a delay cell ahead of the highest clock gate or tree buffer below which every group is early (doc/plan.rst, section Clock tree; runs/signoff-5.rst and runs/power-1.rst). The flow's clock report fails when the mean insertion at ss exceeds 4.5 ns, when the spread exceeds 0.30 ns at ss or release 1.0's at ff, or when a port register lies more than 0.30 ns from the mean. `make clocks-slow` shows it refusing a tree behind a slow root.

Each revision also has timing models of the `shift` mode at the three corners, and `make scan-enable-report` times `scan_en`, which both signed-off modes hold constant, at the shift clock (doc/integration.rst, section Test mode and scan). The GDS is written without the time of writing, so a rebuild from the same DEF gives the same file (a second write of a base GDS gave the same SHA-256, runs/signoff-5.rst). The final DEFs of the clean clone of commit 668af24 equal those of the working checkout's run `power-1` byte for byte, and runs/signoff-8.rst records the SHA-256 of each release 1.1 GDS.

Release 1.1's layouts are built at this commit by the same flow scripts as at commit 668af24: `make layouts` builds them, and `make release-1.1-check` compares their GDS with the SHA-256 of runs/release-1.1.sha256, which are the hashes that runs/signoff-8.rst records. In the working checkout that check passed at commit 3f8964c after both GDS files were written again, and in a clean clone of commit 250b589 `make signoff` rebuilt both layouts of release 1.1 and the check passed. `make signoff-1.1` runs release 1.1's own checks, views and sign-off on them.

## Release 1.0

Release 1.0 is both revisions as laid out at commit 9ac50ba, signed off by `signoff-4` and `signoff-4r` and released by `release-1` and `release-1r` (runs/signoff-4.rst, which also records its GDS hashes). To rebuild it, clone the repository, check out commit 9ac50ba, link `build/` to a folder of its own and run `make layouts views` there. Its final DEFs repeat byte for byte, but its flow wrote the time into the GDS, so a rebuilt GDS differs from the recorded hash in its header. Its views are named as in that commit's doc/integration.rst (one timing model a corner, functional mode only).

## Using it

You need the tools that tools/README.rst lists, the sky130A kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME` (for its KLayout layer map and RC values), and the `signoff` command, which is the project's sign-off. The test command is

    make ci

which runs sign-off's checks of the RTL and the bench, the flow through global placement with its checks, the equivalence check of that netlist against the RTL, sign-off's early check of the constraints and taps, and the floorplan and scan check. `.ci/run` calls it; it passed in a clean clone of commit 287ec8f with an empty HOME in 33 minutes.

| Target | What it does |
|---|---|
| `make synth` | Synthesis of the full design (`build/amf/synth.v`) |
| `make place` | Floorplan, pins, power grid, taps, scan, global and detailed placement |
| `make base` | Clock tree, routing, ECO, fill, final DEF, GDS, clock report and utilization of the base revision |
| `make reduced` | The same for the reduced revision, from the base's scan-inserted netlist |
| `make check-pins` | Pin comparison of the reduced revision against the base |
| `make scan-sim`, `make xprop` | Scan shift through every chain, with both clocks at their own rates, and the four-state reset simulation on the base's final netlist; `-reduced` targets do the same on the reduced revision's |
| `make views` | The hand-off views of both revisions (GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC, scan description, timing of `scan_en`) and the pin report, each checked (doc/integration.rst) |
| `make equiv-final` | The final netlist of each revision against the RTL, register by register, with each cloned clock gate taken as a copy of its original; `make equiv-final-bad` moves one clone to another gate's enable, which the check must refuse |
| `make clocks-slow`, `make clocks-bad` | The clock report on a tree behind a slow root and on a trunk with a late tap, which it must refuse |
| `make views-check-bad`, `make scan-enable-report-bad`, `make pin-report-bad` | The views' checks on damaged inputs, which they must refuse |
| `make pictures` | Layout, density and clock tree pictures of both revisions into doc/images |
| `make spares` | Release 1.1's layouts checked against their GDS SHA-256, then the spare clusters added to both revisions (`build/amf12/`) |
| `make spares-own-checks` | The own checks and hand-off views of release 1.2, with the spares lists |
| `make drill` | The metal-only drill on a copy of release 1.2's base revision (`build/amfdrill/`), timed from the patched RTL |
| `make pictures-spares` | The pictures of both revisions of release 1.2 with the spares marked, into doc/images |
| `make signoff` | Release 1.1's layouts rebuilt and checked, release 1.2 built with its own checks and views, the drill built, then the sign-off command on release 1.2's base and reduced revisions and on the drill, one at a time (`SIGNOFF_FLAGS=--record` or `--release` for release 1.2, in separate runs, since the command refuses both together; `DRILL_FLAGS=--record` for the drill's recorded run) |
| `make signoff-1.1` | Release 1.1's own checks, views and sign-off, as its release was made |
| `make model` | The Murphi models of the DDR ordering rules (outside CI) |

Each stage writes a checkpoint under `build/amf/` (release 1.1), `build/amf12/` (release 1.2) or `build/amfdrill/` (the drill) and is redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a folder under `/var/cache`). The base revision's layout runs on `CPUS` (default 0-7) with 8 threads and the reduced revision's on `REDUCED_CPUS` (default 8-11) with 4, and each repeats exactly at its thread count.

## Documents

- doc/interface.rst: ports, registers, stream formats, resets and the outcome where requests meet.
- doc/plan.rst: units, clocks, floorplan, budgets and both revisions.
- doc/integration.rst: what a chip team needs to place the block: views, pins, clocks, resets, supply, scan and the reduced revision.
- doc/design_review.rst: the review findings with their fixes and covering tests.
- doc/ordering_model.rst: the Murphi models of the DDR ordering rules.
- eco/: the drill's RTL and bench patches and its list of connections.
- runs/: the table of runs and a record of each run that decided something; runs/spares-1.rst is the record of release 1.2's sign-off and runs/drill-1.rst of the drill, runs/signoff-8.rst the record of release 1.1's sign-off, runs/power-1.rst of its clock power runs, runs/signoff-5.rst of its clock tree runs, and runs/signoff-4.rst of release 1.0's sign-off.

## Closed and open

The figures in this README come from the layouts of commit 88eacc5 for release 1.2 (runs `spares-1`, `spares-1r` and the flow's clock report; `release-4` and `release-4r` on the same layouts rebuilt at commit 250b589 gave the same figures; the drill's from `drill-1` on commit 9470a1b and from `drill-2` and `drill-3` on the layout of commit 86720cb, which commit 250b589 rebuilt byte for byte), of commit 668af24 for release 1.1 (runs `signoff-8`, `signoff-8r` and the flow's clock report; `release-3` and `release-3r` on the same layouts rebuilt at commit c2f0512 gave the same figures), and of commit 9ac50ba for release 1.0.

Closed: the specification, the reference model and the self-checking testbench (twelve runs, and the `display_restart` run as an extra bench), the RTL of every unit, the Murphi models, the lane writer and arbiter proofs, constraints for both modes, the flow from synthesis to GDS for both revisions, scan stitching and its simulation with both clocks at their own rates, the four-state reset simulation on both revisions' netlists, the hand-off views with their checks, release 1.0 (`signoff-4`, `signoff-4r`, `release-1`, `release-1r`) and release 1.1 (`signoff-8`, `signoff-8r`, `release-2`, `release-3`, `release-3r`, and `make signoff` of that release end to end from a clean clone in 171 minutes). For release 1.2: the plan for spare cells and its review (doc/plan.rst, doc/design_review.rst E1 to E10), the check of release 1.1's rebuilt GDS against its record, the spare stage with the tie nets routed around held wiring, the whole runs with `--record` of both revisions on the layouts of one commit (`spares-1`, `spares-1r`, SIGNOFF PASS, `frozen` passing against release 1.1), the own checks and views of both revisions (pins 0 differences, scan shift 16 of 16 chains, four-state reset 26 of 26, timing models 0 beyond 15 ps, `scan_en` report passing at every corner, abstract 0 differences), the spares lists in the views, the release runs of both revisions (`release-4`, `release-4r`, SIGNOFF PASS with 24 of 24 figures equal to the record), the metal-only drill (`drill-3`, SIGNOFF PASS), and `make signoff` of release 1.2 end to end from a clean clone in 15,583 s. The difference between sign-off's clock spread figure and the flow's clock report is traced (doc/integration.rst, section Clocks; runs/spares-1.rst). signoff/pending is empty, and the lock's testbench list is unchanged.

Open:

- The drill's whole run `drill-3` is the run that wrote its record, so no run has compared the drill with its record yet; `make signoff` without `DRILL_FLAGS` now does. Its first whole run, `drill-1`, failed sign-off's slew limit at three pins (runs/drill-1.rst).
- In the clean clone, sign-off's `lock` check was not applicable, since the locked copies that it compares with are not beside the clone; the sign-off command's lock comparison passed in the working checkout on the same day (runs/spares-1.rst).
- Release 1.1's clock network power, 19.53 mW in the base and 20.28 mW in the reduced revision at tt on the workload, is higher than release 1.0's 17.60 and 17.68 mW, and the total, 159.66 and 160.35 mW, higher than 158.74 and 158.68 mW: two of release 1.1's targets are missed. Four changes of the flow aimed at it (runs/power-1.rst). The kept one, `power-1`, puts the ECO's delay cells at the highest common point of the tree and takes them from cells of at most `clkbuf_4`'s energy (the reduced revision's clock network fell from 25.31 mW). Smaller leaf buffers (`power-2`) and clock buffers in place of plain ones behind the gates (`power-3`) saved under 0.5 mW more and broke the spread limit. Fewer clones with a slower leaf slew aim (`power-4`) met the power target in the reduced revision (17.47 mW) but spread the registers by 0.44 ns at ss. What is left above release 1.0 is the price of the short, even tree: about 180 more leaf buffers behind the cloned gates, the clones' own clock inputs, the inverter trunk's heavier inputs and the delay cells. Release 1.2 keeps these figures, with 0.013 mW more in the base.
- The first whole run of release 1.1's flow, `signoff-5` on commit 8245b4a, failed sign-off's clock slew at tt and data slew at ss, and was ended. runs/signoff-5.rst records it with its fix.

The weaknesses below are known.

- Mutant survivor 102 (`amf_seg_reader`: the `meas` reader's PRE_CUT register loaded while no entry is pending) changes the register only while the reader is idle, and the register is reloaded before any window is sent. No bench check reaches it. The mutant check's proof of that timed out, so it stands as a survivor, not as a proved equivalent.
- Mutant survivor 9 (`amf_ring_slot`: the slot calculator's busy flag stuck at 1) changes no output of the block, because every start restarts the calculator and the reader takes its slot only at the first done after a start (review finding F5). No run of the top-level bench can catch it. The unit bench `amf_seg` does, but it does not count for the mutant check, which counts 9 as equivalent when its proof finishes within its time and as a survivor when it does not.
- The display restart run (`display_restart`) is an extra bench of sign-off, since the bench holds the maximum of twelve runs: it counts for coverage and mutants, not for the bench check or at a release.
- The ECO evens out 870 and 1,066 register groups with 165 and 332 delay cells of at least 0.28 ns each at ss, so groups that miss by less than half of that stay where they are; the spread at ss is 0.270 and 0.269 ns against the flow's limit of 0.30 ns. That limit is judged on the flow's own extraction. Sign-off extracts its own, and on it the reduced revision's spread is 0.320 ns, 0.020 ns over, set by one leaf of two registers behind a delay cell (doc/integration.rst, section Clocks). Sign-off sets no limit on that figure.
- The spare sites cover the logic within 194 um, measured from each cluster's site. Where logic is dense, a cluster's cells are spread over the nearest free runs, up to 96 um from its site in the base and 125 um in the reduced revision (cluster 063 of the base spans 115 by 139 um), so a fix there may draw on cells further away than the site suggests.
- `frozen` counts the 256 new tie nets as rerouted, so its goal holds `nets_rerouted` at 256 rather than 0. That no net of release 1.1 changed was measured by comparing the DEFs, outside make.
- The drill removes one met3 segment and one via2 of the net that left its register, so met3 and via2 change along with the lower layers; met4, met5 and their vias do not.
- The `ring_clk` tree runs 2.9 mm from the west pin to the ring node, which the placer puts near x = 3,100 um instead of the planned west end; its 3.40 ns at ss was explained, not shortened (doc/plan.rst, section Clock tree).
- The Murphi models leave out the decimator, a second table entry, the 4 KB page limit, overflow, resets and compaction (doc/ordering_model.rst).
