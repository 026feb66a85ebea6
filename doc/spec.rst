============================================
Takin-L1D bootstrap and L1 signaling decoder
============================================

1 Design
========

Takin-L1D finds the ATSC 3.0 bootstrap in the front end's sample stream, decodes the
bootstrap signaling from the FFT engine's cells, equalizes and demaps the preamble's L1
cells, and decodes L1-Basic and L1-Detail with a layered min-sum LDPC decoder followed by a
BCH decoder. Decoded L1 fields leave on a 32-bit AXI4-Stream port. The demodulator
controller programs and reads the block over 32-bit AXI4-Lite.

The block is one flat level, ``takin_l1d``, in sky130hd with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs at 75 MHz at the slow corner
(ss, 1.60 V, 100 C). Two revisions share the RTL tree. The base revision has no
additional-parity logic. The final revision adds L1-Detail additional-parity combining on
the decoder's LLR load path and is implemented inside the base's frozen outline, pins,
macro placement and power grid.

The units are listed below with their size at the first synthesis of the complete base RTL
at 40 lanes (run r00, each unit synthesized alone at the slow corner) and the ratio of that
size to the plan's first estimate.

=========================== ========== ============================================ ======== ========== ============
Unit                        Prefix     Function                                     Macros   Cells      Ratio
=========================== ========== ============================================ ======== ========== ============
Bootstrap detector          ``bsd_``   lag-504 delayed correlation, peak search     1        2,835      1.9
Signaling decoder           ``sig_``   reference stripping, cyclic-shift search     0        4,206      1.7
Preamble equalizer          ``peq_``   pilot interpolation, equalization, demap     2        4,034      1.2
LDPC decoder                ``ldpc_``  layered min-sum, 40 lanes                    7        64,766     2.9
BCH decoder                 ``bch_``   t = 12 over GF(2^14)                         0        5,893      1.2
Frame control and output    ``l1c_``   sequencing, descrambling, stream packing     0        2,124      2.1
Register interface          ``reg_``   AXI4-Lite slave, register file               0        1,344      2.7
Complete block              -          the units and two reset synchronizers        10       89,823     2.5
=========================== ========== ============================================ ======== ========== ============

The plan first estimated 36,000 cells, 22,000 of them in the decoder. The decoder came to
64,766 cells, and most of that is in three parts. Its slot stores (16 A slots and 8 B slots,
24 words of 240 bits) are held in flip-flops between the read and the write-back and take
about 23,400 cells with their interlock. The 40 lanes take about 12,400 cells and the load
path about 6,000. The other units came to 1.2 to 2.7 times their estimates. Synthesized
alone, the units add up to 85,202 cells, and run r00 does not break down the rest of the
block's 89,823.

The decoder was not synthesized at 36 lanes. Only its lane-wide parts scale with the lane
count, by a tenth from 40 to 36 lanes, and 36 lanes would therefore remove less than a tenth
of its cells. The spare LLR words would then hold 2,232 additional-parity values instead of
4,280, too few for the final revision's store (LDPC decoder specification, section 9.3). The
decoder keeps 40 lanes, and the planned size is about 89,000 cells in the base revision. The
final revision adds the additional-parity store and its connection, 1,686 cells between the
syntheses of runs s04 and s03, and is planned at about 91,000 cells.

The units are specified in their own chapters:

* Bootstrap detector and signaling decoder: ``doc/spec/bootstrap.rst``
* Preamble equalizer: ``doc/spec/preamble.rst``
* LDPC decoder: ``doc/spec/ldpc.rst``
* BCH decoder: ``doc/spec/bch.rst``
* Frame control and stream records: ``doc/spec/frame.rst``
* Registers: ``doc/spec/registers.rst``

The ports and every handshake are given in ``doc/interface.rst``.

2 Data flow
===========

A frame is decoded in the order below.

1. The bootstrap detector correlates the sample stream and reports the start of bootstrap
   symbol 0 on ``tim_*``. The front end and the FFT engine place their windows from it.
2. The FFT engine sends the cells of bootstrap symbols 1 to 3. The signaling decoder strips
   the Zadoff-Chu and PN reference from each, stores them in the equalizer's two macros,
   runs an in-place 2048-point inverse FFT and takes the cyclic shift from the peak. It
   releases the macros after symbol 3.
3. The FFT engine sends each preamble symbol as its pilots in carrier order followed by its
   data cells in L1 cell order. The equalizer stores the pilots, interpolates the channel
   for each data cell of the configured range, equalizes and demaps it to 4-bit LLRs.
4. The LDPC decoder loads the LLRs into its codeword positions, filling shortened positions
   with +7 and punctured positions with 0, and decodes.
5. The BCH decoder reads the hard decisions twice, once for the syndromes and once for the
   correction, and passes the information bits on.
6. Frame control descrambles the information bits, decodes the L1-Basic fields that set up
   L1-Detail, and packs both into stream records.
7. L1-Detail cells arrive while L1-Basic is still being decoded. They do not fit any store
   and the FFT engine cannot be stalled, so frame control asks the FFT engine to send the
   preamble symbol again (``fft_req``) once L1-Detail can be received, and once more for each
   further L1-Detail segment.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clock inputs, both entering at the southwest corner.

============ ============ ======================= =============================================
Clock        Frequency    Source                  Clocks
============ ============ ======================= =============================================
``clk``      75 MHz       chip clock unit         every unit but the AXI4-Lite side, every macro
``axil_clk`` 37.5 MHz     clock unit, clk / 2     AXI4-Lite slave
============ ============ ======================= =============================================

