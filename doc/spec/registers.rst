==================
Register interface
==================

1 Design
========

The register interface ``reg_top`` is an AXI4-Lite slave on ``axil_clk`` with 8-bit byte
addresses and 32-bit registers. It holds the configuration and the event register on the
bus side, and the counters, statistics and frame information on the ``clk`` side. Bus-side
registers are read at once. A read of a ``clk``-side register, and every COMMAND write that
sets a command bit, is passed to the ``clk`` side and answered when that side has acted on it.

The slave handles one access at a time. It takes an address and data whenever it is idle,
and serves a waiting read before a waiting write. Every ``s_axil_*`` input ends at a
register or at the enable of one, and every output comes from a register.

2 Ports
=======

The ports are listed below.

============================== ===== ====== ============ ==================================================
Port                           Dir   Width  Clock        Meaning
============================== ===== ====== ============ ==================================================
``clk``                        in    1                   core clock
``rst_n``                      in    1      async        core reset, synchronized in the top level
``axil_clk``                   in    1                   register clock, ``clk`` / 2
``axil_rst_n``                 in    1      async        register reset, synchronized in the top level
``test_mode``                  in    1      static       bypasses the two internal reset synchronizers
``s_axil_*``                   both         ``axil_clk`` AXI4-Lite slave, as the top-level ports
``cfg_enable``                 out   1      ``clk``      to the bootstrap detector
``cfg_threshold``              out   16     ``clk``      to the bootstrap detector
``cfg_max_iterations``         out   6      ``clk``      to the LDPC decoder
``cfg_frame_enable``           out   1      ``clk``      to frame control
``cmd_redecode``               out   1      ``clk``      pulse to frame control
``frame_busy``                 in    1      ``clk``      from frame control
``frame_events``               in    8      ``clk``      event pulses from frame control
``ldpc_done``                  in    1      ``clk``      from the LDPC decoder
``ldpc_iterations``            in    6      ``clk``      from the LDPC decoder, held after ``done``
``ldpc_iteration_cycles``      in    16     ``clk``      from the LDPC decoder, held after ``done``
``boot_fields``                in    32     ``clk``      from frame control
``boot_sample``                in    24     ``clk``      from frame control
``boot_metric``                in    8      ``clk``      from frame control
``basic_summary``              in    32     ``clk``      from frame control
============================== ===== ====== ============ ==================================================

The configuration outputs come from bus-side registers. They change only on an
``axil_clk`` edge, and a ``clk`` register samples them one ``clk`` period minus the lag
later, so the crossing is a normal timed path.

3 Register map
==============

The registers are listed below. Addresses not listed read as 0 with OKAY, and writes to them
or to read-only registers are ignored with OKAY.

======= ================ ====== ============ ======== =======================================================
Address Name             Access Side         Reset    Content
======= ================ ====== ============ ======== =======================================================
0x00    ID               RO     bus          4C310100 block identification and revision
0x04    CONTROL          RW     bus          0        [0] detector enable, [1] frame enable
0x08    STATUS           RO     ``clk``               [0] frame in work
0x0C    EVENTS           W1C    bus          0        [7:0] events, section 3.1
0x10    ITERATIONS       RW     bus          30       [5:0] LDPC maximum iterations, taken at each
                                                      codeword's start
0x14    THRESHOLD        RW     bus          0x0428   [15:0] detector threshold (``doc/spec/bootstrap.rst``)
0x18    COMMAND          WO     bus          0        [0] clear counters, [1] clear statistics (both fields
                                                      of LDPC), [2] decode the last frame again, reads as 0
0x20    BOOTSTRAPS       RO     ``clk``      0        [15:0] bootstraps found
0x24    DROPPED          RO     ``clk``      0        [15:0] frames dropped
0x28    BASIC_GOOD       RO     ``clk``      0        [15:0] L1-Basic codewords decoded
0x2C    BASIC_FAILED     RO     ``clk``      0        [15:0] L1-Basic codewords failed
0x30    DETAIL_GOOD      RO     ``clk``      0        [15:0] L1-Detail segments decoded
0x34    DETAIL_FAILED    RO     ``clk``      0        [15:0] L1-Detail segments failed
0x38    LDPC             RO     ``clk``      0        [5:0] iterations of the last codeword, [31:16]
                                                      longest iteration in cycles since the last clear
0x3C    BOOT_FIELDS      RO     ``clk``               signaling fields of the last frame
0x40    BOOT_TIMING      RO     ``clk``               [23:0] ``tim_sample``, [31:24] ``tim_metric`` of the
                                                      last frame
0x44    BASIC            RO     ``clk``               L1-Basic summary (``doc/spec/frame.rst``, section 5)
======= ================ ====== ============ ======== =======================================================

