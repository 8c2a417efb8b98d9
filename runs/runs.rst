Runs
====

Each row is one run that decided something. Setup and hold are the worst slack at ss_100C_1v60 and over all corners, in the functional mode unless noted, and TNS is the sum over failing endpoints. The record of each run is the file of its name, and clock_tree_and_routing.rst records the clock tree and routing runs between signoff-1 and signoff-2.

=========== ======= ===================== ================= ========== ========= ======== ===== ========================
Run         Commit  Stage reached         Setup WNS (ns)    TNS (ns)   Hold (ns) Overflow DRC   Area
=========== ======= ===================== ================= ========== ========= ======== ===== ========================
synth-1     8929a27 synthesis             n/a               n/a        n/a       n/a      n/a   44,399 cells (8 entries)
place-1     5567b5b detailed placement    0.00 (ideal)      0          n/a       0        n/a   41.9% utilization
signoff-1   92ccc57 routed, whole run     -3.52 (scan_en)   -2,364     +0.093    0        11    42.9%, 874,550 um2 cells
timing-2    39c2f9e routed, timing only   -1.22 (trigger)   -2.57      met       0        n/a   42.7%
signoff-2   5d0adca routed, whole run     +0.349            0          +0.086    0        4     42.7%, 44,564 cells
route-4     59dcb40 routed, timing only   +0.394            0          +0.091    0        n/a   frozen RTL (3dde27c)
closure-a   9effe07 routed, whole run     +0.193            0          +0.071    0        0     43.5%, 44,747 cells
closure-b   cdcc853 routed, whole run     +0.268            0          met       0        n/a   43.6% (stopped at DRC)
signoff-3   5c46c5e routed, whole run     +0.211            0          +0.085    0        0     43.7%, base, SIGNOFF PASS
signoff-3r  5c46c5e routed, whole run     not reached       n/a        n/a       0        n/a   reduced; 2 checks failed, ended
signoff-4r  9ac50ba routed, whole run     +0.061            0          +0.084    0        0     45.7%, reduced, SIGNOFF PASS
signoff-4   9ac50ba routed, whole run     +0.211            0          +0.085    0        0     43.7%, base, SIGNOFF PASS
release-1r  9ac50ba routed, release run   +0.061            0          +0.084    0        0     45.7%, reduced, SIGNOFF PASS
release-1   9ac50ba routed, release run   +0.211            0          +0.085    0        0     43.7%, base, SIGNOFF PASS
signoff-5   8245b4a routed, whole run     +1.361            0          +0.010    0        n/a   43.5%, base; 2 failed, ended
signoff-6   734b8e5 routed, whole run     +1.369            0          +0.009    0        n/a   43.5%, base; 1 failed, ended
signoff-7r  afc2010 routed, whole run     +1.115            0          +0.078    0        0     45.9%, reduced, SIGNOFF PASS
power-1     668af24 routed, clock report  n/a               n/a        n/a       0        n/a   both; clock 19.81 / 20.54 mW, kept
power-2     patch   routed, clock report  n/a               n/a        n/a       0        n/a   base; spread 0.308 ns, withdrawn
power-3     patch   routed, clock report  n/a               n/a        n/a       0        n/a   base; spread 0.338 ns, withdrawn
power-4     patch   routed, clock report  n/a               n/a        n/a       0        n/a   reduced; 17.47 mW, spread 0.440 ns, withdrawn
signoff-8   668af24 routed, whole run     +1.494            0          +0.007    0        0     43.4%, base, SIGNOFF PASS
signoff-8r  668af24 routed, whole run     +1.127            0          +0.029    0        0     45.5%, reduced, SIGNOFF PASS
release-2   0526808 routed, release run   +1.494            0          +0.007    0        0     43.4%, base, SIGNOFF PASS
release-3   c2f0512 routed, release run   +1.494            0          +0.007    0        0     43.4%, base, SIGNOFF PASS
release-3r  c2f0512 routed, release run   +1.127            0          +0.029    0        0     45.5%, reduced, SIGNOFF PASS
spares-1    88eacc5 spares ECO, whole run +1.493            0          +0.007    0        0     43.6%, base, SIGNOFF PASS
spares-1r   88eacc5 spares ECO, whole run +1.126            0          +0.029    0        0     45.8%, reduced, SIGNOFF PASS
drill-1     9470a1b metal ECO, whole run  +1.493            0          +0.007    0        0     drill, SIGNOFF FAIL (slew)
drill-2     86720cb metal ECO, --only     +1.493            0          +0.007    0        n/a   drill with buffer, 5 pass
release-4   250b589 spares ECO, release   +1.493            0          +0.007    0        0     43.6%, base, SIGNOFF PASS
release-4r  250b589 spares ECO, release   +1.126            0          +0.029    0        0     45.8%, reduced, SIGNOFF PASS
drill-3     250b589 metal ECO, whole run  +1.493            0          +0.007    0        0     drill with buffer, SIGNOFF PASS
crossing-0  066b91f routed, clock report  n/a               n/a        n/a       0        n/a   base; mean 4.514 ns at ss, failed
crossing-1a a137870 spares layout, whole  n/a               n/a        n/a       0        n/a   base; stopped at 57 min
crossing-1b 51b17a5 spares layout, whole  n/a               n/a        n/a       0        n/a   base; stopped at 75 min (drop)
crossing-1r c4c18d6 spares layout, whole  +1.338            0          +0.038    0        0     45.6%, reduced, SIGNOFF PASS
crossing-1  c4c18d6 spares layout, whole  +1.028            0          +0.066    0        0     43.5%, base, SIGNOFF PASS
=========== ======= ===================== ================= ========== ========= ======== ===== ========================

