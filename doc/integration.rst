.. ============================================================================
.. integration.rst: hand-off views and integration data of the block
.. ============================================================================

=====================
Takin-L1D integration
=====================

1 Block
=======

Takin-L1D is a hard block of 2835.6 x 1890.4 um in sky130hd, with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. It has one instance in the
demodulator, between the front end (west), the FFT engine (south) and the demodulator
controller (north). It runs from ``clk`` at 75 MHz and ``axil_clk`` at 37.5 MHz, on one
supply pair, ``VDD`` and ``VSS``. The base and the final revision share this outline, its
pins and its power grid (section 11).

The figures in this datasheet come from run r53, the routed base revision at commit
b673127, unless a table names another run.

2 Hand-off views
================

``make views`` writes the views of one revision (``REVISION``) into ``handoff/`` of its
build folder, from the routed database of the final stage (``final/final.odb``), and
``make views_all`` does so for both revisions. Each timing model is written in a session
of its own that loads only its corner's libraries, because with several corners loaded
the fast model takes the slow corner's delays. The models are written from a copy of the
functional constraints without ``set_driving_cell``, with the clock tree built and clocks
propagated. The SRAM macro has a typical view only, which serves every corner.

The views and their sources are listed below.

=============================== ============================================ ============================
View                            Made from                                    Parasitics
=============================== ============================================ ============================
``takin_l1d.gds``               the final stage's GDS: the routed DEF with   none
                                the cell and SRAM layouts merged in
``takin_l1d.lef``               abstract of the routed database              none
``takin_l1d.v``                 netlist without supply pins, no fill or taps none
``takin_l1d_pg.v``              netlist with supply pins, no fill or taps    none
``takin_l1d_ss_100C_1v60.lib``  timing model at ``ss_100C_1v60``             extracted, maximum RC
``takin_l1d_tt_025C_1v80.lib``  timing model at ``tt_025C_1v80``             extracted, nominal RC
``takin_l1d_ff_n40C_1v95.lib``  timing model at ``ff_n40C_1v95``             extracted, minimum RC
``takin_l1d_CORNER.spef``       extraction of each of the three corners      the corner's kit rules
``takin_l1d_func.sdc``          functional mode constraints                  none
``takin_l1d_scan_shift.sdc``    scan shift mode constraints                  none
=============================== ============================================ ============================

The contents of the views of run r53 are given below.

=============================== ===========================================================================
View                            Contents
=============================== ===========================================================================
LEF                             one ``CLASS BLOCK`` macro of 2835.6 x 1890.4 um with 286 pins: 284 signal
                                pins, 254 of them with antenna values (the 30 unread inputs have none),
                                and the ``VDD`` and ``VSS`` straps on met5. Obstructions cover the whole
                                block on the wells, li1 and met1 to met4, and there is none on met5.
Liberty, each corner            one cell, ``takin_l1d``, with 284 pins: 117 setup and 115 hold checks on
                                inputs, 133 outputs with clock-to-output arcs, and on each clock its
                                minimum and maximum clock tree path, minimum period and pulse width
Netlists                        107,000 instances, the ten macros among them. The supply netlist joins
                                every cell's supply pins and the macros' ``vccd1`` and ``vssd1`` to ``VDD``
                                and ``VSS``.
SPEF, each corner               108,464 nets
=============================== ===========================================================================

The 32 inputs without arcs are ``test_mode`` and ``scan_en``, which the functional mode
holds at 0, and the 30 inputs that no register reads (12 bits of ``fft_cell``, ``smp_i``
and ``smp_q``, and ``s_axil_wdata[31:16]`` with ``s_axil_wstrb[3:2]``). The scan shift
mode has no timing model.

The model of ``tt_025C_1v80`` of run r53 was also written from copies of the constraints
with the driving cell, without the source latency of ``axil_clk`` and without the
derates. The first two gave the same file, so neither enters the arcs, and the chip must
add the lag of its clock unit itself. The derates enter the setup and hold checks and the
minimum period, and not the clock tree paths or the clock-to-output arcs.

