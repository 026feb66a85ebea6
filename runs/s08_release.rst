.. ============================================================================
.. s08_release.rst: second release runs of both revisions from an empty build
.. ============================================================================

=====================================================
s08 and s09 Release runs of both revisions, second
=====================================================

1 Changes since the first release runs
======================================

The first release runs (``runs/s06_release.rst``, commit 8a57038) left the clock slew at
the sinks, slew and load, npc.2 spacings and one setup miss of the final revision open.
Commits 9da2a46 to ac428bc took each at its cause.

============ ===================================================== =============================
Miss         Cause found                                           Change
============ ===================================================== =============================
Clock slew   leaves of 30 registers on clkbuf_8, clones of 12,     leaves and clones sized for
at tt        read leaves of 33 sinks, macro clock leaves moved     the typical corner; read
             300 to 480 um by the legalizer                        leaves split, ``clk1`` and
                                                                   ``clk0`` beside their pins
                                                                   (``runs/c12_clock_slew.rst``)
Slew, load   scan enable chains of small buffers routed round the  scan enable built as a held
             mouth of gap 1/2; reset tree levels of 900 um         tree; tree levels of 600 um
npc.2        and2_0 against a buf_1, o21ai_0 or a21boi_0 (all      and2_0 padded as conb_1 is
             seven markers of s06 and s07)
Setup, final chain head 1.2 to 2.4 mm from its ``scan_in`` port    chain heads nearest their
                                                                   ports
============ ===================================================== =============================

2 Runs
======

Both revisions were built from a clean clone of commit ac428bc with an empty build folder
(``make final``, runs r61 and r62, six threads each, side by side). The base revision was
signed off whole with its own checks (``make signoff REVISION=base SIGNOFF_FLAGS=--record``,
run s08). The final revision's own checks (clock check, scan shift, four-state check,
hand-off views and revision check) ran on its layout while the base's sign-off ran, and its
sign-off command then ran with ``--record`` (run s09). The flow figures are given below.

=========================================== ==================== ====================
Figure                                      Base, r61            Final, r62
=========================================== ==================== ====================
Setup WNS at global route (ns)              -1.174               -0.047
Setup WNS after the repair rounds (ns)      +0.251               +0.148
Hold WNS after the repair rounds (ns)       +0.129               +0.114
Slew or load misses after the repair rounds 16                   3
Router and antenna violations               0 and 0              0 and 0
Clock at ss, insertion and skew (ns)        4.521, 1.212         4.500, 1.158
Clock at tt, insertion and skew (ns)        2.505, 0.686         2.518, 0.671
Clock at ff, insertion and skew (ns)        1.646, 0.458         1.644, 0.436
Floorplan check                             95 of 95 pass        95 of 95 pass
Scan shift check                            pass                 pass
Four-state check                            pass                 pass
=========================================== ==================== ====================

The revision identity check finds outline, pins, pin order, macro placement and grid
identical between the two layouts, and fails only on the clock caps at the slow corner.

3 Sign-off of the base revision
===============================

The base revision's run ended in SIGNOFF FAIL with 27 checks passed. The checks that did
not pass are given below.

============ ======================================================================================
Check        Result
============ ======================================================================================
clocks       no register or macro clock pin over 150 ps at tt, port skew met; fails only because
             the pending row still listed the slew misses of run s06
drc          no marker of the deck's 236 rules; fails only because the pending row still listed
             the npc.2 spacings of run s06
electrical   29 pins over the slew limit at ss and 9 at tt, 2 repair buffers over their load; 15 of
             the 29 are the top nets of two trees, where the trunk's last repeater drives 6 or 7
             tree buffers over 2.0 x 1.2 mm with 4.7 to 5.6 mm of wire (worst 2.82 ns at ss),
             and the rest repair buffers and cells on routes that go round the mouth of gap 1/2
             (worst 2.83 ns)
============ ======================================================================================

Every timing check of both modes passes (setup +0.225 ns at ss, from ``scan_in[10]`` to a
chain head; hold +0.125 ns at ff), and so do the rtl check (7 of 7 items; 21,089 of 21,147
registers' next states proved, no difference in 64 random runs), structure, crossings,
equivalence, gate simulation, LVS, routing, antennas, power (188.3 mW, an estimate on the
SRAM's typical view), the drop with each met5 strap fed at its ends (1.84% on VDD, 33.2 mV
worst; 1.67% on VSS), the frozen outline and pins, and the goals (die area 5,360,418 um2,
aspect 1.50). The stale clocks and drc rows are closed after the run.

.. code-block:: text

   SIGNOFF FAIL takin_l1d-base (not signed off): 27 passed; failed: drc, clocks;
   open: electrical; not applicable: rebuilt, levels, faults, record

4 Sign-off of the final revision
================================

The final revision's sign-off command ran on the layout of run r62 after its own checks
(its DRC overlapped a CI rehearsal on the same machine). It ended in SIGNOFF FAIL with 25
checks passed. The checks that did not pass are given below.

============ ======================================================================================
Check        Result
============ ======================================================================================
clocks       no register or macro clock pin over 150 ps at tt (worst 134 ps), port skew 0.295 ns;
             fails only because the pending row still listed the slew misses of run s06
drc          no marker; fails only because the pending row still listed npc.2 spacings
slack        every mode and corner met (setup +0.351 ns at ss, hold +0.104 ns at ff); fails only
             because the pending row still listed the setup miss of run s07
gatesim      21 of 22 items pass; ``test=parity`` gave no verdict within 20 minutes on any of its
             four seeds: the simulation ran at 7.0 to 10.5 us of model time a second, against 22
             to 25 in run s07, on a netlist with 3,102 gate clones in place of 1,162 and with the
             machine shared
electrical   14 pins over the slew limit at ss and 1 at tt, no load miss; worst 2.51 ns at the
             input of a reset tree buffer on a tree's top net
============ ======================================================================================

The rtl check (7 of 7), structure, crossings, equivalence, LVS, routing, antennas, power
(190.3 mW, an estimate on the SRAM's typical view), the drop (1.86% on VDD, 33.5 mV worst;
1.68% on VSS), the frozen outline and pins, and the goals pass.

.. code-block:: text

   SIGNOFF FAIL takin_l1d-final (not signed off): 25 passed; failed: gatesim, drc, slack,
   clocks; open: electrical; not applicable: rebuilt, levels, faults, record

The gate-level check alone was run again on the same layout once the run had ended, with
four jobs and no other load (``signoff run ... --only gatesim``, run s09g); its outcome
is given in section 5.

5 Repeat of the final revision's gate-level check
=================================================

Run s09g repeated the gate-level check alone on the layout of run r62, with four jobs and
no other load. It passed, 22 of 22 items, in 60 minutes: the four ``test=parity`` runs
gave BENCH PASS in 929 to 1,058 s at 7.7 to 8.7 us of model time a second, inside the
check's 20 minutes by 2.4 to 4.5 minutes only. The margin is narrow: under load the same
test gave no verdict (s09), so a whole sign-off of the final revision needs the machine to
itself, and a faster gate-level model of the clock gate clones is an open weakness.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 3593 s
