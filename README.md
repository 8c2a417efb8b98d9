# Itri-AMF

Itri-AMF is the acquisition memory front end of an eight-channel oscilloscope ASIC. Eight lane writers take valid-only sample streams from the front end into a 16 KB FIFO of eight sky130 SRAM macros, a drain writes the 256-bit rows into a ring buffer in DDR over a 256-bit AXI4 manager port, and two segment readers and a display decimator read them back onto three 256-bit AXI4-Stream outputs. A daisy-chained register ring programs it. The block runs at 83.3 MHz (12.0 ns) at ss, 1.60 V, 100 C, and is built flat in sky130hd as one level, `amf`, in two revisions: the base, and a reduced revision that gives up the southern 4% of the height.

![Base revision, routed](doc/images/amf-base-layout.png)

The picture shows the signed-off base revision (run `signoff-4`, drawn by `make pictures`): the eight FIFO macros along the north side with the write and read channels between them, the AXI port logic above the south pins and the readers and decimator in the east region. doc/images also holds each revision's placement density and clock tree pictures.

## Status

Both revisions are **signed off**: the whole runs `signoff-4` and `signoff-4r` printed SIGNOFF PASS amf-base and SIGNOFF PASS amf-reduced on the layouts of commit 9ac50ba, from the frozen RTL (commit 3dde27c), and recorded their figures in runs/signoff.csv. The release runs `release-1` and `release-1r` (`signoff run --release`, which admits no open item and compares the figures with runs/signoff.csv) printed SIGNOFF PASS for both revisions on the same layouts, and those layouts are **release 1.0**.

All figures below come from those two runs (runs/signoff-4.rst), unless a row names another source. The RTL is frozen at commit 3dde27c. Figures on paths through the FIFO macros rest on their typical-only timing view, derated by 10%, and are estimates. So is the macros' power, which adds the specification's 8 mW a macro to that view's figure.

| Target | Specification | Base | Reduced |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60, 0.36 ns uncertainty, 5% OCV | +0.211 ns setup slack | +0.061 ns |
| Hold | met at every corner, 0.05 ns uncertainty | +0.085 ns | +0.084 ns |
| Port register skew | within 300 ps of the mean | 0.227 ns | 0.190 ns |
| Clock insertion, mean at ss / tt / ff | none stated (flow's clock report of the same layouts) | 7.67 / 4.15 / 2.74 ns | 7.35 / 3.98 / 2.63 ns |
| Throughput | at most 2.0 cycles a row, no lost word | 2.0 cycles a row, 0 lost words (bench `workload`) | same RTL |
| Pin to FIFO write | at most 4 cycles | 3 cycles, proved for all lanes (formal/lane_writer) | same RTL |
| Cells | at most 1.5 x 68,000 after synthesis | 44,747 (the planned size is corrected to 44,400) | same netlist |
| Die area | at most 7,750,000 um2 | 7,700,248 um2 | 7,387,017 um2 |
| Utilization | 40% at start; reduced revision at most 48% | 43.7% | 45.7% |
| Static IR drop | 3% per rail | 1.48% | 1.49% |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna nets | the same |
| Coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | same bench |
| Mutants | 85% of all, 70% of control | 96.7% of all, 95% of control | same bench |
| Power | none stated | 158.7 mW on the workload at tt (101 mW in the macros) | 158.7 mW (101 mW) |

## Release 1.0

Release 1.0 is both revisions as laid out at commit 9ac50ba (the README's figures come from the same layouts). For each revision it holds the GDS, the LEF abstract, Liberty timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the final netlist with and without supply pins, SPEF at the three corners, the SDC of the `func` and `shift` modes, and the scan description, together with the pin report of the reduced revision against the base (runs/pins-reduced.rst). None of these is committed: `make views` builds them into `build/amf/<revision>/views/` from the checkout, and doc/integration.rst says how to use them. runs/signoff-4.rst records the SHA-256 and size of each released GDS. A rebuild gives the same layout (the base's final DEF was rebuilt byte for byte for signoff-4); the GDS carries the time it was written, so its hash differs.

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
| `make views` | The hand-off views of both revisions (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, scan description) and the pin report, each checked (doc/integration.rst) |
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
- runs/: the table of runs and a record of each run that decided something; runs/signoff-4.rst is the record of the runs above.

## Closed and open

Closed: the specification, the reference model and the self-checking testbench (twelve runs, and the `display_restart` run as an extra bench), the RTL of every unit, the Murphi models, the lane writer and arbiter proofs, constraints for both modes, the flow from synthesis to GDS for both revisions, scan stitching and its simulation with both clocks at their own rates, the four-state reset simulation on both revisions' netlists, the hand-off views with their checks, the sign-off of both revisions on the layouts of one commit (`signoff-4`, `signoff-4r`), and release 1.0 (`release-1`, `release-1r`). signoff/pending is empty. The test command `make ci` passed in a clean clone of commit fe46a44, with an empty HOME, in 47 minutes on 3 cores. The reduced revision keeps every north, east and west pin and raises its 660 south pins by 65.28 um in order (runs/pins-reduced.rst, 0 differences), at 45.7% utilization by the flow's script against the limit of 48%.

Open: `make signoff` has not been run from a clean clone end to end. Its steps ran on commit 9ac50ba in the working checkout, one command each: `make layouts` from synthesis, `make own-checks`, and the sign-off command on each revision with `--record` and then with `--release`, at 12 cores (`make signoff` uses 8). The reduced revision's first whole run, `signoff-3r`, failed two checks and is recorded with its fixes in runs/signoff-3.rst.

The weaknesses below are known.

- Mutant survivor 102 (`amf_seg_reader`: the `meas` reader's PRE_CUT register loaded while no entry is pending) changes the register only while the reader is idle, and the register is reloaded before any window is sent. No bench check reaches it. The mutant check's proof of that timed out, so it stands as a survivor, not as a proved equivalent.
- Mutant survivor 9 (`amf_ring_slot`: the slot calculator's busy flag stuck at 1) changes no output of the block, because every start restarts the calculator and the reader takes its slot only at the first done after a start (review finding F5). No run of the top-level bench can catch it. The unit bench `amf_seg` does, but it does not count for the mutant check, which counts 9 as equivalent when its proof finishes within its time and as a survivor when it does not.
- The display restart run (`display_restart`) is an extra bench of sign-off, since the bench holds the maximum of twelve runs: it counts for coverage and mutants, not for the bench check or at a release.
- The reduced revision's setup slack at ss is 61 ps, on the `disp_tready` input into its clock gate (runs/signoff-4.rst); the base has 211 ps there.
- The clock insertion delay is long (7.67 ns at ss on the base), set by the slowest gated leaf trees (doc/plan.rst, section Clock tree). It was not shortened.
- The Murphi models leave out the decimator, a second table entry, the 4 KB page limit, overflow, resets and compaction (doc/ordering_model.rst).
- The timing models hold the functional mode only, and agree with the layout at eleven ports that their check reads.