The sizes and the wall times of run r53, on 4 threads, are given below. All of
``make views`` took 113 s, the GDS copy included, and at most 1.4 GB of memory.

=================================== ============= ==============
Step                                Wall time     Size
=================================== ============= ==============
GDS copy                            not timed     192 MB
Abstract and both netlists          2 s           0.13, 20, 26 MB
``ss_100C_1v60`` model and SPEF     32 s          0.61, 238 MB
``tt_025C_1v80`` model and SPEF     33 s          0.70, 232 MB
``ff_n40C_1v95`` model and SPEF     33 s          0.71, 223 MB
=================================== ============= ==============

3 Pins
======

The pins stand on the edges given below, as read from the routed DEF of run r53. Ranges
on the west edge count from the south edge, and those on the north and south edges from
the west edge. No pin stands on the east edge.

======================================================== ====== ======== ================== ==========
Pins                                                     Count  Edge     Range (um)         Layers
======================================================== ====== ======== ================== ==========
``clk``, ``axil_clk``                                    2      west     138.23 to 139.89   met3
``rst_n``, ``axil_rst_n``, ``test_mode``, ``scan_*``     36     west     251.11 to 299.01   met3
``smp_*``                                                26     west     1092.95 to 1127.25 met3
``tim_*``                                                33     west     1128.31 to 1172.13 met3
``m_axis_*``                                             38     north    457.40 to 485.14   met2, met4
``s_axil_*``                                             98     north    495.12 to 574.69   met2, met4
``fft_*`` inputs                                         46     south    457.40 to 498.94   met2
``fft_req``, ``fft_req_symbol[3:0]``                     5      south    499.72 to 503.54   met2
``VDD``, ``VSS``                                         2      west to  section 9          met5
                                                                east
======================================================== ====== ======== ================== ==========

The clocks, resets, test and scan pins lie within 300 um of the southwest corner.

4 Port timing
=============

4.1 Clocks
----------

The clocks of the functional mode are given below.

============ ========== ====================================================================
Clock        Period     Relation
============ ========== ====================================================================
``clk``      13.333 ns  75 MHz, from the chip clock unit
``axil_clk`` 26.666 ns  ``clk`` divided by two in the clock unit, rising 0.2 to 0.7 ns after
                        the coinciding rising edge of ``clk`` at the block pins
============ ========== ====================================================================

The lag of ``axil_clk`` is source latency in the constraints (0.2 ns early, 0.7 ns late),
and the two clocks are timed together. A lag outside that window is not covered by the
sign-off. Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns. Cells and nets carry
derates of 5%, early and late, and the SRAM's own arcs 10%.

4.2 Budgets
-----------

The input and output delays are what the chip may spend outside the block. They count
from the mean clock arrival at the block's port registers, not from the clock pin.
Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF.
The budgets of the functional mode are given below.

=============================================== ============ =============== ===============
Ports                                           Clock        Input delay     Output delay
=============================================== ============ =============== ===============
``smp_valid``, ``smp_i``, ``smp_q``             ``clk``      0.0 to 6.7 ns
``smp_ready``, ``tim_*``                        ``clk``                      0.0 to 7.3 ns
``fft_*`` inputs                                ``clk``      0.0 to 5.3 ns
``fft_req``, ``fft_req_symbol``                 ``clk``                      0.0 to 5.3 ns
``m_axis_tready``                               ``clk``      0.0 to 6.0 ns
``m_axis_*`` outputs                            ``clk``                      0.0 to 6.0 ns
``s_axil_*``                                    ``axil_clk`` 0.0 to 12.0 ns  0.0 to 12.0 ns
``scan_in[15:1]``, ``scan_out[15:1]``           ``clk``      0.0 to 10.0 ns  0.0 to 10.0 ns
``scan_in[0]``, ``scan_out[0]``                 ``axil_clk`` 0.0 to 10.0 ns  0.0 to 10.0 ns
``scan_en``                                     both         0.0 to 10.0 ns
=============================================== ============ =============== ===============

