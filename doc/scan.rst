.. ============================================================================
.. scan.rst: scan chains, their order and the shift check
.. ============================================================================

===========
Scan chains
===========

1 Chains
========

Every register of ``takin_l1d`` is a scan flip-flop, a ``sky130_fd_sc_hd__sdfxtp`` or,
where the register has an asynchronous clear, a ``sky130_fd_sc_hd__sdfrtp``. The registers
form 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the registers
clocked by ``axil_clk`` and chains 1 to 15 those clocked by ``clk``, so no chain crosses
between the two clock trees and no lockup latch is needed. A register behind a clock gate
belongs to the chains of the clock that feeds the gate. Every register is clocked on the
rising edge.

The chains of the first placed database of the base revision are listed below (8,348
registers, 17 clock gates). Chains 1 to 15 differ in length by at most one. The lengths
change with every synthesis, and the build writes the current ones to
``reports/scan_chains.rpt``.

======= =========== ======= ================== ====================
Chain   Clock       Length  Behind clock gates Estimated wire (mm)
======= =========== ======= ================== ====================
0       axil_clk    172     0                  8.2
1       clk         545     0                  10.8
2       clk         545     113                9.8
3       clk         545     55                 11.2
4       clk         545     0                  12.8
5       clk         545     0                  12.2
6       clk         545     0                  11.9
7       clk         545     0                  12.6
8       clk         546     327                9.2
9       clk         545     416                11.6
10      clk         545     373                11.8
11      clk         545     226                12.3
12      clk         545     98                 12.7
13      clk         545     0                  12.9
14      clk         545     0                  14.6
15      clk         545     0                  14.5
======= =========== ======= ================== ====================

The wire figures are estimates, the sum of the Manhattan distances between neighbours and to
both ports at global placement (189 mm in all). The median link between neighbours is 14 um.
Of the 8,332 links, 23 are longer than 200 um, where a column of bins crosses a macro.

2 Order rule
============

The flip-flops are swapped for their scan twins after the floorplan, and the chains are
stitched after the first global placement, ahead of repair, so that the long scan wires are
buffered with the rest of the design. The stitch is ``flow/scan_stitch.tcl``.

The registers of one clock are walked in a snake over columns of bins, west to east, up one
column and down the next. The bin width is the square root of three times the area that the
registers cover divided by their number, which balances the walk across a column against the
walk along it. The walk of ``clk`` is cut into 15 pieces of equal length, numbered from west
to east, and each piece is turned so that its first register lies nearer ``scan_in[k]``.
Before the walk is cut, the free register nearest each ``scan_out[k]`` is taken out of it
and ends chain ``k``: the last register's path to its port is timed in the functional mode
against the port's 10 ns budget, which chains that ended in the band missed by up to
1.2 ns (run r41). A column that crosses a macro is entered and left by long
links, so each chain is then improved by two-opt moves between its links longer than 100 um,
port wires included, which reverse the part between two such links where that joins their
short ends. All scan ports lie on the west edge, so the chains in the east have the longest
port wires.

The first stage of each reset synchronizer is followed on its chain by the second stage that
it feeds. Its output then reaches no register but that second stage, and no chain ends on it.
The synchronizers are ``u_core_reset`` and ``u_axil_reset`` in the top and
``u_axil_crossing_reset`` and ``u_core_crossing_reset`` in the register interface.

The tie-low driver of each scan output in the RTL is replaced by the last register of the
chain. Where synthesis left a buffer on the port, the buffer is kept and fed from that
register.

3 Test-mode behaviour
=====================

The pins are held as listed below while the chains shift.

============== ======== =====================================================
Pin            Value    Effect
============== ======== =====================================================
``test_mode``  1        reset synchronizers bypassed, macros deselected
``scan_en``    1        every scan flip-flop takes ``SCD``, clock gates open
``rst_n``      1        asynchronous clears of ``clk`` registers released
``axil_rst_n`` 1        asynchronous clears of ``axil_clk`` registers released
``clk``        40 ns    shift clock of chains 1 to 15
``axil_clk``   40 ns    shift clock of chain 0, in phase with ``clk``
============== ======== =====================================================

