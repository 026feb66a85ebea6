.. ============================================================================
.. clock.rst: clock distribution of takin_l1d and its measured figures
.. ============================================================================

====================
Clock distribution
====================

1 Structure
===========

Both clock ports, ``clk`` and ``axil_clk``, lie on the west edge within 150 um of the
southwest corner, and each drives a root buffer (``sky130_fd_sc_hd__clkbuf_16``) beside its
port. The ``clk`` distribution reaches every register of the core domain, the clock gates
and both clock pins of the ten SRAM macros, 21,032 sinks in all. It is designed and placed
by ``flow/clock_trunk.tcl`` from the floorplan's geometry, found by query; the tree builder
makes none of it. The ``axil_clk`` tree reaches the 135 registers of the register
interface's AXI4-Lite side and its reset synchronizer, and the tree builder makes it with
its skew bounded at 0.45 ns, a slew aim of 0.20 ns at the slow corner and leaves of at
most 16 sinks within 70 um.

The levels of the ``clk`` distribution are given below, from the root down. A pair is a
clkinv_8 beside the clkinv_16 that drives the wire, so that the pair inverts nothing and
loads the net ahead of it lightly.

============== ===================== ====================================================
Level          Cell                  Placement
============== ===================== ====================================================
Root           clkbuf_16             beside the ``clk`` port
Spine          pairs of clkinv_8 and north in the west channel to the band's middle line,
               clkinv_16             then east, at most 1,000 um of wire a stage, to two
                                     branch points at a quarter and three quarters of the
                                     span of the sinks
Pad pair       clkinv_8, clkinv_16   one pair ahead of the west point's hub, which is one
                                     spine stage nearer the root
Hub            clkinv_16             two levels at each branch point, at most 6 loads each
Branch pads    clkbuf_16             ahead of each branch that reaches its latest sink
                                     early, added one at a time in rounds while the branch
                                     still leads the first round's latest branch by 0.28
                                     ns or more, timed at the slow corner on the
                                     placement's estimates after each round
Branch         pair                  for free registers, for gate clones and for each
                                     macro's read leaves, driving the wire to one square of
                                     300 um: at most 6 middles, or at most 8 clones within
                                     200 fF of estimated load with the wire from the branch
                                     point
Middle         clkbuf_16             at most 6 leaves within 200 um
Leaf pads      clkbuf_16             ahead of each leaf that leads the latest sink by
                                     more than 0.40 ns, one for each 0.28 ns past that,
                                     rounded up, timed at the slow corner on the
                                     placement's estimates after the branch pads
Gate clone     sdlclkp_4             in the place of a middle buffer for gated registers:
                                     at most 3 leaves of one gate within 40 fF of
                                     estimated load, gathered nearest first
Leaf           clkbuf_16             at most 16 register clock pins within 70 um, all free
                                     or all of one gate, or one macro's ``clk0`` just
                                     outside the macro
Read leaf      clkbuf_16             siblings per macro: at most 12 capture registers
                                     each, and one for ``clk1`` beside the pin (section 3)
============== ===================== ====================================================

Every sink (register, clock gate and clone, and both clock pins of every macro) is behind
ten inverters, which the clock check counts on the database. Each of the 42 clock gates of
the design clocks 160 to 240 registers spread over the band and both rows of channels. A
gate's registers get leaves of their own, and the gate is cloned for every group of at most
3 of its leaves within 40 fF of estimated load (about 1,200 clones). The estimate counts
7.5 fF for each leaf input (4.0 fF for each clone input on a branch) and 0.156 fF per um
of the half perimeter of the group and its driver. A clone is the same cell kind in a
stronger size, with the same enable, and stands among its leaves in the place of the free
registers' middle buffer, so every sink below a branch point has the same count of stages.
The clones are logically the gate: their clock is the gate's net, their enable is the
gate's signal (the repair buffers it for about 900 of them), and their test enable is the
scan enable tree's leaf of the first register behind them. The 42 gates themselves keep
their own test enable net, whose tree leaf can stand up to 1 mm away.