``rst_n`` and ``axil_rst_n`` are asynchronous. Each arrives at the ideal edge of its own
clock, and its wire to the synchronizer is bounded to 5.0 ns without clock latency. Hold
does not apply to them. In the functional mode ``test_mode`` and ``scan_en`` are held at
0. In the scan shift mode both clocks have a period of 40 ns, ``test_mode`` and
``scan_en`` are held at 1, and every port has a budget of 0.0 to 10.0 ns.

5 Clock insertion delay
=======================

The clock latency of the Liberty models is their clock tree path from each clock pin to
the block's registers. The chip balances ``clk`` at the block pin with the latency of the
views and delivers ``axil_clk`` to its pin 0.2 to 0.7 ns after ``clk`` at every corner
(section 4.1). The ``axil_clk`` latency of the views is not balanced on its own. The
latencies for a rising clock at the smallest input transition of the tables, from the
views of runs r108 (base) and r109 (final), commit 990b32e, are given below, base / final.

======================================== =============== =============== ===============
Clock tree path of the models (ns)       ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
======================================== =============== =============== ===============
``clk``, minimum                         3.312 / 3.301   1.839 / 1.837   1.240 / 1.235
``clk``, maximum                         3.792 / 3.856   2.153 / 2.198   1.449 / 1.473
``axil_clk``, minimum                    1.708 / 1.792   0.947 / 0.976   0.626 / 0.643
``axil_clk``, maximum                    1.750 / 1.827   0.970 / 1.002   0.641 / 0.664
======================================== =============== =============== ===============

The clock check (``scripts/check_clock.tcl``) was run on the final databases of runs r108
(base) and r109 (final) at each corner, on wires extracted with the corner's rules. It
takes the latest sink, macro clock pins included, as insertion delay, and the spread
between the earliest and the latest sink as skew. Its figures are given below, base /
final.

======================================== ============== ============== ============== ========
Figure (ns)                              ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95   Limit
======================================== ============== ============== ============== ========
``clk`` insertion delay                  3.861 / 3.927  2.189 / 2.236  1.473 / 1.498  3.6
``clk`` mean insertion delay             3.616 / 3.627  2.039 / 2.042  1.378 / 1.375
``clk`` skew                             0.480 / 0.554  0.313 / 0.361  0.208 / 0.238  0.7
``axil_clk`` insertion delay             1.817 / 1.894  1.005 / 1.037  0.664 / 0.687  3.6
``axil_clk`` skew                        0.042 / 0.034  0.023 / 0.026  0.015 / 0.021  0.7
======================================== ============== ============== ============== ========

Both revisions miss the specification's 3.6 ns at the slow corner, by 261 ps on the base
and 327 ps on the final revision, and meet every other cap. The cause is given in
``doc/clock.rst`` section 5: root, spine and hubs take about 2.45 ns before any branch, and
the latest ``clk`` sinks lie behind gated branches, whose gate clones are slower than the
middle buffers they stand in for. ``clk`` reaches 22,432 sinks in the base revision and
22,726 in the final one, ``axil_clk`` 135 in both. Every ``clk`` sink is reached through
ten inverters, and the high phase at the macros' ``clk1`` pins is longer than half the
period at the slow corner (up to 0.20 ns on the layouts of r104 and r107).

6 Resets
========

Each clock domain has an active-low reset, asserted asynchronously and released through a
synchronizer inside the block: ``rst_n`` for ``clk`` and ``axil_rst_n`` for ``axil_clk``.
Either reset may be asserted at any time, alone or together with the other, and the
specification sets no order between them. The minimum lengths are given below, counted in rising
edges of each clock while the reset is asserted. A reset must meet both of its figures.

