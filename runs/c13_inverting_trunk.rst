.. ============================================================================
.. c13_inverting_trunk.rst: clk spine and branches of inverter pairs
.. ============================================================================

======================================================
c13 Inverting trunk with a transition budget per level
======================================================

1 Cause
=======

The release distribution (runs r61 and r62) missed both caps at the slow corner on
extracted wires: 4.521 ns and 1.212 ns (base), 4.500 ns and 1.158 ns (final). Its latest
path spent 2.1 ns in a spine of clkbuf_16 for 2.95 mm (0.71 ns per mm), and then 1.86 ns
in three levels for about 0.6 mm. The eleven attempts before (c11a to c12e) were all chains
of clkbuf_16 in other groupings. Read on the placement of r61, the worst internal input
transitions at the slow corner were 1.09 ns on the spine and 0.75 ns at a middle buffer,
so each stage paid for the slow edge of the stage above it.

2 Change
========

The spine, the hubs at the two branch points and the branches were rebuilt of clkinv_16,
in pairs behind a clkinv_8 where a level must not invert, with at most 1,000 um of wire a
spine stage and at most 6 loads at a hub level, so that every internal input stays near
0.30 ns at the slow corner. Each macro's read leaves hang on a branch pair of their own in
place of a middle buffer. Early branches get clkbuf_16 pads, timed on the placement's
estimates, so that skew is closed by delaying the earliest sinks. ``doc/clock.rst``
sections 1 and 2 give the levels and the stage tables.

3 Trials
========

Each trial is the clock stage on the placement of r61, judged on estimated wires with the
clock check at the three corners and the global-route slew probe at the typical corner.

======== ================================================ ============ ============ ============ ==========
Trial    Distribution                                     ss (ns)      tt (ns)      ff (ns)      Sinks over
                                                                                                 150 ps, tt
======== ================================================ ============ ============ ============ ==========
r61 tree release distribution, same check                 4.697, 1.218 2.893, 0.905 2.087, 0.718 0
c13a     inverter pairs, hubs, branch pads rounded to     3.589, 0.521 2.152, 0.355 1.536, 0.262 0
         the nearest step
c13b     c13a with clones driving clkbuf_16 leaves        3.955, 0.581 not run      not run      not run
         (1,411 clones, 155,698 um2)
c13c     c13a with a pad only for a lead of 0.8 step      3.536, 0.562 2.127, 0.381 1.523, 0.285 0
======== ================================================ ============ ============ ============ ==========

Each pair gives insertion delay and skew. c13c was kept. Its distribution has 5,123 cells
and 122,329 um2 against 5,017 and 117,615 um2 for r61's, with the 3,127 clones unchanged,
and every sink is behind ten inverters. After its clock stage setup stood at +0.338 ns and
hold at +0.100 ns, with 1,168 hold buffers. The clones driving leaves of their own (c13b)
halved the clones but came later and larger, so the gate-level simulation keeps its 3,127
clock gates.

4 Release layouts
=================

c13c went into both release layouts (runs r67 and r68, commit c920c42, from an empty build
of a clean clone), after a review of the distribution on the trial's database
(``doc/design_review.rst`` section 5). The clock check on extracted wires gave the figures
below, insertion delay and skew in ns.

=========== ==================== ==================== ====================
Corner      r61 (base, 1.0)      r67 (base)           r68 (final)
=========== ==================== ==================== ====================
Slow        4.521, 1.212         3.691, 0.606         3.559, 0.598
Typical     2.505, 0.686         2.102, 0.381         2.015, 0.366
Fast        1.646, 0.458         1.418, 0.259         1.365, 0.247
=========== ==================== ==================== ====================

The final revision meets both caps at every corner, and the base misses the insertion cap
at the slow corner by 91 ps, so the ``clock_insertion`` row stays for the base. The base's
layout has 174 branch pads against 152 in the final, and 3,128 clones against 3,098.

5 Weaknesses
============

- The pads are timed on the placement's estimates, so the distribution is no longer set by
  geometry alone. On estimates the insertion delay at the slow corner had 64 ps to spare,
  21 ps at global route, and the base's extracted layout missed by 91 ps.
- The high phase at the macros' ``clk1`` pins is 126 to 164 ps longer than half the period
  at the slow corner, which the read of the falling edge pays for.
- Five levels stand 10 to 35 ps over the 0.30 ns transition aim, and 561 internal pins of
  the distribution are over 150 ps at the typical corner; sign-off judges only the sinks.
