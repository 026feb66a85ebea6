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

The levels of the ``clk`` distribution are given below, from the root down.

============== ===================== ====================================================
Level          Cell                  Placement
============== ===================== ====================================================
Root           clkbuf_16             beside the ``clk`` port
Spine          clkbuf_16             north in the west channel to the band's middle line,
                                     then east, at most 1.4 mm of wire a stage, to two
                                     branch points at a quarter and three quarters of the
                                     span of the sinks; the east point's stage is split
                                     into buffers of 15 branches
Pads           clkbuf_16             two in a row ahead of each group of 20 branches of
                                     the west point, which is one spine stage nearer the
                                     root
Branch         clkbuf_16             at its branch point, driving the wire to one square
                                     of 300 um: its middle buffers, or one square buffer
Square         clkbuf_16             at the centre of at most 12 gate clones of one
                                     square
Middle         clkbuf_16             at most 6 leaves within 200 um, or the read leaves
                                     of one macro
Leaf           clkbuf_16             at most 16 register clock pins within 70 um, or one
                                     macro's ``clk0`` just outside the macro
Gate clone     sdlclkp_4             at most 5 registers of one gate within 70 um
Read leaf      clkbuf_16             siblings per macro: at most 12 capture registers
                                     each, and one for ``clk1`` beside the pin (section 3)
============== ===================== ====================================================

Each of the 42 clock gates of the design clocks 160 to 240 registers spread over the band
and both rows of channels. A gate is cloned for every group of at most 5 of its registers
within 70 um (3,127 clones in the base revision of trial c12e). A clone is the same cell
kind in a stronger size, with the same enable, and stands among its registers as their
leaf. The clones are logically the gate: their clock and enable are the gate's nets, and
their test enable is the scan enable tree's leaf of their first register. The square
buffer ahead of a square's clones takes the place of the free registers' middle stage.

The leaf sizes come from the slew limit of 150 ps at the typical corner, which sign-off
applies to every register and macro clock pin. The output transition of clkbuf_16 and
sdlclkp_4 depends on their load alone; for about 120 ps a clkbuf_16 drives about 100 fF
and an sdlclkp_4 about 38 fF, which 16 registers within 70 um and 5 within 70 um stay under
with their wires (runs/c12_clock_slew.rst).

Every cell of the distribution is held from the repairs, and joins the placement region in
whose boxes it stands, so that the legalizer leaves it in place. Without that, repair
buffered the spine as a signal net and the legalizer moved its buffers out of the regions,
by up to 500 um (trial c11a).

2 Stage budget
==============

The budget is taken at ``ss_100C_1v60`` from the stage delays of traced paths of the
distribution on the extraction rules' estimates (trials c11c and c11e), not from the
Liberty at a sharp input slew. A clkbuf_16 in a chain that drives 0.7 to 1.4 mm of
minimum-width wire takes 0.5 to 1.0 ns, and a stage that drives a short wire and one input
0.2 to 0.4 ns. The farthest sinks are the clock pins and capture registers of the column 5
macros and the east end of the band, 3.8 to 4.1 mm (Manhattan) from the ``clk`` pin. The
table gives the stages of the latest free register of trial c11e and of ``clk1`` of
``u_ldpc_cn0``, with the late arrival at each stage's output.

=================================== ================ ===================================
Stage                               Latest register  ``u_ldpc_cn0`` ``clk1``
=================================== ================ ===================================
Port and root                       0.386            0.386
Spine, 0.9 mm north                 0.885            0.885
Spine to the west point, 0.7 mm     1.618            1.618
Spine to the east point, 1.35 mm    (pads) 2.483     2.595
Branch                              3.073            3.044
Middle                              3.868            3.443
Leaf or read leaf                   4.340            3.807
=================================== ================ ===================================

The late arrival carries the 5% late derate of the constraints; the clock check takes the
mean of the early and late arrivals. A budget within 3.6 ns needs about seven stages of
0.45 ns below a root of 0.4 ns, where the distribution has eight: the root, three spine
stages or their pads, the branch, the middle buffer and the leaf. The macro pins of column
5, the farthest sinks, are not the latest: their read leaves hang on one middle buffer
each, and they arrive at 3.45 to 3.77 ns.

3 Macro read leaves
===================

A macro gives its read data after the falling edge of ``clk1``, and the wrapper's 33
capture registers (32 data bits and the read flag) take it at the next rising edge. The
skew between ``clk1`` and these registers therefore comes straight out of half a period.
Before the distribution is built, the capture registers of each macro are split south to
north into groups of at most 12, each with a ``sky130_fd_sc_hd__clkbuf_16`` at its centre,
and ``clk1`` gets one more beside its pin, just outside the macro; it stands up to 340 um
from the capture strip. These read leaves are siblings on one net, driven by one middle
buffer of their own, so that no stage lies between ``clk1`` and the capture registers
that the other does not share. One buffer for ``clk1`` and all 33 registers left them at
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

The check fails on any miss. Run with a skew limit of 0.1 ns
(``CLOCK_SKEW_MAX=0.1``), it failed as expected on the ``clk`` skew.

5 Results
=========

The attempts are recorded in ``runs/c11_clock_distribution.rst`` (stages and balance) and
``runs/c12_clock_slew.rst`` (slew at the sinks). The table gives the tree builder's tree
and the designed distribution at the slow corner.

================================ ============ ============ ========================
Distribution                     Insertion    Skew (ns)    Run
                                 (ns)
================================ ============ ============ ========================
Tree builder, estimated          4.867        0.655        c10
Tree builder, extracted          5.174        0.951        r51
Designed, estimated              4.137        0.962        c11e
Designed, extracted, base        4.089        1.053        r59
Designed, extracted, final       4.640        1.620        r60
Slew-sized, estimated            4.809        1.247        c12e
Slew-sized, extracted, base      4.521        1.212        r61
Slew-sized, extracted, final     4.500        1.158        r62
================================ ============ ============ ========================

The release distribution (runs r61 and r62, commit ac428bc) is the slew-sized one of
section 1. It meets sign-off's clock checks on the base revision (run s08): no register or
macro clock pin over 150 ps at the typical corner, where run s06 had 10,929. At the
typical and fast corners both caps are met on both revisions (base 2.505 ns and 0.686 ns,
1.646 ns and 0.458 ns; final 2.518 ns and 0.671 ns, 1.644 ns and 0.436 ns). At the slow
corner it misses both caps, by more than the distribution of run r59: its read leaves are
the latest sinks, since the middle buffer of each macro's read leaves drives a capture
strip of about 400 um and the leaf of ``clk1`` up to 340 um away. Two things limit the
insertion delay. The root stands 3.8 to 4.1 mm from the farthest sinks, and at the slow
corner each stage of clkbuf_16 that drives its wire costs 0.5 to 1.0 ns, so eight stages
are needed where seven would fit. The skew comes from the read leaves and from the gated
registers, whose clones drive their registers as leaves (trials c11d and c11f). The
smaller leaves and clones cost area and power: 3,127 clones in place of 1,224 and 985
leaves of clkbuf_16 in place of 529 of clkbuf_8 (base, runs r61 and r59), with about 81,000 um2
more cell area in all, and sign-off's
power estimate of the base rose from 155.3 mW (s06) to 188.3 mW (s08). All figures rest on
the SRAM's typical timing view, which serves every corner, and are estimates to that
extent.