Up to release 1.2 each clone was the leaf of at most 5 registers within 70 um (3,104
clones in the final revision). Sign-off's gate-level model spent about nine tenths of its
time in those latches, so that the final revision's ``parity`` run took up to 914 s
(``runs/c15_clone_leaves.rst``). Clones ahead of leaves cut the clones to about a third,
for 0.32 to 0.36 ns more insertion delay at the slow corner on extracted wires (runs r87
and r88 against r83 and r84): an sdlclkp_4 that drives three leaf inputs is slower than
the clkbuf_16 middle buffer it stands in for. An sdlclkp_4 has about three times the drive
resistance of a clkbuf_16, so its step follows its output wire, and the load bounds on
clones and gated branches hold that wire and the clones' input edge short
(``runs/c16_clone_load.rst``). The stage tables of section 2 are those of trial c13c,
before clones stood ahead of leaves; those of r87 are in ``runs/c15_clone_leaves.rst``.

The leaf sizes come from the slew limit of 150 ps at the typical corner, which sign-off
applies to every register and macro clock pin. The output transition of clkbuf_16 and
sdlclkp_4 depends on their load alone; for about 120 ps a clkbuf_16 drives about 100 fF
and an sdlclkp_4 about 38 fF, which 16 registers within 70 um and 5 within 70 um stay under
with their wires (runs/c12_clock_slew.rst). A clone now drives leaf inputs (7.5 fF each) and
no register pin.

Every cell of the distribution is held from the repairs, and joins the placement region in
whose boxes it stands, so that the legalizer leaves it in place. Without that, repair
buffered the spine as a signal net and the legalizer moved its buffers out of the regions,
by up to 500 um (trial c11a).

2 Stage budget
==============

At ``ss_100C_1v60`` a chain of clkbuf_16 cost 0.5 to 0.7 ns per mm, and a stage fed by
an overloaded stage paid for its slow input edge: in the release distribution (run r61)
one spine input had a 1.09 ns edge and a middle buffer took 0.80 ns. A clkinv_16 takes
0.29 to 0.31 ns into 230 fF (about 1 mm of minimum-width met4 and the next input) at 0.22
ns of input slew, with an output edge of 0.23 to 0.25 ns, so the spine of pairs costs about
0.3 ns per mm. Every internal input of the distribution is held to about 0.30 ns at the
slow corner, and the loads and wire lengths of the table in section 1 follow from that.
The budget for the farthest sink is the root at 0.4 ns, the trunk to its hub at 1.2 to 1.7
ns, and about 0.23 to 0.36 ns for each level below it, about 3.0 to 3.5 ns in all.

The stages of the latest and the earliest sink of trial c13c (the clock stage on the
placement of run r61, estimated wires) are given below, with the late arrival at each
stage's output, its delay and its input slew, in ns.

========================= ===================== ========================= ===================
Stage                     Cell                  Latest sink               Earliest sink
========================= ===================== ========================= ===================
Root                      clkbuf_16             0.369                     0.369
Spine pair 1              clkinv_8, clkinv_16   0.792 (in 0.257)          0.792
Spine pair 2              clkinv_8, clkinv_16   1.215, 996 um             1.215, 78 um
Spine pair 3 or pad pair  clkinv_8, clkinv_16   1.698 (in 0.320)          1.604 (pad pair)
Hub, two levels           clkinv_16             2.055, 2.383              1.802, 1.944
Branch pad                clkbuf_16             2.724                     2.210
Branch                    clkinv_16             2.954, 828 um             2.438, 665 um
Square                    clkinv_16             3.180                     2.671
Gate clone                sdlclkp_4             3.535                     2.974
========================= ===================== ========================= ===================

The latest sink is ``u_ldpc.u_core.g_b_slot[0].stored[206]`` at the east point and the
earliest ``u_ldpc.u_core.u_hold.g_word[7].stored[50]`` at the west point. By class, free
registers arrive at 3.045 to 3.523 ns, read leaves at 3.098 to 3.344 ns and gated registers
at 2.974 to 3.536 ns. The worst internal input transitions per level are given below, in ns
at the slow corner; five levels stand 10 to 35 ps over the 0.30 ns aim (the 996 um spine
stage, middles behind a branch of six, and read leaves at the end of a 1 mm branch).

============ ======================== ========================
Level        Release tree (r61)       Trial c13c
============ ======================== ========================
Root         0.065                    0.067
Spine        1.091                    0.320
Pad          in the spine             0.311
Hub          none                     0.290
Branch       0.351                    0.309
Middle       0.748                    0.335
Gate clone   0.235                    0.168
Leaf         0.200                    0.307
============ ======================== ========================