============== =================== =====================
Reset          Cycles of own clock Cycles of other clock
============== =================== =====================
``rst_n``      3 ``clk``           2 ``axil_clk``
``axil_rst_n`` 4 ``axil_clk``      8 ``clk``
============== =================== =====================

``rst_n`` keeps the configuration registers, so the block restarts with the same
configuration, and the AXI4-Lite slave answers accesses around a core reset with SLVERR.
After ``axil_rst_n`` is released the slave takes transfers again from the sixth
``axil_clk`` edge. The exact windows are given in the register interface specification,
section 5. In scan test ``test_mode`` is 1, which bypasses the synchronizers, so the
reset ports drive every register's clear directly.

7 Neighbours
============

7.1 Front end
-------------

The front end delivers 12-bit I/Q samples at 6.144 Msps on average over a valid/ready
handshake, and must be able to hold a sample while ``smp_ready`` is low. ``tim_valid``
gives the index of the first sample of bootstrap symbol 0's useful part (``tim_sample``).
It arrives about 1,000 samples after the end of symbol 0, because the detector confirms
the first correlation peak with the peak of the next symbol.

7.2 FFT engine and resend
-------------------------

The FFT engine cannot be stalled, and the block takes a cell in every cycle. The engine
must keep the rules below.

* Cells arrive at most one per ``clk`` cycle.
* Bootstrap symbols 0 to 3 are sent with tags 0 to 3, each as all 1,499 used carriers in
  index order, DC included. A symbol's first cell follows the previous symbol's last cell
  by at least 11,400 cycles. Symbol 0 must still be held in the engine's buffer when
  ``tim_valid`` arrives.
* Each preamble symbol n is sent with tag 8 + n, its pilots first in carrier order with
  ``fft_pilot`` high, then its data cells in L1 cell order, that is after the frequency
  deinterleaver, with ``fft_first`` on its first cell.

``fft_req`` is a one-cycle pulse that asks for the preamble symbol tagged
``fft_req_symbol`` (8 to 15) again, whole and in the same form, so the engine must hold
the preamble symbols of the last frame. L1-Detail is always received from such a resent
symbol, because its cells arrive while L1-Basic is still being decoded.
A request follows for every L1-Detail segment, for the next symbol when a segment runs
past the end of one, for a symbol whose cells arrived before its first cell was seen, and
for symbol 8 when the controller asks for the last frame to be decoded again. The
sequence is given in the frame control specification, section 3.

7.3 Controller
--------------

The controller programs the block over AXI4-Lite (8-bit byte addresses, 32-bit data) and
receives the decoded L1 fields as records on the AXI4-Stream port. The register map and
the record formats are given in the register interface and frame control specifications.

8 Scan
======

Every register is a scan flip-flop, on 16 chains from ``scan_in[k]`` to ``scan_out[k]``.
Chain 0 holds the ``axil_clk`` registers and chains 1 to 15 the ``clk`` registers, so
no chain crosses between the trees and there is no lockup latch. The chains of run r53
are given below (21,147 flip-flops, 42 clock gates).

========== ============ ================ ==========================
Chain      Clock        Length           Behind clock gates
========== ============ ================ ==========================
0          ``axil_clk`` 135              0
1 to 3     ``clk``      1,400 or 1,401   0
4 to 15    ``clk``      1,400 or 1,401   491 to 1,050 a chain
========== ============ ================ ==========================

Chains 3, 8 and 13 have 1,400 flip-flops and the other ``clk`` chains 1,401. The lengths
change with every synthesis, and each build writes them to ``reports/scan_chains.rpt``.
The modes are given below.

============ ============== ================ ================================================
Mode         ``test_mode``  ``scan_en``      Clocks
============ ============== ================ ================================================
functional   0              0                ``clk`` 13.333 ns, ``axil_clk`` 26.666 ns
scan shift   1              1                both 40 ns, in phase
============ ============== ================ ================================================

