.. ============================================================================
.. s13_release.rst: release 1.2 runs of both revisions from an empty build
.. ============================================================================

=====================================================
s13 to s17 Release 1.2 runs of both revisions
=====================================================

1 Runs
======

Both revisions were built from a clean clone of commit 0eb4efc with an empty build folder
(``make final``, runs r83 and r84, six threads each, side by side after the base
floorplan). Their DEF, ``7_eco.def`` and netlist are identical by sha256 to those of trials
r81 and r82, which were built with the same files from the clock databases of r71 and
r72. Only the GDS differ, in their header. The own checks and the sign-off runs then ran
from the clone, one at a time, with no other job on the machine. The sign-off command was
``signoff run signoff/takin_l1d.toml -D revision=REV -j 12 --record``.

=========================================== ==================== ====================
Figure                                      Base, r83            Final, r84
=========================================== ==================== ====================
Setup WNS after the repair rounds (ns)      +0.261               +0.268
Hold WNS after the repair rounds (ns)       +0.086               +0.098
Slew or load misses after the repair rounds 0                    0
Router and antenna violations               0 and 0              0 and 0
Clock at ss, insertion and skew (ns)        3.674, 0.633         3.630, 0.667
Clock at tt, insertion and skew (ns)        2.066, 0.359         2.049, 0.396
Clock at ff, insertion and skew (ns)        1.395, 0.241         1.383, 0.267
Floorplan check                             95 of 95 pass        95 of 95 pass
Hand-off views                              built                built
=========================================== ==================== ====================

The revision check finds outline, pins, pin order, macro placement and grid identical
between the two layouts. It fails only on the clock insertion at the slow corner of both.
The scan shift check and the four-state check were not run on r83 and r84 before the
sign-off runs, so that those could have the machine to themselves; they ran afterwards
(section 4).

2 Base revision, s13
====================

The base's sign-off ended in 4,115 s::

    SIGNOFF PASS takin_l1d-base: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures, recorded in ``runs/signoff.csv``, are given below.

============================================ ====================
Figure                                       Base, s13
============================================ ====================
Setup WNS, func at ss (ns)                   +0.350
Setup and recovery WNS, scan_shift at ss     +1.640
(ns)
Hold WNS at ff, both modes (ns)              +0.081
Clock slew at the sinks at tt, worst (ps)    137
Port skew at ss, clk and axil_clk (ns)       0.124, 0.300
Slew at ss, worst (ns)                       1.491 of 1.5 (``u_sig._6779_`` B2)
Load at ss, worst (fF)                       77.34 of 81.49
Antenna                                      0 nets
Static drop, VDD and VSS (estimates)         1.83%, 1.64%
Power (estimate, mW)                         186.8, of it 62.7 clock
DRC markers, router violations               0, 0
LVS                                          10 of 10 pass
Gate-level check                             20 of 20 pass, 1,950 s
rtl check                                    7 of 7 pass, 4,012 s
============================================ ====================

This is the base revision's first SIGNOFF PASS. Against s10 (release 1.1), setup is 71 ps
better and hold 39 ps worse. The slew margin is 9 ps.

3 Final revision, s14 and s15
=============================

The final revision's first sign-off (s14) started when s13 ended, from the same clone. It
was stopped after 7 minutes, so that the session could end between runs, with 10 checks
passed and none failed. s15 ran the same command again in the next session, from the same
clone and build, with no other sign-off on the machine, and ended in 4,409 s::

    SIGNOFF PASS takin_l1d-final: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures, recorded in ``runs/signoff.csv``, are given below.

============================================ ====================
Figure                                       Final, s15
============================================ ====================
Setup WNS, func at ss (ns)                   +0.369
Recovery WNS, scan_shift at ss (ns)          +1.131
Hold WNS at ff, both modes (ns)              +0.105
Clock slew at the sinks at tt, worst (ps)    129
Port skew at ss, clk and axil_clk (ns)       0.153, 0.182
Slew at ss, worst (ns)                       1.475 of 1.5 (``load_slew10432`` A)
Load at ss, worst (fF)                       43.94 of 47.62
Antenna                                      0 nets
Static drop, VDD and VSS (estimates)         1.85%, 1.66%
Power (estimate, mW)                         188.7, of it 63.6 clock
DRC markers, router violations               0, 0
LVS                                          10 of 10 pass
Gate-level check                             22 of 22 pass, 2,927 s
rtl check                                    7 of 7 pass, 4,211 s
Mutants                                      86.7% killed, 6 survivors
============================================ ====================

