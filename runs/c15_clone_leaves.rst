.. ============================================================================
.. c15_clone_leaves.rst: clock gate clones ahead of leaves, for the gate-level model
.. ============================================================================

==================================================
c15 Clock gate clones ahead of leaves (probe g03)
==================================================

1 Cause
=======

The final revision's ``parity`` run took 759 to 914 s on the routed netlist in the
gate-level check of release 1.2 (s15), against 8 minutes asked for each run
(``runs/g01_gate_speed.rst``). Probe g03 built sign-off's own gate-level model of that
netlist twice, from the flattened netlist that the check of s15 wrote and with its
simulator command: once as it stands, and once with every clock-gate latch whose clock,
enable and test enable are those of an earlier one replaced by an assignment from that
one's gated clock. The flattening folds buffers into the nets they drive, so the 3,146
gates and clones of r84 fall to the 42 gates of the RTL. Both ran ``+test=parity`` (seed 1,
memories from random start 2) for 150,000 clk cycles, on cores of their own with the
machine otherwise idle, and both stopped at the cycle limit after the same two bootstraps
and 10 checks.

=============================================== ============ ==================
Model                                           Latches      Speed (us of model
                                                             time a second)
=============================================== ============ ==================
r84 routed netlist, as sign-off builds it       3,146        9.78
The same with the clones merged                 42           106.8
=============================================== ============ ==================

So the clone latches cost the model about nine tenths of its time, and the rest of the
routed netlist (clock tree, repair and hold buffers) almost nothing. Over the three
netlists measured so far, the wall time for each microsecond of model time grows by 30 to
35 us with each clone: 9.4 ms with 42 latches (g03), about 43 ms with 1,162 clones (s07,
22 to 25 us/s) and about 111 ms with 3,104 (s15, 8.2 to 9.9 us/s). The last two are
sign-off runs beside other jobs, so this is an estimate. The ``parity`` run, 7.52 ms of
model time, then fits in 480 s with at most about 1,700 clones, and in 360 s with about
1,200.

2 Change
========

A gate's registers now get clkbuf_16 leaves of their own (at most 16 registers of that
gate within 70 um), as the free registers do, and the gate is cloned for every group of at
most 3 of its leaves within 150 um. The clone takes the place of the free registers'
middle buffer, and a gated branch is a pair like a free one, with at most 8 clones. The
square inverters of the gated branches are gone. Every clone's clock input and every
register stays behind an even count of inverters (ten to a register).

3 Trials
========

Each trial is the clock stage of the final revision on the placement of r84, judged with
the clock check at the slow corner on estimated wires, and with the global-route slew
probe at the typical corner (register and macro clock pins over 150 ps, and the worst
internal inputs). The clone counts give the speed expected from section 1.

======== ============================= ====== ============ ========== ========== ==========
Trial    Clones                        Count  ss insertion Sinks over Clone      Leaf input
                                              and skew     150 ps, tt clock in,  behind a
                                                           (ns)       tt (ns)    clone, tt
======== ============================= ====== ============ ========== ========== ==========
r84      leaf of 5 registers in 70 um  3,104  3.594, 0.583 0          below 0.15 none
c15a     3 leaves within 120 um        1,397  3.803, 0.650 0          0.28       0.21
c15b     4 leaves within 150 um        1,018  3.915, 0.654 0          0.23       0.27
c15c     4 leaves within 120 um        1,317  (latest branch 4.052 ns at the pads; stopped)
c15d     3 leaves within 150 um        1,220  3.870, 0.563 0          0.23       0.25
c15e     3 leaves within 180 um        1,130  3.918, 0.619 0          0.24       0.30
======== ============================= ====== ============ ========== ========== ==========

c15d was kept: it has the lowest skew, about 1,200 clones (a ``parity`` run of about 360 s
by section 1), and an insertion delay 0.28 ns above r84's on the same estimates. Trial
c13b had the same structure with 3 leaves within 120 um before the branch pads were
rounded down (3.955 ns, 1,411 clones). The later insertion delay is the clone's own: an
sdlclkp_4 that drives three leaf inputs over up to 150 um is about 0.3 ns slower than the
clkbuf_16 middle buffer it stands in for, and the pads delay the free branches to match.
The clock check's cap of 3.6 ns at the slow corner, already missed by r84, is missed by
more; the ``clock_insertion`` item of ``signoff/pending`` gives the figures of the routed
layouts.

4 Layouts
=========

Both revisions were built with the change from the placements of release 1.2 (runs r85
and r86); their figures are in ``runs/runs.csv`` and ``runs/s18_release.rst``.