The pairs do not keep the duty cycle exact. At the slow corner the high phase at the
sinks is 6.655 to 6.831 ns of the 6.667 ns half period, and at the macros' ``clk1`` pins
6.793 to 6.831 ns, 126 to 164 ps long; the release tree had 6.295 to 6.475 ns there. A
longer high phase at ``clk1`` takes its excess from the half period between the read and
its capture, which has 5.4 ns of budget and uses little of it (section 3). At the typical
corner the high phase is 6.681 to 6.772 ns and at the fast corner 6.696 to 6.762 ns.

3 Macro read leaves
===================

A macro gives its read data after the falling edge of ``clk1``, and the wrapper's 33
capture registers (32 data bits and the read flag) take it at the next rising edge. The
skew between ``clk1`` and these registers therefore comes straight out of half a period.
Before the distribution is built, the capture registers of each macro are split south to
north into groups of at most 12, each with a ``sky130_fd_sc_hd__clkbuf_16`` at its centre,
and ``clk1`` gets one more beside its pin, just outside the macro; it stands up to 340 um
from the capture strip. These read leaves are siblings on one net, driven by a branch pair
of their own, so that no stage lies between ``clk1`` and the capture registers that the
other does not share. Under one middle buffer of their own they were a stage deeper than
every other sink and the latest of all (trial c12e). One buffer for ``clk1`` and all 33 registers left them at
0.20 to 0.27 ns of slew at the typical corner (run s06). The write clock ``clk0`` lies at
the other end of the macro, facing the band, and has a leaf of its own just outside the
macro.

4 Measurement
=============

``scripts/check_clock.tcl`` measures both trees at one corner per run, on estimated wires
before routing and on extracted wires after it (the kit's maximum RC at the slow corner,
nominal at the typical one and minimum at the fast one).

- The arrival at a sink is taken midway between the early and the late arrival of the
  rising edge, so that the 5% derates of the constraints drop out. The arrival at the
  clock port, which holds the source latency of ``axil_clk`` and the port's driver, is
  subtracted.
- The sinks are the clock pins of the flip-flops and both clock pins of every macro. The
  clock gates and their clones belong to the distribution and are not sinks.
- Insertion delay is the latest sink of a clock and skew the spread between its earliest
  and latest sink. Both are held to the specification's 3.6 ns and 0.7 ns.
- For each macro the skew from ``clk1`` to each capture register is held to 0.7 ns, and
  the leaf of every capture register and the leaf of ``clk1`` must be driven from one net.
  On a copy of a tree database with one capture register moved to an ordinary leaf, this
  rule failed as expected (runs/c12_clock_slew.rst).

- The distribution of ``clk`` is walked from the port through every cell with one signal
  input and every clock gate. A sink or a clock gate behind an odd count of inverters
  fails, and so does a walk that reaches another count of sinks than the timer's clock
  pins. The report gives the cells, area and worst input transition of each level, the
  stages of the latest and the earliest sink, and the high phase at the sinks and at each
  ``clk1`` pin.

The check fails on any miss. Run with a skew limit of 0.1 ns
(``CLOCK_SKEW_MAX=0.1``), it failed as expected on the ``clk`` skew. On a copy of the
database of trial c13c with one register behind an added clkinv_1, and on one with a
bufinv_8 in its place, the parity rule failed as expected (``doc/design_review.rst``
section 5).

5 Results
=========

The attempts are recorded in ``runs/c11_clock_distribution.rst`` (stages and balance),
``runs/c12_clock_slew.rst`` (slew at the sinks) and ``runs/c13_inverting_trunk.rst``
(inverter pairs). The table gives the tree builder's tree and the designed distributions
at the slow corner.

================================ ============ ============ ========================
Distribution                     Insertion    Skew (ns)    Run
                                 (ns)
================================ ============ ============ ========================
Tree builder, estimated          4.867        0.655        c10
Tree builder, extracted          5.174        0.951        r51
Designed, extracted, base        4.089        1.053        r59
Slew-sized, estimated            4.809        1.247        c12e
Slew-sized, extracted, base      4.521        1.212        r61
Slew-sized, extracted, final     4.500        1.158        r62
Inverting, estimated             3.536        0.562        c13c
Inverting, extracted, base       3.691        0.606        r67
Inverting, extracted, final      3.559        0.598        r68
Inverting, extracted, base       3.640        0.605        r71
Inverting, extracted, final      3.666        0.665        r72
Inverting, extracted, base       3.674        0.633        r83
Inverting, extracted, final      3.630        0.667        r84
Whole pad steps, extracted, base 3.578        0.697        c14b
Whole pad steps, extracted,      3.563        0.662        c14b
final
Clones ahead of leaves, base     3.992        0.654        r89
Clones ahead of leaves, final    3.992        0.633        r88
Port repairs, base               3.989        0.807        r98
Port repairs, final              3.890        0.725        r99
Leaf pads, base                  3.971        0.603        r104
Leaf pads, final                 4.026        0.655        r105
Leaf pads and slew round, final  4.030        0.659        r107
Clones bounded by load, base     3.861        0.480        r108
Clones bounded by load, final    3.927        0.554        r109
================================ ============ ============ ========================