Byte strobes apply to CONTROL, ITERATIONS, THRESHOLD, EVENTS and COMMAND, which use bytes 0
and 1 only. The counters wrap at 65,535.

BOOT_FIELDS, BOOT_TIMING and BASIC are not reset. They are undefined until the first frame
sets them, and a bootstrap that starts no frame leaves them unchanged.

3.1 Events
----------

An event bit is set by a pulse from frame control and cleared by writing 1 to it. The bits
are listed below. Events 0 to 5 also count in the counters at 0x20 to 0x34.

==== ================================================================
Bit  Event
==== ================================================================
0    bootstrap found
1    frame dropped, a bootstrap arrived while a frame was in work
2    L1-Basic decoded
3    L1-Basic failed or not decoded
4    L1-Detail segment decoded
5    L1-Detail segment failed or not decoded
6    decode command rejected (frame in work, or no frame yet)
7    equalizer overran (lost the macros during a codeword)
==== ================================================================

A pulse and a clearing write in the same cycle leave the bit set.

4 Clock crossing
================

4.1 Phase enable
----------------

``axil_clk`` rises 0.2 ns to 0.7 ns after every other rising edge of ``clk``. A register on
the bus side toggles on every ``axil_clk`` edge, and the ``clk`` side samples it twice in a
row. Where the two samples differ, the current ``clk`` cycle ends on an edge shared with
``axil_clk`` (``axil_now``). The two samples have no reset, so the phase enable keeps working
while ``rst_n`` is asserted. The toggle stops while the bus side is in reset, and the phase
enable starts working again two ``clk`` cycles after the toggle's first edge.

4.2 From bus to core
--------------------

A command or a read request is a bus register set for one ``axil_clk`` period, so two
``clk`` edges see it. The ``clk`` side acts on it only in the cycle marked by ``axil_now``,
which gives exactly one ``clk`` pulse (``cmd_redecode``, clear counters, clear statistics,
or the capture of read data).

4.3 From core to bus
--------------------

A register read by the bus side changes only at a ``clk`` edge that is not shared with
``axil_clk``, and holds its value for a whole ``axil_clk`` period. The bus side samples it
one ``clk`` period plus the lag later, at the next shared edge. Event pulses are collected
every ``clk`` cycle and shown to the bus side in this way for exactly one ``axil_clk``
period, so none is lost or counted twice. Read data and the completion of a command are
shown the same way, one ``clk`` cycle after the request was taken.

With the lag modeled as source latency on ``axil_clk``, timing analysis checks setup on a
``clk`` to ``axil_clk`` path from the ``clk`` edge before a shared edge, which leaves one
``clk`` period plus the lag, and hold at the shared edge, where the lag must be covered by
path delay. Neither direction needs a timing exception. The hold repair at the shared edge
costs delay cells on these paths but no function, because the registers never change there.

5 Resets
========

5.1 Each reset alone
--------------------

``rst_n`` resets every ``clk`` unit and the ``clk`` side of this interface (counters,
statistics, collected events, a read or command in progress). The bus side and its
configuration registers keep their values, so the block restarts with the same
configuration.

Around a core reset the bus side refuses accesses. An access is judged at the ``axil_clk``
edge that takes its address, which is the AR handshake of a read and the AW handshake of a
write, however long it then waits for its write data or for the access ahead of it. A
refused access completes with SLVERR and read data 0, and a write is not performed. The
outcome depends on the edge that takes the address, counted from the first rising edge of
``axil_clk`` after the assertion or the release of ``rst_n`` (edge 1), as listed below.

=========================================================== ==================
Address taken at                                            Outcome
=========================================================== ==================
edges 1 to 3 after the assertion                            served or refused
from edge 4 after the assertion to edge 3 after the release refused
edge 4 after the release                                    served or refused
edge 5 after the release and later                          served
=========================================================== ==================

The assertion reaches the bus side through a two-stage synchronizer on ``axil_clk``. The
release reaches it from the ``clk`` side's own reset copy, through a register that changes
only at ``clk`` edges not shared with ``axil_clk`` and one ``axil_clk`` register, so that
no request is passed to the ``clk`` side before it has left reset. The edges with either
outcome cover the position of the reset edge within the clock cycles and the resolution of
the synchronizers. A reset held for the minimum length of section 5.2 spans at least two
``axil_clk`` edges, so edge 4 after its assertion is at the latest edge 2 after its release,
and the refused span is never empty. With ``rst_n`` released just after a ``clk`` edge, as
in simulation, edge 4 after the release is refused when that ``clk`` edge is not shared with
``axil_clk`` and served when it is.

An access that is taken before the refused span and is still in work when the ``clk`` side
is reset completes either normally, with the correct data, or with SLVERR and data 0. A
command answered with OKAY has acted exactly once. One answered with SLVERR has acted once or
not at all, and a command that acted on a unit in reset has no effect.