signoff-1's setup figure comes from paths that start at the static scan enable, which the functional constraints then left free; its TNS covers 732 such endpoints. timing-2 is the ``--only`` timing run on the next layout, with the corrected constraints. signoff-2 ran while the RTL changed under it, so its ``rtl`` check compares the routed netlist with newer RTL (see signoff-2.rst). route-4 is the frozen RTL routed, with sign-off's ``--only`` timing, clock, antenna and RTL checks. signoff-3 is the recorded whole run of the base revision (runs/signoff-3.rst). signoff-3r, the reduced revision's run on the same commit, failed the tap distance and the trunk's slew at ss and was ended by a machine restart before its verdict; it recorded nothing. signoff-4r and signoff-4 are the recorded whole runs of both revisions on the layouts of one commit (runs/signoff-4.rst); the base layout is signoff-3's, byte for byte. release-1r and release-1 are the same command with ``--release`` on the same layouts. closure-a and closure-b are whole runs of the base revision on the frozen RTL that left clock and control net slew misses, recorded with their fixes; their cell count is sign-off's count of the frozen RTL's synthesized netlist without the eight macros. signoff-5, signoff-6 and signoff-7r judge release 1.1's clock tree (runs/signoff-5.rst): signoff-5 (base) failed sign-off's clock slew at tt and data slew at ss, and signoff-6 (base) the clock slew at tt at three registers, and both were ended during DRC; signoff-7r is the recorded whole run of the reduced revision on the layouts of commit afc2010. power-1 to power-4 are four changes of the flow aimed at the clock network's power, judged on both revisions by the flow's clock report and by the clock network's power at tt computed as sign-off's power step does, with the activity of the last sign-off runs (runs/power-1.rst); power-2 to power-4 are patches against commit 668af24, kept in runs/power/. signoff-8 and signoff-8r are the recorded whole runs of release 1.1 on the layouts of commit 668af24, made in a clean clone (runs/signoff-8.rst). release-2 is the base revision's release run on the same layouts, after the record was committed (commit 0526808). release-3 and release-3r are the release runs of both revisions from one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit c2f0512, whose layouts equal those of 668af24 byte for byte (runs/signoff-8.rst). spares-1 and spares-1r are the recorded whole runs of release 1.2, the layouts of release 1.1 with spare clusters added by ``make spares`` at commit 88eacc5, judged by signoff/amf-spares.toml with a ``frozen`` comparison against release 1.1 (runs/spares-1.rst). drill-1 is the whole run of the metal-only drill on a copy of release 1.2's base revision, which failed only the slew limit at three pins of the change; drill-2 is the ``--only`` run of the fixed change, on that commit's list of connections (runs/drill-1.rst). release-4, release-4r and drill-3 come from one ``make signoff SIGNOFF_FLAGS=--release DRILL_FLAGS=--record`` in a clean clone of commit 250b589, whose release 1.2 layouts equal those of 88eacc5 byte for byte: the release runs of both revisions of release 1.2 (runs/spares-1.rst) and the recorded whole run of the fixed drill (runs/drill-1.rst). crossing-0 is the first layout of release 1.3's RTL (commit 066b91f), whose base revision failed the flow's clock report at a mean insertion of 4.514 ns at ss; the cloning rule of commit fa59daa mended it (runs/crossing-1.rst). crossing-1a and crossing-1b are whole runs of release 1.3's base revision that were stopped: the first when the status-reset bench was seen to stop sign-off's mutants check, the second when sign-off's drop check refused the supply feed points of release 1.2's outline; every check that either had finished passed. crossing-1r and crossing-1 are the recorded whole runs of release 1.3, the layouts of commit 51b17a5 with spare clusters, judged by signoff/amf-spares.toml at commit c4c18d6 with a ``frozen`` comparison against the same layouts without spares (runs/crossing-1.rst).
