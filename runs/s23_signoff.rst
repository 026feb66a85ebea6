.. ============================================================================
.. s23_signoff.rst: layouts r108 and r109 and their sign-offs
.. ============================================================================

===========================================
s23 Layouts r108 and r109 and their sign-off
===========================================

1 Runs
======

Both revisions were built from a clean clone of commit 159f281 with an empty build, six
flow threads each, side by side: runs r108 (base) and r109 (final). Each then took the
slew and load rounds of ``make signoff_eco`` on sign-off's extraction, its own checks
(``check_clock``, ``check_scan``, ``xprop``, ``views``) and the whole sign-off with
``--record``: s23 (base) and s24 (final). The steps of ``make signoff`` were run one by
one, so that the two revisions' rounds and checks could share the machine while only one
whole sign-off ran at a time.

2 Slew and load rounds
======================

Each round reads sign-off's extraction of the routed layout, repairs the pins over or
within 20% of a slew or load limit, routes the touched nets again and writes the ECO
stage's database. The rounds are listed below.

===== ======== ============ =========== ============= ===================================
Round Layout   Pins over    New cells   Nets routed   Note
===== ======== ============ =========== ============= ===================================
1     r109     4 (111 near) 1,489       2,922         setup +0.346 ns, hold +0.105 ns on
                                                      the router's extraction
2     r109     0            0           0             nothing near a limit
1     r108     3 (201 near) 1,972       3,763         setup +0.250 ns, hold +0.134 ns
2     r108     5            106         236
3     r108     2            30          65            ``make signoff_eco`` stops after
                                                      three rounds
4     r108     2            11          26            ``antbuf39023/A`` among them
5     r108     1            19          45            ``antbuf39023/A`` again
6     r108     1            3           5             detour repeater (commit 990b32e)
7     r108     0            0           0             nothing near a limit
===== ======== ============ =========== ============= ===================================

From round 4 on, the pin over the limit was the input of an antenna buffer at the foot of
the channel between columns 2 and 3. Its net ran from a buffer in the band to the buffer
205 um away, but the router led it 2,109 um round the north macro of column 3, up the
east channel and down the west one::

    signoff eco: net40265 routed 2109 um for a box of 205 um, repeater at 2337.0 1871.2

The round repairs on estimated wires, which take the short way, so each round's new
buffer was placed on the short way and its net routed round the macro again. Commit
990b32e gives a load over the slew limit whose net runs over three times its pins' box and
over 800 um a buf_8 at the routed point farthest from every pin of the net. Round 6 ran
with it, and round 7 found no pin over or within 20% of a limit. The clone was brought
from 159f281 to 990b32e, which changes only that script, before round 6.

3 Results
=========

Both sign-offs passed, one at a time with twelve jobs. A first start of s24 was ended by
the machine's memory limit about 20 minutes in, while the base's rounds and a scan shift
check compile ran beside it; it was started again alone. The figures are listed below.

=============================== ==================== ====================
Figure                          s23, base (r108)     s24, final (r109)
=============================== ==================== ====================
Verdict                         SIGNOFF PASS, 30     SIGNOFF PASS, 30
Run time                        3,320 s              3,132 s
Setup slack at ss (func)        +0.360 ns            +0.298 ns
Hold slack at ff                +0.128 ns            +0.102 ns
Worst slew at ss                1.191 ns             1.273 ns
Clock pin slew at tt            119 ps               110 ps
Power (clock network)           189.9 mW (61.1)      188.2 mW (58.1)
Static drop VDD, VSS            1.84%, 1.65%         1.87%, 1.63%
Gate-level check                1,182 s              1,505 s (parity 252 to 301 s)
Clock check at ss               3.861 ns, 0.480 ns   3.927 ns, 0.554 ns
=============================== ==================== ====================

The worst setup paths end at ``u_ldpc.dirty`` (base) and at the equalizer's
``data_left[14]`` (final). The clock check's insertion delay at ss stays over the 3.6 ns
cap on both (``signoff/pending``); every other figure is within its limit.
