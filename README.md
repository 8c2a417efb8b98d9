# Itri-AMF

Itri-AMF is the acquisition memory front end of an eight-channel oscilloscope ASIC. Eight lane writers take valid-only sample streams from the front end into a 16 KB FIFO of eight sky130 SRAM macros, a drain writes the 256-bit rows into a ring buffer in DDR over a 256-bit AXI4 manager port, and two segment readers and a display decimator read them back onto three 256-bit AXI4-Stream outputs. A daisy-chained register ring programs it. The block runs at 83.3 MHz (12.0 ns) at ss, 1.60 V, 100 C, and is built flat in sky130hd as one level, `amf`, in two revisions: the base, and a reduced revision that gives up the southern 4% of the height.

![Base revision, routed](doc/images/amf-base-layout.png)

The picture shows the base revision of release 1.1 (layouts of commit afc2010, drawn by `make pictures`): the eight FIFO macros along the north side with the write and read channels between them, the AXI port logic above the south pins and the readers and decimator in the east region. doc/images also holds each revision's placement density and clock tree pictures.

## Status

Release 1.1 rebuilds the clock tree of both revisions from the frozen RTL (commit 3dde27c) and the same synthesized netlist. Its layouts are those of commit afc2010. The reduced revision's whole run `signoff-7r` (`signoff run --record`) printed SIGNOFF PASS amf-reduced on them and recorded its figures in runs/signoff.csv. The base revision of commit afc2010 has had no whole run: its last one, `signoff-6` on commit 734b8e5, passed every check that reported before it was ended except the clock slew at tt at three registers, which commit afc2010 fixes. The release runs (`--release`) have not been run on release 1.1. Release 1.1 is therefore **not yet signed off in the base revision and not released**, and release 1.0 (below) stays the released one.

The table gives release 1.1's figures beside release 1.0's. The clock rows are the flow's clock report of the layouts of commit afc2010; the other base figures come from `signoff-6` (commit 734b8e5), the reduced ones from `signoff-7r`, and release 1.0's from `signoff-4` and `signoff-4r` (runs/signoff-5.rst and runs/signoff-4.rst). Figures on paths through the FIFO macros rest on their typical-only timing view, derated by 10%, and are estimates. So is the macros' power, which adds the specification's 8 mW a macro to that view's figure.