In scan shift ``rst_n`` and ``axil_rst_n`` are held at 1, and the SRAM macros are
deselected and keep their contents.

9 Power
=======

The supply pins are ten met5 straps across the whole width of the block, which the LEF
gives as pins of ``VDD`` and ``VSS``. The SRAM supplies ``vccd1`` and ``vssd1`` join
``VDD`` and ``VSS`` inside the block. Below the straps the grid has met1 rails along every
row and pairs of 1.6 um met4 straps every 40.48 um over the rows and channels. The met5
straps are listed below, each from 2.76 to 2832.68 um along x.

======= ====================== ============
Rail    Centre line y (um)     Width (um)
======= ====================== ============
``VDD`` 27.13                  1.74
``VDD`` 171.65                 5
``VDD`` 933.10                 20
``VDD`` 1599.95                5
``VDD`` 1865.07                1.74
``VSS`` 296.61                 5
``VSS`` 702.37                 1.74
``VSS`` 959.10                 20
``VSS`` 1189.83                1.74
``VSS`` 1724.91                5
======= ====================== ============

The chip's met5 must meet the straps only at the block's west and east edges. The drop
analysis of the sign-off feeds each strap at both of its ends, at x = 3.0 um and
x = 2832.4 um on its centre line, and nowhere else. A strap fed that way drops most at
its middle, and the sizing of the straps is derived in the Takin-L1D floorplan, section 7.
The static drop is limited to 3% of the supply per rail for the block alone, so the
chip's grid must leave the block that share, and the analysis takes 4 mW in each SRAM
macro.

Sign-off's power estimate at its default corner and activity is 189.9 mW for the base
revision, 61.1 mW of it in the clock network (run s23, layout r108), and 188.2 mW for the
final revision, 58.1 mW in the clock network (run s24, layout r109). These are estimates,
since the SRAM views are typical only. The strap sizing assumed 83 mA per rail; at 189.9
mW and 1.8 V the block draws about 105 mA, and the drop analysis reads 1.84% on ``VDD`` and
1.65% on ``VSS`` for the base (s23) and 1.87% and 1.63% for the final revision (s24), with
the straps as built, against 3%.

10 Layers
=========

The layers are used as listed below.

======== ================================== ==========================================
Layer    Block                              Chip
======== ================================== ==========================================
li1      cells                              closed over the block
met1     signals, supply rails              closed over the block
met2     signals                            closed over the block
met3     signals                            closed over the block
met4     signals, supply straps             closed over the block
met5     the ten supply straps only         free between the straps, which it joins
                                            at the west and east edges
======== ================================== ==========================================

The LEF closes li1 and met1 to met4 over the whole block and has no obstruction on met5,
where only the strap pins stand. The straps run the full width of the block, so the
chip's own met5 over the block can run only east to west between them.

11 Revisions
============

The final revision replaces the base revision in the same outline. It keeps the die area,
the pins (shape for shape, in database units), the macro placement and the power grid of
the base, and only its standard cells, placement regions and clock tree are implemented
again. ``scripts/check_revisions.py`` compares the two routed DEFs on these items and
reads both revisions' clock reports, as described in the Takin-L1D floorplan, section 10.
The chip can therefore place either revision's LEF and GDS at the same position with the
same wiring to its pins and straps. The netlists, timing models and parasitics differ, as
do the antenna values of the pins in the LEF, which follow the routing.

12 Not run
==========

The items below were not run, and the views are not checked beyond what this datasheet
states.

* The views of the final revision and ``make views_all``, because the final revision had
  not been routed on this floorplan.
* A chip route or chip timing with the LEF and the models, and a comparison of the
  models with flat timing of the block.
* Layout against netlist on the GDS and the supply netlist.
* A timing model of the scan shift mode.
* A power measurement and the sign-off drop analysis on this floorplan.
