.. ============================================================================
.. c11_clock_distribution.rst: designed clock distribution of clk
.. ============================================================================

============================================
c11 Designed clock distribution of ``clk``
============================================

1 Cause
=======

The tree builder balances every sink of ``clk`` to the latest one. On the placement of run
f10c its tree read 4.867 ns of insertion and 0.655 ns of skew at the slow corner on
estimated wires, and its earliest sink, a bootstrap register 1.2 mm from the root, came at
4.21 ns. A traced path shows why: a binary tree of ten levels, four of them single
clkbuf_16 stages at one spot that only add delay (0.21 ns each), behind a root whose first
two levels sit 1.4 mm from the port.

.. code-block:: text

   clk_root13196       clkbuf_16 (     3,   136) fanout    2 arrival 0.557
   clkbuf_1_0_0        clkbuf_16 (   570,   938) fanout    1 arrival 1.061
   clkbuf_2_0_0        clkbuf_16 (   570,   944) fanout    2 arrival 1.462
   clkbuf_3_0_0        clkbuf_16 (   393,  1023) fanout    5 arrival 2.100
   clkbuf_4_4_0        clkbuf_16 (   155,  1023) fanout    1 arrival 2.490
   clkbuf_5_4_0        clkbuf_16 (   118,  1023) fanout    1 arrival 2.704
   clkbuf_6_4_0        clkbuf_16 (   127,  1023) fanout    1 arrival 2.911
   clkbuf_7_6_0        clkbuf_16 (   137,  1023) fanout    1 arrival 3.120

Routed and extracted, the builder's tree of the base revision on this floorplan reads
5.174 ns and 0.951 ns at the slow corner (run r51), and passes at the typical and fast
corners (2.820 and 1.818 ns).

2 Attempts
==========

Each attempt ran the clock-tree stage on the base placement of f10c (c11a) or f12 (c11b to
c11f) and the clock check on its database, with wires estimated from the extraction rules.
The stage delays below are read from traced paths at the slow corner.

===== ========================================================== =========== ========= =======
Run   Distribution                                               Insertion   Skew      Typical
                                                                 (ns)        (ns)      skew
===== ========================================================== =========== ========= =======
c10   tree builder (f10c)                                        4.867       0.655     n/a
c11a  own leaves, middle level and taps per zone, trunk with     9.901       6.545     3.788
      pads; gates cloned per zone; repair buffered the trunk
      and the legalizer moved its cells out of the regions
c11b  squares of 300 um, one clone per gate and square driving   4.983       1.725     1.059
      leaves of its own; spine of four stages; trunk held from
      repair, cells joined to the region they stand in
c11c  clones drive at most 12 registers within 150 um; spine of  4.250       0.946     0.658
      three stages, the east point split into buffers of 15
c11d  c11c with clkbuf_16 leaves, middles of 6 within 200 um and 4.467       0.899     0.666
      a pad ahead of each gated branch
c11e  c11c with middles of 6 within 200 um                       4.137       0.962     0.639
c11f  c11e without middles: a branch drives at most 6 leaves     4.309       0.932     0.706
===== ========================================================== =========== ========= =======

In c11b the gated registers came 1.5 ns after the free ones: a branch drove 24 clones
(0.65 ns), each clone four leaves across its square (0.64 ns), and each leaf behind the
clone's slow edge took 0.64 ns. Clones that drive their registers directly (c11c) took
0.34 ns. In c11c and c11e the latest sinks are free registers on the west point's longest
branches, about 1 mm, where a middle buffer behind the branch took 0.69 to 0.79 ns.

In c11f the gated registers came last again (4.309 ns): without the middle level a branch
of free leaves drove up to six of them, while the clones of a gated branch still had their
branches of 12.

3 Result
========

c11e is kept. The base revision routed with it (run r55, commit b673127 with the working
tree's distribution): 0 router violations, setup +0.068 ns and hold +0.010 ns after the
repair rounds. On extracted wires the clock check gives the figures below, against the
tree builder's tree of run r51 on the same floorplan.

======== ======================== ========================
Corner   Tree builder (r51)       Designed (r55)
======== ======================== ========================
slow     5.174 ns, skew 0.951 ns  3.945 ns, skew 1.044 ns
typical  2.820 ns, skew 0.496 ns  2.179 ns, skew 0.589 ns
fast     1.818 ns, skew 0.283 ns  1.443 ns, skew 0.400 ns
======== ======================== ========================

The distribution takes 1.23 ns off the insertion delay at the slow corner and meets both
caps at the typical and fast corners. At the slow corner it misses the insertion cap by
0.35 ns and the skew cap by 0.34 ns. The skew comes from the gate clones: a clone drives
its registers as their leaf, so its registers lack the middle stage of the free ones, and
the clones' own delay varies with their 1 to 12 loads (0.34 to 0.99 ns in the traced
paths). Balancing them with a pad (c11d) or by dropping the middle stage of the free
registers (c11f) moved the latest sink to the gated side without a lower insertion
delay. What limits the insertion delay is the stage count: eight stages of 0.4 to 1.0 ns
at the slow corner from a root 3.8 to 4.1 mm from the farthest sinks.