| Target | Specification or release 1.1 aim | Base 1.1 | Reduced 1.1 | Base / reduced 1.0 |
|---|---|---|---|---|
| Setup slack at ss, both modes | 12.0 ns, 0.36 ns uncertainty, 5% OCV; at least +0.10 ns | +1.369 ns | +1.115 ns | +0.211 / +0.061 ns |
| Hold slack, every corner and mode | at least 0, 0.05 ns uncertainty | +0.009 ns | +0.078 ns | +0.085 / +0.084 ns |
| Port registers from the mean (sign-off, `func`, ss) | within 0.30 ns | not reported (run ended) | 0.138 ns | 0.220 / 0.190 ns |
| Port registers from the mean (clock report, ss / tt / ff) | within 0.30 ns | 0.106 / 0.066 / 0.056 ns | 0.129 / 0.088 / 0.078 ns | 0.158 / 0.108 / 0.074 and 0.179 / 0.139 / 0.099 ns |
| `clk` mean insertion at ss / tt / ff | at most 4.5 ns at ss | 4.09 / 2.29 / 1.55 ns | 4.21 / 2.35 / 1.59 ns | 7.67 / 4.15 / 2.74 and 7.35 / 3.98 / 2.63 ns |
| `clk` spread over all registers at ss / ff | at most 0.30 ns at ss; at ff no more than 1.0 | 0.258 / 0.144 ns | 0.276 / 0.155 ns | 0.371 / 0.156 and 0.471 / 0.187 ns |
| `ring_clk` mean insertion at ss | explained (doc/plan.rst) | 3.40 ns | 3.34 ns | 3.58 / 3.50 ns |
| Clock network power at tt on the workload | lower than 1.0 | not reported (run ended) | 25.3 mW (missed) | 17.6 / 17.7 mW |
| Total power at tt on the workload | not higher than 1.0 | not reported (run ended) | 165.5 mW (missed) | 158.7 / 158.7 mW |
| Throughput | at most 2.0 cycles a row, no lost word | 2.0 cycles a row, 0 lost words (bench `workload`) | same RTL | same |
| Pin to FIFO write | at most 4 cycles | 3 cycles, proved for all lanes (formal/lane_writer) | same RTL | same |
| Cells after synthesis | at most 1.5 x 68,000 | 44,747 | same netlist | same |
| Die area | at most 7,750,000 um2 | 7,700,248 um2 | 7,387,017 um2 | same |
| Utilization (flow's script) | 40% at start; reduced at most 48% | 43.5% | 45.8% | 43.7 / 45.7% |
| Static IR drop, VSS | 3% per rail | 1.49% | 1.52% | 1.48 / 1.49% |
| DRC, LVS, antennas | clean | 0 antenna nets; DRC and LVS not run on this layout | 0 DRC markers, LVS clean, 0 antenna nets | clean |
| Coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | same bench | same |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95% of control | same bench | same |

## Release 1.1

Release 1.1 changes only the clock network, its placement, buffering and routing; the synthesized netlist's logic is kept. The clock trunk is made of `clkinv_16` inverters with one for each child of a branch point and no repeater, clock gates whose registers spread over 400 um are cloned, the taps with the slowest leaf trees are fed straight from their branches, and on the extracted wires the ECO delays every group of registers that comes early against the latest group (doc/plan.rst, section Clock tree, and runs/signoff-5.rst). The flow's clock report fails when the mean insertion at ss exceeds 4.5 ns, when the spread exceeds 0.30 ns at ss or release 1.0's at ff, or when a port register lies more than 0.30 ns from the mean. `make clocks-slow` shows it refusing a tree behind a slow root.

Each revision also has timing models of the `shift` mode at the three corners, and `make scan-enable-report` times `scan_en`, which both signed-off modes hold constant, at the shift clock (doc/integration.rst, section Test mode and scan). The GDS is written without the time of writing, so a rebuild from the same DEF gives the same file. runs/signoff-5.rst records the SHA-256 and size of each GDS of commit afc2010, and a second write of a base GDS from its DEF gave the same SHA-256.

## Release 1.0

Release 1.0 is both revisions as laid out at commit 9ac50ba, signed off by `signoff-4` and `signoff-4r` and released by `release-1` and `release-1r` (runs/signoff-4.rst, which also records its GDS hashes). To rebuild it, clone the repository, check out commit 9ac50ba, link `build/` to a folder of its own and run `make layouts views` there. Its final DEFs repeat byte for byte, but its flow wrote the time into the GDS, so a rebuilt GDS differs from the recorded hash in its header. Its views are named as in that commit's doc/integration.rst (one timing model a corner, functional mode only).

## Using it

You need the tools that tools/README.rst lists, the sky130A kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME` (for its KLayout layer map and RC values), and the `signoff` command, which is the project's sign-off. The test command is

    make ci

which runs sign-off's checks of the RTL and the bench, the flow through global placement with its checks, the equivalence check of that netlist against the RTL, sign-off's early check of the constraints and taps, and the floorplan and scan check. `.ci/run` calls it.

| Target | What it does |
|---|---|
| `make synth` | Synthesis of the full design (`build/amf/synth.v`) |
| `make place` | Floorplan, pins, power grid, taps, scan, global and detailed placement |
| `make base` | Clock tree, routing, ECO, fill, final DEF, GDS, clock report and utilization of the base revision |
| `make reduced` | The same for the reduced revision, from the base's scan-inserted netlist |
| `make check-pins` | Pin comparison of the reduced revision against the base |
| `make scan-sim`, `make xprop` | Scan shift through every chain, with both clocks at their own rates, and the four-state reset simulation on the base's final netlist; `-reduced` targets do the same on the reduced revision's |
| `make views` | The hand-off views of both revisions (GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC, scan description, timing of `scan_en`) and the pin report, each checked (doc/integration.rst) |
| `make clocks-slow`, `make clocks-bad` | The clock report on a tree behind a slow root and on a trunk with a late tap, which it must refuse |
| `make views-check-bad`, `make scan-enable-report-bad`, `make pin-report-bad` | The views' checks on damaged inputs, which they must refuse |
| `make pictures` | Layout, density and clock tree pictures of both revisions into doc/images |
| `make signoff` | Both layouts side by side, the project's own checks, the views, then the sign-off command on each revision (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make model` | The Murphi models of the DDR ordering rules (outside CI) |

Each stage writes a checkpoint under `build/amf/` and is redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a folder under `/var/cache`). The base revision's layout runs on `CPUS` (default 0-7) with 8 threads and the reduced revision's on `REDUCED_CPUS` (default 8-11) with 4, and each repeats exactly at its thread count.

## Documents

