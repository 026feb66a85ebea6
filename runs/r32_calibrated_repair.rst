.. ============================================================================
.. r32_calibrated_repair.rst: repairs against the extracted wire load
.. ============================================================================

=================================================
r32 Repairs against the extracted wire load
=================================================

1 Cause
=======

The estimates of placement and the tree take met2 to met4 from the LEF, about 0.08 fF/um,
where extraction finds 0.22 fF/um (runs c07c and f08). Every repair before routing works
against a third of the real load: the base's sign-off reads setup -5.56 ns and 9,732 pins
over the slew limit (run s02), the final revision's -3.99 ns and 9,796 (run s03). The paths
are chains of small cells driving long wires, such as an ``inv_2`` with 630 fF and a 4.5 ns
slew.

2 Trials
========

The trials ran on branch ``forecast``; none of them is in the committed flow.

===== ========================================== ==============================================
Run   Estimate                                   Result
===== ========================================== ==============================================
r28   kit's extraction rules from placement on   -12.57 ns at placement: the core reset through
                                                 about 60 single buffers; tree 5.08 to 5.81 ns
r30   extraction rules after the tree            -4.35 ns after the tree, -19.25 ns after
                                                 repair: the resets chained again
p01   probe on r25's placed tree, 0.23 fF/um     2,860 buffers; 10 slew or load misses left;
                                                 -2.59 ns (estimate); the rules gave -56 ns
r32   0.23 fF/um on met1 to met4 after the tree  base: -0.161 ns after repair; routed clean in
                                                 9.7 min; extracted -0.697 ns, 200 misses
r33   same, final revision                       -4.87 ns after repair from a 62-buffer reset
                                                 chain; 1,526 gcell edges short near (27.6,
                                                 662.4) um; 528 router violations after 65 min
r34   r32 with reset trunks held from repair     -3.07 ns: a new chain on the synchronizer's
                                                 own net
===== ========================================== ==============================================

Run r29 stopped in the tree builder: with ``-max_skew`` it times the fast corner, whose
libraries are read after the tree, and stopped on a cell without a fast-corner view. The ECO
round of r32 with setup, slew and load repair (995 cells, 880 nets routed again) left 297
shorts after 21 minutes.

3 Decision
==========

Repairs after the tree against 0.23 fF/um take the base from -5.56 ns to -0.70 ns on
extracted wires and from about 9,700 slew misses to 200, so they are the next step of
closure. They are not in the committed flow yet, because repair turns each long reset net
into a chain of single buffers whichever trunk it is given, which cost the final revision
4.9 ns of recovery and crowded the southwest corner so that it did not route (run r33).
The reset distribution needs a tree of its own, built as a clock tree is, before the
calibrated repairs can go in.
