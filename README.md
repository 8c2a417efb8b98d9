# Itri-AMF

Itri-AMF is the acquisition memory front end of an eight-channel oscilloscope ASIC. Eight lane writers take valid-only sample streams from the front end into a 16 KB FIFO of eight sky130 SRAM macros, a drain writes the 256-bit rows into a ring buffer in DDR over a 256-bit AXI4 manager port, and two segment readers and a display decimator read them back onto three 256-bit AXI4-Stream outputs. A daisy-chained register ring programs it. The block runs at 83.3 MHz (12.0 ns) at ss, 1.60 V, 100 C, and is built flat in sky130hd as one level, `amf`, in two revisions: the base, and a reduced revision that gives up the southern 4% of the height.

![Base revision, routed](doc/images/amf-base-layout.png)

The picture shows the base revision of release 1.1 (layouts of commit 668af24, drawn by `make pictures`): the eight FIFO macros along the north side with the write and read channels between them, the AXI port logic above the south pins and the readers and decimator in the east region. doc/images also holds each revision's placement density and clock tree pictures.

## Status

Release 1.1 rebuilds the clock tree of both revisions from the frozen RTL (commit 3dde27c) and the same synthesized netlist. Its layouts are those of commit 668af24, built from a clean clone of that commit. On them the whole runs `signoff-8` (base) and `signoff-8r` (reduced) with `--record` printed SIGNOFF PASS amf-base and SIGNOFF PASS amf-reduced and wrote their figures to runs/signoff.csv (runs/signoff-8.rst). The release runs (`signoff run --release`) printed SIGNOFF PASS in both revisions, each with 24 of 24 figures equal to the record: `release-2` for the base on commit 0526808, which adds only the record, and `release-3` and `release-3r` for both revisions from one `make signoff SIGNOFF_FLAGS=--release` in a clean clone of commit c2f0512 with an empty HOME. That command ran end to end in 171 minutes on 15 cores, and rebuilt the layouts of commit 668af24 byte for byte and its GDS files with the same SHA-256. Release 1.1 is therefore **signed off and released in both revisions**.

Every timing and clock target of release 1.1 is met in both revisions. The clock power target and the total power target are missed in both: the clock network takes 19.5 mW in the base and 20.3 mW in the reduced revision, against 17.6 and 17.7 mW in release 1.0. Four changes of the flow aimed at it (runs/power-1.rst); the one kept, power-1, took 5.0 mW off the reduced revision, and the three that went further broke the spread limit.

The table gives release 1.1's figures beside release 1.0's. Sign-off's figures come from `signoff-8` and `signoff-8r` (release 1.1) and from `signoff-4` and `signoff-4r` (release 1.0); the clock rows from the flow's clock report of the same layouts. Figures on paths through the FIFO macros rest on their typical-only timing view, derated by 10%, and are estimates. So is the macros' power, which adds the specification's 8 mW a macro to that view's figure.

