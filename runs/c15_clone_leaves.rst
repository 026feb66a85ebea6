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
c15c     4 leaves within 120 um        1,317  not run      not run    not run    not run
c15d     3 leaves within 150 um        1,220  3.870, 0.563 0          0.23       0.25
c15e     3 leaves within 180 um        1,130  3.918, 0.619 0          0.24       0.30
======== ============================= ====== ============ ========== ========== ==========

Trial c15c was stopped after its clock stage, whose latest branch came at 4.052 ns on the
placement's estimates, later than c15a and c15b. c15d was kept: it has the lowest skew, about 1,200 clones (a ``parity`` run of about 360 s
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

Both revisions were built with the change from the placements of release 1.2, with six
flow threads. The clock check on extracted wires gave the figures below (insertion delay
and skew in ns).

====== ======== ======================== =============== =============== ===============
Run    Revision Commit                   ss              tt              ff
====== ======== ======================== =============== =============== ===============
r83    base     0eb4efc (release 1.2)    3.674, 0.633    2.066, 0.359    1.395, 0.241
r84    final    0eb4efc (release 1.2)    3.630, 0.667    2.049, 0.396    1.383, 0.267
r85    base     9579d1d                  4.013, 0.646    2.247, 0.375    1.498, 0.242
r86    final    9579d1d                  3.920, 0.613    2.205, 0.354    1.484, 0.244
r87    base     4947c82                  3.992, 0.654    2.244, 0.388    1.502, 0.257
r88    final    4947c82                  3.992, 0.633    2.246, 0.382    1.505, 0.253
====== ======== ======================== =============== =============== ===============

The base revision's latest sink on the routed database of r89 (the distribution of r87,
with one more reset repeater) is given below, at ss on extracted wires: arrival at each
stage's output, its delay and input transition in ns, and the wire it drives in um.

================== ========================= ======== ======= ============ ============
Level              Stage                     Out      Step    In slew      Wire
================== ========================= ======== ======= ============ ============
root               clk_root16565             0.421    0.421   0.069        760
spine, 3 pairs     clock_spine_4471 to 4466  1.789    1.368   up to 0.343  up to 1,011
hub, two levels    clock_hub_4463, 4448      2.445    0.656   0.346        78, 64
branch pad         clock_pad_466320792       2.720    0.274   0.149        21
branch pair        clock_branch_4253, 4252   3.091    0.371   0.076        86, 1,057
gate clone         clock_gate_clone_391      3.658    0.567   0.323        9
leaf               clock_leaf_90917554       3.991    0.333   0.220        48
sink               u_ldpc.u_core.g_slot[7]   3.992    0.001   0.109        0
                   .stored[93]
================== ========================= ======== ======= ============ ============

The clone takes 0.567 ns, where a middle buffer takes about 0.35 ns. The clock check's
report gives each level's worst input transition at ss: 0.409 ns at the clones and 0.411
ns at the leaves, over the aim of about 0.30 ns, where the spine, pads, hubs, branches and
middles stay at 0.20 to 0.35 ns. In r85 a clone behind a gated branch of 1,229 um took
0.698 ns. The distribution has 6,036 cells and 147,219 um2 in the base revision, against
5,123 cells and 122,329 um2 for trial c13c with clones as leaves.

Sign-off's preview of r85 (parasitics, slack, clocks, electrical) passed the clock check
(slew at the sinks and port skew) and the electrical check, and failed recovery in the
scan shift mode by 1.003 ns at ss from ``rst_n``: the clock stage's repairs had strung the
wire from the core reset's bypass mux to its tree trunk into about 20 single buffers at
one spot. Commit 4947c82 holds that wire as placement buffered it (r87, r88); the
recovery then passed with +4.754 ns on the final revision. The base revision (r87) then
missed the slew limit at ss by 4 ps on one reset tree input, ``reset_tree_29355/A``,
whose net ran 2,354 um for a box of 685 um round a macro; the ECO stage now gives such a
detoured tree net a repeater for its far load (run r89, section 5 of
``runs/s18_signoff.rst``).
