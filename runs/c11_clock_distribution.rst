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
c11f  c11e without middles: a branch drives at most 6 leaves     see below
===== ========================================================== =========== ========= =======

In c11b the gated registers came 1.5 ns after the free ones: a branch drove 24 clones
(0.65 ns), each clone four leaves across its square (0.64 ns), and each leaf behind the
clone's slow edge took 0.64 ns. Clones that drive their registers directly (c11c) took
0.34 ns. In c11c and c11e the latest sinks are free registers on the west point's longest
branches, about 1 mm, where a middle buffer behind the branch took 0.69 to 0.79 ns.

3 Result
========

To be completed with the routed runs.