The distribution of release 1.2 (runs r83 and r84, commit 0eb4efc) is the inverting one of
section 1. Its placement differs from that of release 1.1 only by the reset and scan enable
trees' clusters (``runs/r69_tree_channels.rst``), and its routes by the met4 kept out of
two macro strips (``runs/r73_strip_antenna.rst``). The clock check's figures on extracted
wires are given below, as insertion delay and skew in ns.

=========== ==================== ==================== ==================== ====================
Corner      Base, r67 (1.1)      Final, r68 (1.1)     Base, r83 (1.2)      Final, r84 (1.2)
=========== ==================== ==================== ==================== ====================
Slow        3.691, 0.606         3.559, 0.598         3.674, 0.633         3.630, 0.667
Typical     2.102, 0.381         2.015, 0.366         2.066, 0.359         2.049, 0.396
Fast        1.418, 0.259         1.365, 0.247         1.395, 0.241         1.383, 0.267
=========== ==================== ==================== ==================== ====================

Both revisions of release 1.2 meet the skew cap at every corner and the insertion cap at
the typical and fast corners. Both miss the insertion cap at the slow corner, by 74 ps on
the base and 30 ps on the final revision. The cause is the pad rule of section 1: a branch
with a lead of 0.8 pad steps (0.224 ns) gets a pad of about 0.355 ns and passes the latest
branch, and the latest sinks of r72, r83 and r84 lie behind such pads. Timing the pads on global-route
estimates alone did not change that (trial c14a). Whole steps of 0.36 ns met both caps at
every corner on both revisions (trial c14b, not committed), but left the base 3 ps of skew
margin at the slow corner (``runs/c14_branch_pads.rst``). A finer step for the remainder
is the next step; no clock buffer of the library takes under 0.26 ns at ss into a branch's
input, so it would come from pads on the early middles below a branch or a clock delay
cell. The read of ``clk1`` and its capture registers stays within
0.109 ns of skew at the slow corner on both. All figures rest on the SRAM's typical timing
view, which serves every corner, and are estimates to that extent.

The layouts of runs r104 and r107 carry the port repairs (r107 is the final revision's r105
after two slew and load rounds on sign-off's extraction, ``runs/s20_signoff.rst``), whose register
files in the decoder core sit behind gate clones. Without leaf pads, whole leaves of them
came 0.7 to 0.8 ns before the latest sink at the slow corner (runs r98 and r99, skew 0.807
and 0.725 ns), since a branch pad times a branch by its latest sink only. The leaf pads of
section 1 brought the skew back under the cap (``runs/r98_leaf_pads.rst``):

=========== ==================== ====================
Corner      Base, r104           Final, r107
=========== ==================== ====================
Slow        3.971, 0.603         4.030, 0.659
Typical     2.224, 0.353         2.272, 0.398
Fast        1.497, 0.240         1.514, 0.257
=========== ==================== ====================

The layouts of runs r108 and r109 (commit 159f281, after the slew and load rounds on
sign-off's extraction) bound each clone and each gated branch by its estimated load and add
branch pads in rounds (section 1, ``runs/c16_clone_load.rst``):

=========== ==================== ====================
Corner      Base, r108           Final, r109
=========== ==================== ====================
Slow        3.861, 0.480         3.927, 0.554
Typical     2.189, 0.313         2.236, 0.361
Fast        1.473, 0.208         1.498, 0.238
=========== ==================== ====================

Both revisions meet the skew cap at every corner and the insertion cap at the typical and
fast corners, and miss it at the slow corner by 0.26 ns (base) and 0.33 ns (final). Root,
spine and hubs take about 2.45 ns at ss before any branch, and the clone of the latest sink
still takes about 0.65 ns behind a branch wire of about 1.1 mm. Splitting the gated branches
further loaded the hubs and made the latest sink later (trial c16c).
