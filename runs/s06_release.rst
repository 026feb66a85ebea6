.. ============================================================================
.. s06_release.rst: release runs of both revisions from an empty build
.. ============================================================================

==============================================
s06 and s07 Release runs of both revisions
==============================================

1 Runs
======

Both revisions were built from a clean clone of commit 8a57038 with an empty build folder
(``make final``, runs r59 and r60), and each was signed off whole with its own checks
(``make signoff REVISION=base SIGNOFF_FLAGS=--record``, run s06; the final revision's own
checks and then the sign-off command with ``--record``, run s07). The flow figures are
given below.

=========================================== ==================== ====================
Figure                                      Base, r59            Final, r60
=========================================== ==================== ====================
Setup WNS on the route (ns)                 -0.843               -0.105
Setup WNS after the repair rounds (ns)      +0.552               +0.159
Hold WNS after the repair rounds (ns)       +0.098               +0.066
Router and antenna violations               0 and 0              0 and 0
Clock at ss, insertion and skew (ns)        4.089, 1.053         4.640, 1.620
Clock at tt, insertion and skew (ns)        2.263, 0.600         2.577, 0.923
Clock at ff, insertion and skew (ns)        1.494, 0.406         1.690, 0.606
Scan shift check                            pass                 pass
Four-state check                            pass                 pass
=========================================== ==================== ====================

The revision identity check finds outline, pins, pin order, macro placement and grid
identical between the two layouts, and fails only on the clock caps at the slow corner
(and the final revision's skew at the typical corner).

2 Sign-off of the base revision
===============================

The base revision's run ended in SIGNOFF FAIL with 25 checks passed, in 75 minutes. The
checks that did not pass are given below.

============ ======================================================================================
Check        Result
============ ======================================================================================
antenna      no net breaks the rule; fails only because the pending row still listed nets
slack        every mode and corner met (setup +0.451 ns at ss, hold +0.132 ns at ff); fails only
             because the pending row still listed misses
drc          4 npc.2 spacings, at (515.28, 545.49), (1029.10, 1597.87), (1047.50, 1614.19) um and
             one more; the three found each put an and2_0 against a buf_1 that repair placed
clocks       clock slew at tt 322 ps on 10,929 of 21,147 pins against 150 ps
electrical   89 pins over the slew limit at ss, the scan enable pins of ``u_peq`` registers behind
             one net (4.63 ns), and 7 repair buffers over their load (485 fF against 353 fF)
============ ======================================================================================

The rtl check passes (7 of 7 items, 58 of 64,148 compare points on random cycles), and so
do structure, crossings, equivalence, gate simulation, LVS, routing, parasitics, power
(155.3 mW, an estimate on the SRAM's typical view), the drop with each met5 strap fed at its
ends (1.68% on VDD, 30.3 mV worst; 1.39% on VSS), the frozen outline and pins, and the
goals (die area 5,360,418 um2, aspect 1.50). The two stale rows were closed after the run
(commit fa53752), so the final revision's run does not carry them.

.. code-block:: text

   SIGNOFF FAIL takin_l1d-base (not signed off): 25 passed; failed: antenna, slack;
   open: drc, clocks, electrical; not applicable: rebuilt, levels, faults, record

3 Sign-off of the final revision
================================

The final revision's run was made on a clone of commit fa53752, which differs from
8a57038 only in ``signoff/pending``, with its own checks run beforehand on the same layout
(clock check, scan shift, four-state check, hand-off views and revision check). It
overlapped the last 15 minutes of the base run's DRC to fit the session. It ended in
SIGNOFF FAIL with 26 checks passed, in 63 minutes; the checks that did not pass are given
below.

============ ======================================================================================
Check        Result
============ ======================================================================================
slack        setup -0.011 ns at ss on 2 endpoints, from ``scan_in[8]`` to a scan data pin of
             a chain head in the decoder; hold +0.080 ns; every other mode and corner met
drc          3 npc.2 spacings, at (1090.12, 1695.72), (1109.60, 1698.90) and (1115.88, 1350.63) um
clocks       clock slew at tt 512 ps on 12,106 of 21,455 pins against 150 ps
electrical   74 pins over the slew limit at ss (worst 2.15 ns at a repair buffer's input)
============ ======================================================================================

The rtl check passes (7 of 7 items), and so do the other checks, among them equivalence,
gate simulation, LVS, routing, antenna, power (156.7 mW, an estimate), the drop fed at the
strap ends (1.69% on VDD, 1.40% on VSS), the frozen outline and pins against the base's
floorplan, and the goals.

.. code-block:: text

   SIGNOFF FAIL takin_l1d-final (not signed off): 26 passed; failed: drc, slack;
   open: clocks, electrical; not applicable: rebuilt, levels, faults, record

4 Earlier release run
=====================

A first release run from commit 89893ea (run r57) was stopped in its sign-off: the gate
clones shared their names with their nets, so every check that reads the netlist failed
to start, and its other checks found one antenna net at ``u_ldpc_llr1`` ``addr1[8]``,
hold misses at the fast corner and a crossing left unbounded by a false path. Commits
652a285 to 8a57038 fixed these before the runs above.
