.. ============================================================================
.. r98_leaf_pads.rst: clock skew of the repaired RTL and the leaf pads
.. ============================================================================

==========================================
r98 to r103 Skew at ss and the leaf pads
==========================================

1 The miss of runs r98 and r99
==============================

Runs r98 (base) and r99 (final) laid out the port repairs with the route stage of commit
7a549a3, from a clean clone. Both closed timing (ECO stage +0.323 and +0.409 ns of setup at
ss, sign-off's slack preview of the base +0.484 ns setup and +0.126 ns hold), and both
passed the scan shift and four-state checks. The clock check found a new miss beside the
known insertion miss at ss:

=============== =============================== ===============================
Clock check, ss r98 (base)                      r99 (final)
=============== =============================== ===============================
Insertion       3.989 ns (mean 3.611)           3.890 ns (mean 3.544)
Skew            0.807 ns (3.182 to 3.989)       0.725 ns (3.166 to 3.890)
=============== =============================== ===============================

The sinks' arrivals were listed from the clock check's extraction. The early tail was
made of whole leaves, not of single registers: on the base, 59 sinks lay more than 0.68 ns
before the latest, under about 30 leaves, among them the four registers of
``u_group0.g_word[2]`` behind ``clock_leaf_59617802``, all at 3.182 ns. These leaves belong
to the register files that the iteration repair added to the decoder core (``u_group0``,
``u_hold``), behind gate clones. The branch pads time each branch by its latest sink only,
so a branch whose latest sink is on time can hold leaves that are early.

2 Change and trials
===================

The clock distribution now times every leaf again after the branch pads, on the
placement's estimates at ss, and puts clkbuf_16 pads (0.28 ns a step) ahead of each leaf
that leads the latest sink by more than a set lead, down to that lead, rounded up. Trials
on the placements of r98 and r99, through the tree, route and ECO stages:

=================== ============ ============ ============ ============
Figure              r100 (base,  r101 (final, r102 (base,  r103 (final,
                    0.50 ns)     0.50 ns)     0.40 ns)     0.40 ns)
=================== ============ ============ ============ ============
Padded leaves       75           42           416          348
Skew at ss          0.668 ns     0.732 ns     0.603 ns     0.655 ns
Insertion at ss     4.021 ns     4.034 ns     3.971 ns     4.026 ns
Skew at tt, ff      0.404, 0.262 0.438, 0.281 0.353, 0.240 0.395, 0.256
Setup after ECO     +0.426 ns    +0.286 ns    +0.496 ns    +0.231 ns
Hold after ECO      +0.107 ns    +0.134 ns    +0.096 ns    +0.152 ns
=================== ============ ============ ============ ============

With a lead of 0.50 ns the final revision's latest sink moved to a different gated branch,
behind ``clock_gate_clone_377``, whose step took 0.72 ns after 1,005 um of branch wire,
and its skew still missed. A lead of 0.40 ns met the skew cap at every corner on both
revisions; commit e1c5fb4 takes it. The insertion delay at ss still misses 3.6 ns on both
(``signoff/pending``, row clock_insertion): the latest sinks are gated branches whose clone
steps are the cause named there, and the leaf pads do not touch them.
