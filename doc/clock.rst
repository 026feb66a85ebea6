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
its skew bounded at 0.45 ns and leaves of at most 30 sinks within 100 um.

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
                                     of 300 um: at most 12 gate clones, or the middle
                                     buffers of the square
Middle         clkbuf_16             at most 6 leaves within 200 um
Leaf           clkbuf_8              at most 30 register or macro clock pins within 100 um
Gate clone     sdlclkp_4             at most 12 registers of one gate within 150 um
Read leaf      clkbuf_16             one per macro, driving ``clk1`` and its 33 capture
                                     registers (section 3)
============== ===================== ====================================================

Each of the 42 clock gates of the design clocks 160 to 240 registers spread over the band
and both rows of channels. A gate is cloned for every group of at most 12 of its registers
within 150 um (1,121 clones in the base revision of trial c11e). A clone is the same cell kind in a
stronger size, with the same enable and test enable, and stands among its registers as
their leaf. The clones are logically the gate: their enables are the gate's nets. A branch
of gate clones has one stage less below it than a branch of free registers, and that
difference is the main part of the skew (section 5).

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
Before the distribution is built, one ``sky130_fd_sc_hd__clkbuf_16`` is placed beside the
capture column of each macro and drives ``clk1`` and the 33 registers alone. The
distribution treats the buffer as one leaf. The write clock ``clk0`` lies at the other end
of the macro, facing the band, and is an ordinary sink.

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
  every capture register must share the leaf net of ``clk1``.

The check fails on any miss. Run with a skew limit of 0.1 ns
(``CLOCK_SKEW_MAX=0.1``), it failed as expected on the ``clk`` skew.

5 Results
=========

The attempts are recorded in ``runs/c11_clock_distribution.rst``. The table gives the tree
builder's tree and the designed distribution at the slow corner.

================================ ============ ============ ========================
Distribution                     Insertion    Skew (ns)    Run
                                 (ns)
================================ ============ ============ ========================
Tree builder, estimated          4.867        0.655        c10
Tree builder, extracted          5.174        0.951        r51
Designed, estimated              4.137        0.962        c11e
Designed, extracted, base        4.089        1.053        r59
Designed, extracted, final       4.640        1.620        r60
================================ ============ ============ ========================

The designed distribution takes 0.7 to 1.0 ns off the insertion delay and still misses the
cap. Two things limit it. The root stands 3.8 to 4.1 mm from the farthest sinks, and at
the slow corner each stage of clkbuf_16 that drives its wire costs 0.5 to 1.0 ns, so eight
stages are needed where seven would fit. The gate clones drive their registers as leaves,
so gated registers come about 0.5 to 0.9 ns before the free ones beside them; a pad buffer
ahead of each gated branch made them the latest instead (trial c11d), and dropping the
middle buffers of the free registers made the gated ones latest too (trial c11f). At the
typical and fast corners both caps are met on the base revision (2.263 ns and 0.600 ns,
1.494 ns and 0.406 ns, run r59); the final revision meets them at the fast corner and its
skew at the typical corner is 0.923 ns (run r60). Sign-off's clock check also finds the
slew at the sinks over 150 ps at the typical corner on 10,929 pins (322 ps, run s06): the
clones drive up to 12 registers behind branches of about 1 mm. Clones of 6 registers
within 100 um, with a buffer at each gated square in place of the pad (trial c11h), read
1,883 sink pins over 150 ps on estimated wires against 17,526 for the release
distribution, at 4.248 ns and 0.923 ns, and are the next step. All figures rest on the SRAM's typical timing view, which serves every corner,
and are estimates to that extent.