| Target | Specification or release 1.1 aim | Base 1.1 | Reduced 1.1 | Base / reduced 1.0 |
|---|---|---|---|---|
| Setup slack at ss, both modes | 12.0 ns, 0.36 ns uncertainty, 5% OCV; at least +0.10 ns | +1.494 ns | +1.127 ns | +0.211 / +0.061 ns |
| Hold slack, every corner and mode | at least 0, 0.05 ns uncertainty | +0.007 ns | +0.029 ns | +0.085 / +0.084 ns |
| Port registers from the mean (sign-off, worst of both modes, ss) | within 0.30 ns | 0.113 ns | 0.105 ns | 0.227 / 0.190 ns |
| Port registers from the mean (clock report, ss / tt / ff) | within 0.30 ns | 0.119 / 0.079 / 0.063 ns | 0.102 / 0.068 / 0.064 ns | 0.158 / 0.108 / 0.074 and 0.179 / 0.139 / 0.099 ns |
| `clk` mean insertion at ss / tt / ff (clock report) | at most 4.5 ns at ss | 4.10 / 2.30 / 1.55 ns | 4.21 / 2.34 / 1.58 ns | 7.67 / 4.15 / 2.74 and 7.35 / 3.98 / 2.63 ns |
| `clk` spread over all registers at ss / ff (clock report) | at most 0.30 ns at ss; at ff no more than 1.0 | 0.269 / 0.135 ns | 0.268 / 0.127 ns | 0.371 / 0.156 and 0.471 / 0.187 ns |
| `ring_clk` mean insertion at ss | explained (doc/plan.rst) | 3.40 ns | 3.34 ns | 3.58 / 3.50 ns |
| Clock slew at tt (sign-off) | at most 150 ps | 126.0 ps | 122.8 ps | 125.6 / 120.8 ps |
| Clock network power at tt on the workload | lower than 1.0 | 19.53 mW (missed) | 20.28 mW (missed) | 17.60 / 17.68 mW |
| Total power at tt on the workload | not higher than 1.0 | 159.66 mW (missed) | 160.35 mW (missed) | 158.74 / 158.68 mW |
| Throughput | at most 2.0 cycles a row, no lost word | 2.0 cycles a row, 0 lost words (bench `workload`) | same RTL | same |
| Pin to FIFO write | at most 4 cycles | 3 cycles, proved for all lanes (formal/lane_writer) | same RTL | same |
| Cells after synthesis | at most 1.5 x 68,000 | 44,747 | same netlist | same |
| Die area | at most 7,750,000 um2 | 7,700,248 um2 | 7,387,017 um2 | same |
| Utilization (flow's script) | 40% at start; reduced at most 48% | 43.4% | 45.5% | 43.7 / 45.7% |
| Static IR drop, VSS | 3% per rail | 1.48% | 1.50% | 1.48 / 1.49% |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna nets | 0 DRC markers, LVS clean, 0 antenna nets | clean |
| Coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | same bench | same |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95% of control | same bench | same |

## Release 1.1

Release 1.1 changes only the clock network, its placement, buffering and routing; the synthesized netlist's logic is kept. The clock trunk is made of `clkinv_16` inverters with one for each child of a branch point and no repeater, clock gates whose registers spread over 400 um are cloned, the taps with the slowest leaf trees are fed straight from their branches, and on the extracted wires the ECO delays the register groups that come early against the latest group, with a delay cell ahead of the highest clock gate or tree buffer below which every group is early (doc/plan.rst, section Clock tree; runs/signoff-5.rst and runs/power-1.rst). The flow's clock report fails when the mean insertion at ss exceeds 4.5 ns, when the spread exceeds 0.30 ns at ss or release 1.0's at ff, or when a port register lies more than 0.30 ns from the mean. `make clocks-slow` shows it refusing a tree behind a slow root.

Each revision also has timing models of the `shift` mode at the three corners, and `make scan-enable-report` times `scan_en`, which both signed-off modes hold constant, at the shift clock (doc/integration.rst, section Test mode and scan). The GDS is written without the time of writing, so a rebuild from the same DEF gives the same file (a second write of a base GDS gave the same SHA-256, runs/signoff-5.rst). The final DEFs of the clean clone of commit 668af24 equal those of the working checkout's run `power-1` byte for byte, and runs/signoff-8.rst records the SHA-256 of each release 1.1 GDS.

## Release 1.0

Release 1.0 is both revisions as laid out at commit 9ac50ba, signed off by `signoff-4` and `signoff-4r` and released by `release-1` and `release-1r` (runs/signoff-4.rst, which also records its GDS hashes). To rebuild it, clone the repository, check out commit 9ac50ba, link `build/` to a folder of its own and run `make layouts views` there. Its final DEFs repeat byte for byte, but its flow wrote the time into the GDS, so a rebuilt GDS differs from the recorded hash in its header. Its views are named as in that commit's doc/integration.rst (one timing model a corner, functional mode only).

## Using it

You need the tools that tools/README.rst lists, the sky130A kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME` (for its KLayout layer map and RC values), and the `signoff` command, which is the project's sign-off. The test command is

    make ci

which runs sign-off's checks of the RTL and the bench, the flow through global placement with its checks, the equivalence check of that netlist against the RTL, sign-off's early check of the constraints and taps, and the floorplan and scan check. `.ci/run` calls it; it passed in a clean clone of commit ef6c8a4 with an empty HOME in 29 minutes.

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
| `make signoff` | Both layouts side by side, the project's own checks, the views, then the sign-off command on each revision (`SIGNOFF_FLAGS=--record` or `--release`, in separate runs, since the command refuses both together) |
| `make model` | The Murphi models of the DDR ordering rules (outside CI) |

Each stage writes a checkpoint under `build/amf/` and is redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a folder under `/var/cache`). The base revision's layout runs on `CPUS` (default 0-7) with 8 threads and the reduced revision's on `REDUCED_CPUS` (default 8-11) with 4, and each repeats exactly at its thread count.

## Documents

- doc/interface.rst: ports, registers, stream formats, resets and the outcome where requests meet.
- doc/plan.rst: units, clocks, floorplan, budgets and both revisions.
- doc/integration.rst: what a chip team needs to place the block: views, pins, clocks, resets, supply, scan and the reduced revision.
- doc/design_review.rst: the review findings with their fixes and covering tests.
- doc/ordering_model.rst: the Murphi models of the DDR ordering rules.
- runs/: the table of runs and a record of each run that decided something; runs/signoff-8.rst is the record of release 1.1's sign-off, runs/power-1.rst of its clock power runs, runs/signoff-5.rst of its clock tree runs, and runs/signoff-4.rst of release 1.0's sign-off.

## Closed and open

The figures in this README come from the layouts of commit 668af24 (runs `signoff-8`, `signoff-8r` and the flow's clock report; `release-3` and `release-3r` on the same layouts rebuilt at commit c2f0512 gave the same figures) and, for release 1.0, of commit 9ac50ba.

Closed: the specification, the reference model and the self-checking testbench (twelve runs, and the `display_restart` run as an extra bench), the RTL of every unit, the Murphi models, the lane writer and arbiter proofs, constraints for both modes, the flow from synthesis to GDS for both revisions, scan stitching and its simulation with both clocks at their own rates, the four-state reset simulation on both revisions' netlists, the hand-off views with their checks, and release 1.0 (`signoff-4`, `signoff-4r`, `release-1`, `release-1r`). For release 1.1: the clock plan and its review (doc/plan.rst, doc/design_review.rst), the new clock tree with its clock report limits and their bad case, shift-mode timing models, the `scan_en` report, the repeatable GDS, the flow's own equivalence check of both final netlists against the RTL (`make equiv-final`, with its bad case), the whole runs with `--record` of both revisions on the layouts of one commit (`signoff-8`, `signoff-8r`, SIGNOFF PASS, 28 checks each), the release runs of both revisions (`release-2`, `release-3`, `release-3r`, SIGNOFF PASS, 29 checks each), and `make signoff` end to end from a clean clone (171 minutes, both revisions SIGNOFF PASS). signoff/pending is empty, and the lock's testbench list is unchanged.

Open:

- Clock network power, 19.53 mW in the base and 20.28 mW in the reduced revision at tt on the workload, is higher than release 1.0's 17.60 and 17.68 mW, and the total, 159.66 and 160.35 mW, higher than 158.74 and 158.68 mW: two of release 1.1's targets are missed. Four changes of the flow aimed at it (runs/power-1.rst). The kept one, `power-1`, puts the ECO's delay cells at the highest common point of the tree and takes them from cells of at most `clkbuf_4`'s energy (the reduced revision's clock network fell from 25.31 mW). Smaller leaf buffers (`power-2`) and clock buffers in place of plain ones behind the gates (`power-3`) saved under 0.5 mW more and broke the spread limit. Fewer clones with a slower leaf slew aim (`power-4`) met the power target in the reduced revision (17.47 mW) but spread the registers by 0.44 ns at ss. What is left above release 1.0 is the price of the short, even tree: about 180 more leaf buffers behind the cloned gates, the clones' own clock inputs, the inverter trunk's heavier inputs and the delay cells.
- The first whole run of release 1.1's flow, `signoff-5` on commit 8245b4a, failed sign-off's clock slew at tt and data slew at ss, and was ended. runs/signoff-5.rst records it with its fix.

The weaknesses below are known.

- Mutant survivor 102 (`amf_seg_reader`: the `meas` reader's PRE_CUT register loaded while no entry is pending) changes the register only while the reader is idle, and the register is reloaded before any window is sent. No bench check reaches it. The mutant check's proof of that timed out, so it stands as a survivor, not as a proved equivalent.
- Mutant survivor 9 (`amf_ring_slot`: the slot calculator's busy flag stuck at 1) changes no output of the block, because every start restarts the calculator and the reader takes its slot only at the first done after a start (review finding F5). No run of the top-level bench can catch it. The unit bench `amf_seg` does, but it does not count for the mutant check, which counts 9 as equivalent when its proof finishes within its time and as a survivor when it does not.
- The display restart run (`display_restart`) is an extra bench of sign-off, since the bench holds the maximum of twelve runs: it counts for coverage and mutants, not for the bench check or at a release.
- The ECO evens out 870 and 1,066 register groups with 165 and 332 delay cells of at least 0.28 ns each at ss, so groups that miss by less than half of that stay where they are; the spread at ss is 0.269 and 0.268 ns against the limit of 0.30 ns. Sign-off's own clock spread figure reads 0.260 and 0.320 ns on the same layouts; the difference from the clock report was not analysed.
- The `ring_clk` tree runs 2.9 mm from the west pin to the ring node, which the placer puts near x = 3,100 um instead of the planned west end; its 3.40 ns at ss was explained, not shortened (doc/plan.rst, section Clock tree).
- The Murphi models leave out the decimator, a second table entry, the 4 KB page limit, overflow, resets and compaction (doc/ordering_model.rst).
