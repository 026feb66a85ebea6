.. ============================================================================
.. clock.rst: clock trees of takin_l1d and their measured figures
.. ============================================================================

===========
Clock trees
===========

1 Structure
===========

Both clock ports, ``clk`` and ``axil_clk``, lie on the west edge within 150 um of the
southwest corner. Each port drives one tree, built after placement by ``flow/cts.tcl``.
The ``clk`` tree reaches every register of the core domain, the 42 clock gates and both
clock pins of the ten SRAM macros. The ``axil_clk`` tree reaches the registers of the
AXI4-Lite side of the register unit and its reset synchronizer.

The trees are made of ``sky130_fd_sc_hd__clkbuf_16`` at the root and of
``sky130_fd_sc_hd__clkbuf_8`` and ``clkbuf_16`` below it. A leaf buffer drives at most 30
sinks. Only the root nets carry the wider routing rule, because the band between the
macro rows is short of tracks and the ``clk`` tree holds about 0.57 m of wire.

Five measures set the insertion delay. Each was taken after a run that missed the cap of
3.6 ns at the slow corner or came within 0.1 ns of it.

- Each clock gate is moved to the centre of the registers that it clocks before the tree
  is built. The decoder's gates clock 160 or 240 registers spread over the band and both
  rows of channels. Left beside their enable logic at the top of a channel, their branches
  needed four levels below the gate and set the latency of the whole tree.
- The builder's estimates foretell extraction (the kit's maximum-RC rules). On the layer
  values the tree read 2.7 to 3.0 ns and was 4.95 ns deep once extracted, with stages of
  clkbuf_16 driving 300 to 400 fF (runs r35, r38).
- The builder's skew is bounded at 0.45 ns. Unbounded, it spent 2.1 ns of skew on timing
  (trial c08a), which sign-off's clock and port skew checks fail. Its slew aim at the
  register pins is 0.30 ns at the slow corner; 0.20 ns made the tree up to 6.1 ns deep
  (trial c09b). A leaf cluster spans at most 100 um: one leaf of 14 port registers along
  the south edge gave 525 ps of clock slew at the typical corner (run r43).
- Both corners' libraries are read before the tree, and the builder is told not to hold
  trees back for hold. With the fast corner loaded and no such word, it held the trees back
  by up to 0.6 ns to spare hold buffers (run c02). Hold is repaired after the tree.
- A root buffer stands beside each clock port. The builder had put its root 1.2 mm away,
  with the port's own driver on that wire.
- After the tree is built, each buffer that drives only macro clock pins moves to the
  centre of those pins. The builder had left some of them about 1 mm from the write clock
  pins of column 1.

2 Macro read leaves
===================

A macro gives its read data after the falling edge of ``clk1``, and the wrapper's 33
capture registers (32 data bits and the read flag) take it at the next rising edge. The
skew between ``clk1`` and these registers therefore comes straight out of half a period.
Before the tree is built, one ``sky130_fd_sc_hd__clkbuf_16`` is placed beside the capture
column of each macro and drives ``clk1`` and the 33 registers alone. The buffer and its
net are kept out of the tree builder's and the repair's hands, and the tree treats the
buffer as one sink. The write clock ``clk0`` lies at the other end of the macro, facing
the band, and is an ordinary sink of the tree.

3 Measurement
=============

``scripts/check_clock.tcl`` measures both trees at one corner per run, on estimated wires
before routing and on extracted wires after it (the kit's maximum RC at the slow corner,
nominal at the typical one and minimum at the fast one).

- The arrival at a sink is taken midway between the early and the late arrival of the
  rising edge, so that the 5% derates of the constraints drop out. The arrival at the
  clock port, which holds the source latency of ``axil_clk`` and the port's driver, is
  subtracted.
- The sinks are the clock pins of the flip-flops and both clock pins of every macro. The
  clock gates belong to the tree and are not sinks.
- Insertion delay is the latest sink of a clock and skew the spread between its earliest
  and latest sink. Both are held to the specification's 3.6 ns and 0.7 ns.
- For each macro the skew from ``clk1`` to each capture register is held to 0.7 ns, and
  every capture register must share the leaf net of ``clk1``.

The check fails on any miss. Run with a skew limit of 0.1 ns
(``CLOCK_SKEW_MAX=0.1``), it failed as expected on the ``clk`` skew.

4 Results
=========

The table gives the figures of run c06 after the tree and timing repair, on wires
estimated from the placement. The database is the placement of run r18 (125,318 cells,
20,976 ``clk`` sinks and 135 ``axil_clk`` sinks).

=================================== ========= ========= =========
Figure                              slow      typical   fast
=================================== ========= ========= =========
``clk`` insertion delay (ns)        3.017     1.754     1.218
``clk`` mean insertion delay (ns)   2.918     1.693     1.175
``clk`` skew (ns)                   0.190     0.120     0.089
``axil_clk`` insertion delay (ns)   2.045     1.193     0.830
``axil_clk`` skew (ns)              0.317     0.224     0.178
Worst ``clk1`` to capture skew (ns) -0.009    -0.009    -0.009
=================================== ========= ========= =========

The ``axil_clk`` tree is the wider of the two because its reset synchronizer stands beside
the reset pins in the west channel, far from the register unit under the north pins.

No route of the current placement has closed yet, so no figures on extracted wires are
given (run c06). All figures rest on the SRAM's typical timing view, which serves every
corner, and are estimates to that extent.
