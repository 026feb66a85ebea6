.. ============================================================================
.. s18_signoff.rst: whole sign-offs of the layouts with clones ahead of leaves
.. ============================================================================

=======================================================
s18 and s19 Sign-off of the clone-ahead-of-leaf layouts
=======================================================

1 Runs
======

The layouts of commit c875a5b were built in the working build from the placements of
release 1.2 (runs r83 and r84: synthesis and placement gave the same netlists and
databases again), with six flow threads, from the clock stage on: run r88 for the final
revision and run r89 for the base revision. Commit c875a5b's ECO script was run once more
on r88's routed database in a scratch folder, and gave a DEF identical to r88's, so r88 is
also that commit's layout. Neither layout was built from a clean clone; the release runs
of section 6 are still to be made.

Each revision was signed off with ``signoff run signoff/takin_l1d.toml -D revision=NAME
-j 12 --record``, one at a time. The project's own checks (clock check at three corners,
scan shift, four-state check, hand-off views) ran before each on the same layout, by their
make targets, and not inside ``make signoff``.

A first start of s18 was killed by the out-of-memory handler 14 minutes in, while both
revisions' scan shift checks compiled beside it; it gave no verdict, and s18 was started
again with the other jobs made the first to go.

2 Final revision (s18)
======================

Run s18 signed off r88 in 3,724 s.

.. code-block:: text

   SIGNOFF PASS takin_l1d-final: 30 passed; not applicable: rebuilt, levels, faults, record

Its main figures are given below against s15 (release 1.2, r84).

================================= ====================== ======================
Figure                            s15 (r84)              s18 (r88)
================================= ====================== ======================
Setup slack at ss (func)          +0.369 ns              +0.507 ns
Hold slack at ff                  +0.105 ns              +0.093 ns
Scan shift recovery at ss         +1.131 ns              +4.754 ns
Worst slew at ss                  1.475 ns               1.366 ns
Worst clock pin slew at tt        129 ps                 107 ps
Port skew at ss (clk)             0.182 ns               0.190 ns
Clock arrival, mean at ss         not recorded here      3.668 ns
Power (estimate)                  188.7 mW (63.6 clock)  181.1 mW (56.0 clock)
Drop, VDD and VSS (estimate)      1.85%, 1.66%           1.80%, 1.56%
Cell area                         1,287,250 um2          1,307,713 um2
DRC, LVS, antenna                 0, 10 of 10, 0         0, 10 of 10, 0
Gate-level check                  22 of 22, 2,927 s      22 of 22, 1,447 s
Mutants                           86.7%, control 90%     86.7%, control 90%
================================= ====================== ======================

The clock power fell by 7.6 mW with 1,884 fewer clone latches, although the
distribution gained about 2,700 leaves.

3 Base revision (s19)
=====================

Run s19 signed off r89 in 4,019 s, after s18 had ended.

.. code-block:: text

   SIGNOFF PASS takin_l1d-base: 30 passed; not applicable: rebuilt, levels, faults, record

Its main figures are given below against s13 (release 1.2, r83).

================================= ====================== ======================
Figure                            s13 (r83)              s19 (r89)
================================= ====================== ======================
Setup slack at ss (func)          +0.350 ns              +0.138 ns
Hold slack at ff                  +0.081 ns              +0.101 ns
Scan shift recovery at ss         +1.131 ns              +2.604 ns
Worst slew at ss                  1.491 ns               1.468 ns
Worst clock pin slew at tt        137 ps                 114 ps
Port skew at ss (clk)             0.153 ns               0.191 ns
Power (estimate)                  186.8 mW               179.4 mW (55.3 clock)
Drop, VDD and VSS (estimate)      1.83%, 1.64%           1.78%, 1.55%
Cell area                         1,272,080 um2          1,283,681 um2
DRC, LVS, antenna                 0, 10 of 10, 0         0, 10 of 10, 0
Gate-level check                  20 of 20, 1,950 s      20 of 20, 1,482 s
================================= ====================== ======================

The setup slack fell by 0.21 ns. The worst path runs from ``cell_valid`` to
``u_peq.magnitude_stage[7]`` (+0.138 ns), the next from ``u_ldpc.u_core.result_a[180]`` to
``u_ldpc.dirty`` (+0.252 ns); they were not taken apart further.

4 Gate-level run times
======================

The gate-level check of s18 passed 22 of 22 items in 1,447 s (s15: 2,927 s; s07: 2,076
s). The wall times of the runs on the routed netlist are given in ``tb/README.rst``
section 3.1: the four ``parity`` runs took 297 to 368 s at 20.5 to 25.4 us of model time a
second, against 759 to 914 s at 8.2 to 9.9 in s15, with the same bench and checks.

5 Own checks
============

The project's own checks ran on both layouts before their sign-offs. The results are given
below.

============================== =============================== ===============================
Check                          Base (r89)                      Final (r88)
============================== =============================== ===============================
Clock check, ss                insertion 3.992 ns (FAIL, cap   insertion 3.992 ns (FAIL, cap
                               3.6), skew 0.654 ns             3.6), skew 0.633 ns
Clock check, tt                2.244, 0.388 ns                 2.246, 0.382 ns
Clock check, ff                1.502, 0.257 ns                 1.505, 0.253 ns
Clock parity rules             pass                            pass
Scan shift, 16 chains          PASS (1,937 s)                  PASS (1,920 s)
Four-state reset check         PASS                            PASS
Hand-off views                 built                           built
Revision check                 44 checks, 2 failed: the        (one check of both layouts)
                               insertion caps at ss
============================== =============================== ===============================

The revision check was run by its script on both routed DEFs and clock reports, and found
outline, pins, pin order on every edge, macros and grid identical. The floorplan check was
not run again: the placements are release 1.2's, which passed 95 of 95 items.

6 Not run
=========

- No clean-clone rebuild of these layouts, and no ``--release`` run of either revision.
  Release 1.2 (commit 0eb4efc) stays the signed-off release until both are made.
- The hand-off views were built but the integration notes (``doc/integration.rst``) still
  give release 1.2's clock latency, insertion delay, skew and power.