Both revisions of release 1.2 now give SIGNOFF PASS from commit 0eb4efc. The gate-level
runs of the routed netlist took the wall times below (four starts each, twelve jobs).

================================= ==================
Run                               Wall time (s)
================================= ==================
``+test=parity``                  759 to 914
``+test=decode``                  373 to 400
``+test=backpressure``            273 to 361
``+test=corner``                  218 to 264
``+test=workload``                181 to 249
``+test=registers``               168 to 208
reset runs                        4 to 68
================================= ==================

The mutation check passed with six survivors. Four are those of ``tb/README.rst`` section
6. The other two are in the additional-parity store (bit 5 of ``request`` stuck at 1) and
capture (``receiving`` set by an abort), and had no answer when s15 ran.

4 Release runs, s16 and s17
===========================

With both recorded runs passed, each revision was run once more with ``--release``, from
the same clone and build, one at a time, with no other sign-off on the machine. The command
was ``signoff run signoff/takin_l1d.toml -D revision=REV -j 12 --release`` with an output
folder of its own, so that the recorded runs' reports were kept.

============ ========== ============ ==========================================================
Run          Revision   Time (s)     Result
============ ========== ============ ==========================================================
s16          base       4,686        SIGNOFF PASS, 31 passed; goals 8 of 8, record 19 of 19
s17          final      5,127        SIGNOFF PASS, 31 passed; goals 8 of 8, record 19 of 19
============ ========== ============ ==========================================================

Every figure of the record check equalled the recorded one (setup +0.34973 ns, hold
+0.0808 ns, 186.84 mW and 88,368 cells on the base), and likewise on the final revision
(+0.368505 ns, +0.104778 ns, 188.72 mW and 89,933 cells). The gate-level ``parity`` runs
took 777 to 897 s in s17.

5 README against the runs
=========================

Every figure of the README's target table was compared with the report of the run that
it names, after s17. The table below lists each figure with the runs' values (base /
final).

=================================== =========================== ============================= ========
README figure                       README (base / final)       Report (base / final)         Runs
=================================== =========================== ============================= ========
Setup WNS, func at ss               +0.350 / +0.369 ns          +0.349729 / +0.368505 ns      s13, s15
Hold WNS at ff                      +0.081 / +0.105 ns          +0.0808 / +0.104778 ns        s13, s15
Scan shift, worst at ss             met / met                   recovery +1.6403 / +1.1305 ns s13, s15
Iteration cycles, lanes             1,370, 40                   1370, 40 in both              s13, s15
Lane-cycles per iteration           54,800                      54800 in both                 s13, s15
Synthesized cells                   88,368 / 89,933             88368 / 89933                 s13, s15
Die area                            5,360,418 um2               5360418.24 um2 in both        s13, s15
Macro area                          2,845,385 um2               2845384.74 um2 in both        s13, s15
Clock slew at the sinks at tt       137 / 129 ps                136.745 / 128.76 ps           s13, s15
Worst slew at ss                    1.491 / 1.475 ns            1.491 / 1.475 ns              s13, s15
Static drop, VDD                    1.83% / 1.85%               1.8318% / 1.8461%             s13, s15
Static drop, VSS                    1.64% / 1.66%               1.6431% / 1.6591%             s13, s15
Power                               186.8 / 188.7 mW            186.84 / 188.72 mW            s13, s15
Antenna, router, DRC                0, 0, 0 in both             0 nets, 0 violations, 0       s13, s15
                                                                markers in both
=================================== =========================== ============================= ========

All agree after rounding. The README's clock insertion, skew, utilization, pin edges and
revision identity come from the flow's and the project's own checks on r83 and r84
(``runs.csv``), which the sign-off runs do not report, and were compared with those rows.

6 Not run
=========

The scan shift check and the four-state check ran on r83 and r84 after s14 was stopped,
both revisions side by side: both pass on both (``make check_scan``, 16 chains, 1,727 s
for the base; ``make xprop``, 4,086 to 4,089 checks a run, no unknown output). They were
not run again after the release runs, whose layouts are the same.