- doc/interface.rst: ports, registers, stream formats, resets and the outcome where requests meet.
- doc/plan.rst: units, clocks, floorplan, budgets and both revisions.
- doc/integration.rst: what a chip team needs to place the block: views, pins, clocks, resets, supply, scan and the reduced revision.
- doc/design_review.rst: the review findings with their fixes and covering tests.
- doc/ordering_model.rst: the Murphi models of the DDR ordering rules.
- runs/: the table of runs and a record of each run that decided something; runs/signoff-5.rst is the record of release 1.1's runs, and runs/signoff-4.rst of release 1.0's.

## Closed and open

Closed: the specification, the reference model and the self-checking testbench (twelve runs, and the `display_restart` run as an extra bench), the RTL of every unit, the Murphi models, the lane writer and arbiter proofs, constraints for both modes, the flow from synthesis to GDS for both revisions, scan stitching and its simulation with both clocks at their own rates, the four-state reset simulation on both revisions' netlists, the hand-off views with their checks, and release 1.0 (`signoff-4`, `signoff-4r`, `release-1`, `release-1r`). For release 1.1: the clock plan and its review (doc/plan.rst, doc/design_review.rst), the new clock tree with its clock report limits and their bad case, shift-mode timing models, the `scan_en` report, the repeatable GDS, and the reduced revision's whole run `signoff-7r` (SIGNOFF PASS amf-reduced, 29 checks). signoff/pending is empty, and the lock's testbench list is unchanged.

Open:

- The base revision of commit afc2010 has no whole sign-off run, and neither revision has a release run (`--release`), so release 1.1 is not released. runs/signoff.csv holds release 1.1's figures for the reduced revision and release 1.0's for the base.
- Clock network power rose: 25.3 mW at tt on the workload in the reduced revision against 17.7 mW in release 1.0, and the total from 158.7 to 165.5 mW, so two of release 1.1's targets are missed. The clock tree now carries about 1,000 delay cells that even out the register groups, 126 cloned gates and an inverter trunk whose inputs are five times heavier than the buffers'. Only this one layout was measured; fewer, longer delay cells higher in the tree would cost less power and were not tried.
- `make signoff` has not been run from a clean clone for release 1.1. Its steps ran in the working checkout, one command each: `make layouts`, `make own-checks` (floorplan and scan, pins with 0 differences, scan shift 16 of 16 and four-state reset 26 of 26 on both netlists, the abstracts, the six models of each revision, the `scan_en` report) and the sign-off command, at 11 cores. The clean-clone check of release 1.0 took 123 minutes on a 15-core machine.
- The first whole run of release 1.1's flow, `signoff-5` on commit 8245b4a, failed sign-off's clock slew at tt and data slew at ss, and was ended. runs/signoff-5.rst records it with its fix.

The weaknesses below are known.

- Mutant survivor 102 (`amf_seg_reader`: the `meas` reader's PRE_CUT register loaded while no entry is pending) changes the register only while the reader is idle, and the register is reloaded before any window is sent. No bench check reaches it. The mutant check's proof of that timed out, so it stands as a survivor, not as a proved equivalent.
- Mutant survivor 9 (`amf_ring_slot`: the slot calculator's busy flag stuck at 1) changes no output of the block, because every start restarts the calculator and the reader takes its slot only at the first done after a start (review finding F5). No run of the top-level bench can catch it. The unit bench `amf_seg` does, but it does not count for the mutant check, which counts 9 as equivalent when its proof finishes within its time and as a survivor when it does not.
- The display restart run (`display_restart`) is an extra bench of sign-off, since the bench holds the maximum of twelve runs: it counts for coverage and mutants, not for the bench check or at a release.
- The flow's own equivalence check ends undecided on a netlist with cloned clock gates, which it sees as registers without a partner. It therefore runs on the placed netlist, before the clock tree, and only sign-off's equivalence check covers the final netlists.
- The ECO evens out about 800 to 1,000 register groups with delay cells, of at least 0.33 ns each at ss, so groups that miss by less than half of that stay where they are; the spread at ss is 0.26 and 0.29 ns against the limit of 0.30 ns.
- The `ring_clk` tree runs 2.9 mm from the west pin to the ring node, which the placer puts near x = 3,100 um instead of the planned west end; its 3.40 ns at ss was explained, not shortened (doc/plan.rst, section Clock tree).
- The Murphi models leave out the decimator, a second table entry, the 4 KB page limit, overflow, resets and compaction (doc/ordering_model.rst).
