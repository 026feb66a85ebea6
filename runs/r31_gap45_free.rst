.. ============================================================================
.. r31_gap45_free.rst: the final revision routed with the base's pins
.. ============================================================================

==============================================================
r31 The final revision routed with the base's pins
==============================================================

1 Cause
=======

With its pins copied from the base's floorplan database (run r27), the final revision's
global route asked for 176 gcell edges more than they hold at (2332, 1200) um, the mouth of
the gap between columns 4 and 5 under ``u_ldpc_llr2``. The output region then took the band
east of the decoder and the north half of that gap, and the placer put BCH and frame-control
cells of the final revision (461 of ``u_bch`` and 378 of the top within 100 um of the spot)
into the gap, whose wires all leave through its 50 um mouth. Detailed routing stopped with
one short after 44 minutes and left 1,406 antenna violations from the detours. A trial that
instead kept the output units out of the band in front of column 4 made it worse (run r27t:
250% at the same spot, 1,965 edges short, 1,237 violations when stopped).

2 Fix
=====

Commit 921de6e gives the output region the band east of the decoder alone, which the base
fills to 22.9%, and puts soft blockages over the gap of columns 4/5 between its capture
strips, north and south, as over the east margin.

3 Result
========

============================== ===================== =====================
Figure                         r27 (before)          r31 (after)
============================== ===================== =====================
Placed setup WNS               +0.63 ns              +0.931 ns
Gcell edges short after tree   176 at (2332, 1200)   0; 144% at (510.6,
                                                     1324.8), gap 1/2
Detailed routing               1 short after 44 min  clean after 12.6 min
Antenna (router's check)       1,406                 0
Extracted setup WNS (ECO)      not extracted         -4.038 ns
============================== ===================== =====================

The route of r31 went on to GDS, the clock check (5.50 ns insertion and 1.088 ns skew at
ss, fast passing), the scan shift check (pass) and the whole sign-off of run s03.