The divided clock arrives on its own port so that the AXI4-Lite ports have their clock at
the boundary. Its rising edges follow every other rising edge of ``clk`` at the block pins,
lagging by the divider delay of the clock unit, which lies between 0.2 ns and 0.7 ns. The
constraints model this lag as source latency on ``axil_clk`` (0.2 ns early, 0.7 ns late)
and time the two clocks together. Transfers between them are timed paths without
synchronizers.

The ``clk`` side cannot tell from timing alone which of its edges coincides with an
``axil_clk`` edge. The register interface therefore builds a phase enable in the ``clk``
domain: a register toggled on every ``axil_clk`` edge is sampled on ``clk`` and compared with
its previous value. Strobes from ``axil_clk`` are cut to exactly one ``clk`` cycle with it,
and events from ``clk`` are held as levels until the ``axil_clk`` side has taken them.

3.2 Resets
----------

Each clock domain has an active-low reset with asynchronous assertion and synchronous
release through a reset synchronizer: ``rst_n`` for ``clk`` and ``axil_rst_n`` for
``axil_clk``. Registers that send into the other domain, and the registers that feed them,
are reset synchronously from a copy of their domain's reset that is synchronized on assertion
as well as on release. An asynchronous clear there could change a value inside the other
clock's setup window and let a half-cleared transfer through. A transfer caught by either
reset is dropped whole. What each reset does alone, its minimum length and the response to
an access during a reset are given in ``doc/spec/registers.rst``.

3.3 Modes
---------

The block has a functional mode and a scan shift mode.

============ ============== ========================================== ===================================
Mode         SDC            Clocks                                     Test pins
============ ============== ========================================== ===================================
functional   ``func``       ``clk`` 13.333 ns, ``axil_clk`` 26.666 ns  ``test_mode`` = 0, ``scan_en`` = 0
scan shift   ``scan_shift`` both 40 ns (25 MHz)                        ``test_mode`` = 1, ``scan_en`` = 1
============ ============== ========================================== ===================================

Full scan uses 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 0 holds the
``axil_clk`` registers and chains 1 to 15 the ``clk`` registers, so that no chain crosses
between the two clock trees. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``clock_gate`` wrapper, with their test enable on ``scan_en``. In test mode the reset
synchronizers are bypassed and every macro is deselected. The scan ports are declared in the
RTL, with the outputs tied low until the chains are stitched in the layout.

4 Memories
==========

Every macro is instantiated through the ``sram_512x32`` wrapper. Port 0 only writes and
port 1 only reads. A read issued at a rising edge returns its data after the falling edge,
and the wrapper captures it in registers beside the macro pins, so the data is available to
the logic from the next rising edge. A read and a write of one address at the same edge are
never issued. The wrapper asserts this in simulation.

The ten macros and their use are listed below.

============================== ============ =================================================== ===============================
Instance                       Unit         Contents                                            Access rate
============================== ============ =================================================== ===============================
``u_bsd_delay``                bootstrap    1,008 samples of 8-bit I/Q, two per word            3 per sample
``u_peq_cells0``, ``1``        equalizer    preamble pilots, 16 bits each, even and odd pilots  one write per pilot, one read
                                            (bootstrap cells for the signaling decoder before   per macro per data cell
                                            the preamble)
``u_ldpc_llr0`` to ``4``       decoder      posterior LLRs, 4 bits, 8 lanes per macro, words    one read and one write a cycle
                                            0 to 404; words 405 to 511 spare
``u_ldpc_cn0``, ``1``          decoder      check-node state, records packed across words       per sub-layer
============================== ============ =================================================== ===============================

5 Floorplan
===========

The floorplan, its derived sizes and the measured utilization are given in
``doc/floorplan.rst``.

6 Timing budgets
================

A macro read launched at the falling edge leaves 13.333 - 6.667 - 0.58 (data out) - 0.4
(uncertainty) - 0.3 (scan flop setup) = 5.4 ns to its capture register, less the clock skew
between macro and register and 5% on-chip variation. The capture registers sit beside the
macro, so nearly all of this is unused, and the next stage starts the shifter.

Every interface port is registered at or near its pin. The budgets below count from the mean
clock arrival at the port registers.

================================ ============ ============= ==============
Interface                        Clock        Input delay   Output delay
================================ ============ ============= ==============
``smp_*``                        ``clk``      6.7 ns        7.3 ns
``tim_*``                        ``clk``                    7.3 ns
``fft_*``                        ``clk``      5.3 ns        5.3 ns
``m_axis_*``                     ``clk``      6.0 ns        6.0 ns
``s_axil_*``                     ``axil_clk`` 12.0 ns       12.0 ns
``scan_*`` (both modes)          both         10.0 ns       10.0 ns
================================ ============ ============= ==============

Every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF. Setup
uncertainty is 0.4 ns and hold uncertainty 50 ps. Hold is met at ``ff_n40C_1v95``.

7 Revisions
===========

The two revisions share one RTL tree and flow. The final revision is selected by one define
in its design description, and its only additions are the ``ldpc_ap_`` modules and their
connection on the LLR load path. The base specification already fixes the additional-parity
store (format, separation of two frames, overflow rule, port sharing with the decoder's
interlock), because the final revision cannot add memory. See ``doc/spec/ldpc.rst``.
