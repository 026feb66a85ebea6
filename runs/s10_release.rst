.. ============================================================================
.. s10_release.rst: release 1.1 runs of both revisions from an empty build
.. ============================================================================

=====================================================
s10 and s11 Release 1.1 runs of both revisions
=====================================================

1 Runs
======

Both revisions were built from a clean clone of commit c920c42 with an empty build folder
(``make final``, runs r67 and r68, six threads each, side by side after the base
floorplan). A first build of commit d814fb5 (r65, r66) gave the same flow figures, but
sign-off's netlist reader stopped on a clock inverter and its output net of one name, so
c920c42 renamed the net and the layouts were built again. Commit 9a7fb4b dropped the
electrical pending row, and the clone was brought to the record commits before the
sign-off runs; none of them changes an input of the flow.

The flow figures and the own checks are given below.

=========================================== ==================== ====================
Figure                                      Base, r67            Final, r68
=========================================== ==================== ====================
Setup WNS at global route (ns)              -2.525               +0.120
Setup WNS after the repair rounds (ns)      +0.297               +0.303
Hold WNS after the repair rounds (ns)       +0.145               +0.104
Slew or load misses after the repair rounds 0                    0
Router and antenna violations               0 and 0              0 and 0
Clock at ss, insertion and skew (ns)        3.691, 0.606         3.559, 0.598
Clock at tt, insertion and skew (ns)        2.102, 0.381         2.015, 0.366
Clock at ff, insertion and skew (ns)        1.418, 0.259         1.365, 0.247
Floorplan check                             95 of 95 pass        95 of 95 pass
Scan shift check                            pass                 pass
Four-state check                            pass                 pass
=========================================== ==================== ====================

The revision check finds outline, pins, pin order, macro placement and grid identical
between the two layouts, and fails only on the base's clock insertion at the slow corner.

2 Base revision, s10
====================

``make signoff REVISION=base SIGNOFF_FLAGS=--record`` ran the own checks and then the
sign-off command. Of the 34 checks, 26 passed and rebuilt had nothing to judge.
Electrical failed on one pin at the slow corner in both modes::

    fail slew/func/ss_100C_1v60: 1 pins over; worst reset_tree_28901/A 1.512 ns (at most 1.5)

The pin is a level-2 buffer of the scan enable tree. Its input net joins a buffer at (389,
713) um above column 1 to it at (461, 480) um in gap 1/2, 314 um apart, and was routed as
2,281 um round the south mouth of gap 1/2. The flow's extraction reads 1.439 ns there.
With the tree's buffers and nets released for the routed repair (trial e05, on r67's
route, not committed) the repair left 0 misses by its own count and the pin at 1.416 ns,
which is too little margin to count as a fix.

The run did not finish. While its drc and rtl checks were still running, the final
revision's sign-off was started beside it to save time, and four minutes later, 101
minutes after the base's ``make signoff`` began, the machine's out-of-memory handler
killed the base's sign-off process (15.8 GB resident)::

    Out of memory: Killed process 4639 (python3) total-vm:20430988kB, anon-rss:15765028kB

So the base's rtl, drc, levels, goals, faults and record checks did not report, no verdict
was given, and the base's figures in ``runs/signoff.csv`` were not renewed. From the
run's reports: setup WNS +0.279 ns (func, ss), hold WNS +0.120 ns (ff), static drop 1.83%
on VDD and 1.64% on VSS. The gate-level check passed 20 of 20 items.

3 Final revision, s11
=====================

The final revision's own checks (clock check, scan shift, four-state check, hand-off
views, revision check) ran beside the base's last own checks and the first 40 minutes of
its sign-off command, and the final's sign-off command
(``signoff run signoff/takin_l1d.toml -D revision=final -j 12 --record``) then ran from
the clone, started while the base's drc and rtl checks were still running. It ended in
79.5 minutes::

    SIGNOFF PASS takin_l1d-final: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures, recorded in ``runs/signoff.csv``, are given below.

============================================ ====================
Figure                                       Final, s11
============================================ ====================
Setup WNS, func at ss (ns)                   +0.098
Setup WNS, scan shift at ss (ns)             +2.669
Hold WNS at ff, both modes (ns)              +0.117
Clock slew at the sinks at tt, worst (ps)    141
Slew and load at every corner                0 pins over
Static drop, VDD and VSS (estimates)         1.85%, 1.65%
Power (estimate, mW)                         188.0, of it 63.0 clock
DRC markers, router violations               0, 0
Gate-level check                             22 of 22 pass
============================================ ====================

The gate-level check took 3,053 s with twelve jobs; the ``parity`` runs on the routed
netlist took 864 to 1,038 s of their 20 minutes (``tb/README.rst`` section 3.1).

The flow's own setup figure after the ECO (+0.303 ns) reads 0.205 ns higher than
sign-off's (+0.098 ns); the flow repairs on its own extraction with a margin of 0.15 ns,
and the gap was not analysed further.

4 Not run
=========

No ``--release`` run was made. A release run compares its figures with the record, so
each revision needs a recorded run of its own first, and a further whole run of each did
not fit in the time left. Sign-off's drc and rtl checks were not run on the base layout of
release 1.1.

5 README against the runs
=========================

Each figure of the README's target table was read back against its source after the runs,
as listed below. All match.

=================================== ============================ ==============================
README figure (base / final)        Source                       Value in the source
=================================== ============================ ==============================
Setup +0.279 / +0.098 ns            s10 timing reports, s11      0.278693 / 0.097817
                                    report
Hold +0.120 / +0.117 ns             s10 timing reports, s11      0.120238 / 0.117188
                                    report
Clock ss 3.691 / 3.559 ns, skew     check_clock_slow reports of  3.691, 0.606 / 3.559, 0.598
0.606 / 0.598 ns                    r67, r68
Clock tt and ff                     check_clock reports          2.102, 0.381, 1.418, 0.259 /
                                                                 2.015, 0.366, 1.365, 0.247
Clock slew, worst 141 ps            s11 report                   141.337 ps
Slew and load 1 and 0 / 0 and 0     s10 log, s11 report          1 pin / 19 of 19 items pass
Drop 1.83%, 1.64% / 1.85%, 1.65%    ir logs of s10 and s11       1.83, 1.64 / 1.85, 1.65
Power 188.0 mW (final)              s11 report                   188.045 mW
Utilization 44.67% / 45.38%         floorplan checks of r67, r68 44.67% / 45.38%
Floorplan check 95 of 95            floorplan checks             95 pass, 0 fail each
=================================== ============================ ==============================