``axil_rst_n`` resets the bus side. The ready and response-valid outputs go low at once, and
the bus registers (CONTROL, ITERATIONS, THRESHOLD, EVENTS, a command or read in progress)
return to their reset values at the third ``axil_clk`` edge after the assertion, or the
fourth when the assertion falls close to an edge. The configuration outputs
follow, which disables the detector and the start of new frames. A frame in work is
finished. A transfer in progress is abandoned without a response, and its core-side part is
either complete or not started. Events that occur while the bus side is in reset are lost,
and the counters keep counting. The slave takes transfers again from the sixth ``axil_clk``
edge after the release.

The two internal reset copies are synchronized on assertion and release, and every
register that sends into the other clock domain, or feeds one that does, is reset through
them synchronously. No transfer register is cleared between clock edges, so a transfer
caught by a reset is dropped whole and never reaches the other side in part. The third
synchronizer, of ``rst_n`` on ``axil_clk``, only marks the core reset for the refusal of
accesses and resets nothing.

5.2 Minimum length
------------------

The minimum lengths below make sure that every synchronizer and every register see the
reset. A reset meets both of its figures, counted in rising edges of each clock while it is
asserted.

============== =================== =====================
Reset          Cycles of own clock Cycles of other clock
============== =================== =====================
``rst_n``      3 ``clk``           2 ``axil_clk``
``axil_rst_n`` 4 ``axil_clk``      8 ``clk``
============== =================== =====================

5.3 No transfer in reset
------------------------

While the bus side is in reset, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low and ``s_axil_bvalid`` and ``s_axil_rvalid`` are low, so no
transfer is accepted or answered.

6 Access rules
==============

The rules below cover the remaining cases.

============================================== ==========================================================
Case                                           Outcome
============================================== ==========================================================
read and write taken in the same ``axil_clk``  the read is served first and returns the value before the
cycle                                          write, then the write is performed
write to COMMAND while frame control is busy   clear commands act at once, the decode command is rejected
                                               and sets event 6
clear counters in a cycle with an event        the clear wins, the event is not counted
several COMMAND bits in one write              each acts once, in the same ``clk`` cycle
COMMAND write with bits [2:0] at 0, or without no action, answered with OKAY at once
the strobe of byte 0
access refused around a core reset             SLVERR, read data 0, no write (section 5.1)
============================================== ==========================================================

7 Verification
==============

The testbench ``tests/unit/reg_tb.sv`` runs in Verilator with ``axil_clk`` made from ``clk``
by a divider lagging 0.45 ns, once with each of the two phases of the divider (``+phase=0``
and ``+phase=1``), and in Icarus with four-state values. The top level's reset synchronizers
are included. It checks the items below, and all runs pass.

=================================== ===============================================================
Item                                Check
=================================== ===============================================================
reset values and the map            every register, an unused address
configuration                       read back, byte strobes, configuration outputs
core-side reads                     STATUS, BOOT_FIELDS, BOOT_TIMING, BASIC, LDPC statistics
events and counters                 pulses on both ``clk`` parities, W1C, exact counts
commands                            four decode commands at four ``clk`` offsets give four pulses,
                                    clear commands
same-cycle read and write           old value read, new value written
accesses in core reset              SLVERR and data 0 for bus and core registers, write discarded
core reset window                   one access taken at each ``axil_clk`` edge from the assertion
                                    to edge 7 after the release, ``rst_n`` asserted 0.2, 1 and
                                    7 ns after either ``clk`` parity and held 2 or 6
                                    ``axil_clk`` edges, outcome per section 5.1 for reads of
                                    CONTROL and TIMING and writes of ITERATIONS
core reset sweep                    asserted at each of 14 ``clk`` cycles of a core read, for 3 and
                                    6 cycles, and at each of 12 cycles of a command
bus reset sweep                     asserted at each of 12 ``clk`` cycles of a command and of a core
                                    read, no partial or extra command, reset values afterwards
both resets                         together at each of 10 ``clk`` cycles of a write
=================================== ===============================================================

Synthesis with Yosys (``read_slang``, ``synth``) gives 1,301 generic cells, and mapped to
sky130hd at the typical corner 1,272 cells, 310 of them registers, and 12,000 um2. These are
estimates before layout and above the 500 cells planned. Most of the area is the six 16-bit
counters, the crossing registers and the bus registers.

Static timing of the netlist mapped at ss, 1.60 V, 100 C, with ideal clocks, 0.4 ns
uncertainty, the lag as source latency and no wires, leaves 6.4 ns of slack on ``clk`` and
8.9 ns on ``axil_clk``. That timing run was made before the core reset synchronizer on
``axil_clk`` and the two refusal flags were added, and it was not repeated. They add only
short paths between registers.