With ``test_mode`` high each ``reset_sync`` passes its reset input straight to its output,
so the reset ports control every register's clear during test. The ``sdlclkp`` clock gates
take ``scan_en`` on their test enable, so a gated register shifts like any other. The SRAM
macros are deselected and hold their contents. In functional mode ``scan_en`` is low and
every scan flip-flop takes its ``D`` input.

4 Stitch checks
===============

The stitch stops the build, with no database written, on any of the conditions below.

* A sequential cell that is neither a scan flip-flop nor a ``sdlclkp`` clock gate.
* A clock gate whose test enable is not driven from ``scan_en``.
* A register whose clock does not come from ``clk`` or ``axil_clk`` through buffers,
  inverters and clock gates, or that is clocked on a falling edge.
* A synchronizer first stage that does not feed exactly one register of its own clock.
* A missing or unconnected scan port, or a chain without registers.
* A chain that, traced again through the database from its scan input, splits, breaks,
  leaves its planned order, crosses to another clock without a lockup latch or ends on a
  synchronizer first stage, or chains that do not hold every scan flip-flop exactly once.

The stitch writes the chain summary (chain, clock, length, first and last register) to
``reports/scan_chains.rpt`` and the full order, every register by chain and position from
the scan input, to ``scan_chains.txt`` in the build folder.

5 Shift check
=============

``scripts/check_scan.py`` simulates the shift on the netlist written from the placed
database. It writes the netlist from the DEF with ``write_verilog``, generates a bench from
the order file and runs it in Verilator with the cell models of the PDK
(``-DFUNCTIONAL -DUNIT_DELAY=``) and the behavioural model of the SRAM. Registers start from
random values.

The pins are held as in section 3 and both clocks run in phase. A random pattern, 64 bits
longer than the longest chain, is first shifted into every chain at once. Each scan output
is compared on every cycle from the edge that brings the pattern's first bit, which is
exactly the chain's length after the first edge, and after the last edge the output of
every register is compared with the bit that its position in the order file must hold. A
wrong length, a break or a link to another chain shows at the scan output.

Two registers that hold equal bits can be exchanged unseen by one pattern, so position codes
follow. For a longest chain of L registers there are 2 x ceil(log2 L) rounds (20 for the
chains of section 1). In round r every register is loaded with bit r of its position, and in
the second half of the rounds with its complement, and every register's output is compared
after each round. Any two positions of a chain then differ in some round, and every register
is seen holding both values. The check passes only with no mismatch.

6 Results
=========

The runs below were made on the first placed database of the base revision. The chains were
stitched after its global placement, and repair and legal placement followed as in the
build. The shift check read the netlist of the legally placed DEF. Each bench took 3 to 8
minutes to build, depending on the load of the machine, and 15 to 21 seconds to run.

================================================= ======= ===================================
Input                                             Result  Mismatches reported
================================================= ======= ===================================
Netlist as stitched                               pass    none
Scan inputs of position 100 of chain 3 and        fail    chains 3 and 9 at the scan output
position 300 of chain 9 exchanged                         and in the register contents
Positions 200 and 201 of chain 5 exchanged        fail    chain 5 in the position-code rounds
Database before the scan swap, to the stitch      stop    8,348 registers are not scan flops
Scan inputs of chains 0 and 1 exchanged inside    stop    chain 0 crosses from axil_clk to
the stitch, ahead of its trace                            clk without a lockup latch
================================================= ======= ===================================

Stitching after global placement changed the placed design as listed below, against the
same database placed without chains.

================================ ================ =============
Figure                           Without chains   With chains
================================ ================ =============
Setup WNS (ns)                   1.62             0.62
Buffers inserted by repair       149              170
Slew and capacitance lines left  150              193
Congestion report entries        16,598           18,796
================================ ================ =============

The worst setup path with chains runs from the last register of chain 15, in the east,
across the die to ``scan_out[15]``, which the functional mode times against its port
budget.

Not run: capture cycles, test patterns or fault coverage, timing of the shift mode (checked
by sign-off in mode ``scan_shift``), and the shift check on a routed netlist with its clock
tree and hold buffers.
