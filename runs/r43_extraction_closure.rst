.. ============================================================================
.. r43_extraction_closure.rst: timing closed on the router's extraction
.. ============================================================================

======================================================
r43 Timing on the router's extraction, base revision
======================================================

1 Cause
=======

Every repair before routing worked against the layer values of the LEF, about a third of
the extracted load (0.08 against 0.22 fF/um, runs c07c and f08). Run r38, the committed
flow of 8f05908 on a new machine, repeats r36: setup -4.05 ns at the slow corner on the
router's extraction and 9,078 pins over their slew or capacitance limits. Its sign-off
paths (run t01) show both kinds of fault:

- the core reset runs 9 ns from its synchronizer to the last clear, through a chain of
  buffers that repair made, such as ``load_slew7365`` (clkbuf_16, 647 fF) and
  ``rebuffer4918`` (clkbuf_4, 0.70 ns of slew at the clear);
- data paths pass inverters of size 1 and 2 that drive 190 to 230 fF, 1.3 to 2.4 ns a
  stage, and the clock tree's clkbuf_16 stages drive 300 to 400 fF, 0.75 to 0.96 ns each.

2 Trials
========

===== ============================================================ ==========================
Run   Change                                                       Result
===== ============================================================ ==========================
e02   repair rounds on extracted wires, on r38's route             -4.09 ns, 8,700 misses
c08a  tree on estimates from the extraction rules, no skew bound   2.1 ns of skew
c08b  the same with a 0.45 ns skew bound, 0.30 ns slew aim         4.23 to 4.84 ns, 0.61 skew
r39   estimates from the rules after placement, core reset tree    routed -2.74 ns, 369 misses
e03   repair rounds on r39's route                                 -1.65 ns, about 180 misses
r40   a trunk of repeaters on every reset net                      reset paths met, -3.11 ns
r41   repair rounds in the ECO stage, scan enable buffered         -1.21 ns, 104 misses
r43   chains end at their scan_out ports, trunk cells stay put,    +0.121 ns, TNS 0, 39
      outputs' hold against the latency window                     misses, routed clean
===== ============================================================ ==========================

Sign-off's own extraction of r43 (run t04, ``--only slack,electrical,clocks,antenna``)
passes 44 of 45 slack items. The one left is in the scan shift mode: from ``rst_n``
through the reset tree to ``u_reg.clear_counters``, -0.348 ns against the ports' 10 ns
bound. Electrical has 43 slew and 6 capacitance misses at the slow corner, and 58 ports
whose buffer the repair rounds had taken out; clocks fail only on slew at the typical
corner, 525 ps on one leaf of 14 port registers along the south edge.

3 Final revision
================

The final revision on the same flow did not route (runs r42, r44). Placed on the extraction
estimates, it was short of 2,933 gcell edges between columns 1 and 2; with global placement
back on the layer values, 7 at placement but 839 after the tree and its repairs, at the south
mouth of that channel. Trials on r44's placement (c09a to c09d) found the cause in a hold and
setup pass under the scan shift constraints (498 edges short with it, 55 without), and a
slew aim of 0.20 ns made the tree deeper (up to 6.1 ns).

4 Decision
==========

Commit 0bc9319 takes the changes of r43 with global placement on the layer values, the wide
rule on the root nets only, a slew aim of 0.30 ns, leaves of at most 100 um, each port's
buffer held, and no scan shift pass. The scan shift mode's misses stay listed.
