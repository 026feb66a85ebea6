.. ============================================================================
.. floorplan.rst: outline, macros, channels, regions, pins and grid
.. ============================================================================

=====================
Takin-L1D floorplan
=====================

1 Outline
=========

The block is a rectangle in the ratio 3:2 with its long edges north and south. Its size is
set by the final revision, which starts at 46% utilization. Utilization is the area of the
standard cells (logic, scan flip-flops, repair buffers and taps, without fill or decap) over
the core area less the ten macros, at the first global placement. The base revision has
about 8% less logic and then starts at about 43%.

The outline was derived from the synthesized base netlist of run r01 as the table shows.
The scan swap replaces every flip-flop by its scan twin (``sdfxtp_1`` takes 26.28 um2
against 20.02 um2 for ``dfxtp_1``). Taps stand one in 28 um of each row, which is 1.64% of
the free rows.

======================================== ==============
Item                                     Area (um2)
======================================== ==============
Synthesis, 89,753 cells, 20,770 flops    896,031
Scan swap                                +130,006
Base logic                               1,026,037
Final logic, base plus 8%                1,108,120
Free area at 46% with taps               2,498,000
Ten macros, 10 x 683.1 x 416.54          2,845,343
Core                                     5,343,000
======================================== ==============

The core stands 2.76 um in from the west and east edges and 16.32 um (six rows) in from the
south and north edges, so that the met1 rails do not reach the boundary. A 3:2 die holding
that core is 2857.5 x 1905.0 um. The core has 688 rows of 2.72 um, and its measured area is
5,336,258 um2 with a free area of 2,490,873 um2. The base is then expected at
1,026,037 / 2,498,000 + 1.64% = 42.7%.

Placement adds about 1.6% of repair buffers, so the base measures 43.7% (section 8). The
first synthesis of the final revision added 2.7% of standard-cell area to the base
(920,640 against 896,600 um2), less than the 8% that the outline allows for. Both revisions
start within 1.5 points of their targets, and the room left is kept, because routing, not
area, limits this floorplan (section 9).

2 Macro grid and orientation
============================

The ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros stand in two rows of five. Each is
turned a quarter turn, so that it is 416.54 um wide and 683.1 um tall. The assignment of
the macros to the columns is given below.

========== ================= ================ ================ ================ ================
Row        Column 1          Column 2         Column 3         Column 4         Column 5
========== ================= ================ ================ ================ ================
North      ``u_bsd_delay``   ``u_ldpc_llr0``  ``u_ldpc_llr1``  ``u_ldpc_llr2``  ``u_ldpc_cn0``
South      ``u_peq_cells0``  ``u_peq_cells1`` ``u_ldpc_llr3``  ``u_ldpc_llr4``  ``u_ldpc_cn1``
========== ================= ================ ================ ================ ================

The north row is placed R90 and the south row MYR90, so the two rows are mirror images
about the band and port 0 (write address, clock and controls) faces the band in both. Read
data leaves each macro on its west side. The decoder's LLR wrappers stand in a generate loop
(``u_ldpc.g_llr[i].u_macro``), and the flow finds them by index as ``u_ldpc_llr0`` to ``4``.

The macros' top edges lie 0.8 um above a multiple of 6.9 um, which the router's grid needs
at the macro pins. The columns start on the 0.46 um site grid. The positions are given
below.

======================== ======================= =========================================
Item                     Position (um)           Rule
======================== ======================= =========================================
South row                21.5 to 704.6           704.6 = 102 x 6.9 + 0.8
Band                     704.6 to 1201.4         496.8 um of rows between the rows
North row                1201.4 to 1884.5        1884.5 = 273 x 6.9 + 0.8, at least 15 um in
Column west edges        90.16, 626.52, 1242.92, from the channel widths of section 4
                         1859.32, 2410.40
======================== ======================= =========================================

3 Margins
=========

The macro rows stand 21.5 um from the south edge and 20.5 um from the north edge. The
margins carry the port 1 controls of the macros (read address, clock and chip select) and
the east-west wires between neighbouring channels of a row. No cell stands in them under or
over a macro, because the core ends 16.32 um from the edges and the taps' halo cuts the rows
within 5.2 um of each macro.

4 Channel widths
================

The macros block met1 to met4, so every wire between the units runs in the band and in
the channels between the columns. Each gap carries the pins of the two macros beside it:
the write port of the macro to the west (32 data, 4 mask and 2 address bits that leave the
short edge) and the read port of the macro to the east (32 data, clock, 2 address bits). The
gap of columns 1/2 also takes the FFT pins from the south edge, the gaps of columns 3/4 and
4/5 the AXI pins from the north edge, the east margin the write port of column 5 and the west
channel the west pins. At about 3.15 tracks per um on met2 and met4 after the straps, filled
to 70%, the wires alone need the widths below.

========== ======= ================ =============== ==================================
Channel    Wires   Wire width (um)  Width (um)      Rows for
========== ======= ================ =============== ==================================
West       94      56               90.16           bootstrap detector, reset
                                                    synchronizers
Gap 1/2    158     70               119.82          bootstrap detector, front units
Gap 2/3    107     48               199.86          decoder
Gap 3/4    159     72               199.86          decoder
Gap 4/5    191     86               134.54          output units (north row)
East       72      30.3             30.56           none
========== ======= ================ =============== ==================================

The 3:2 die leaves 774.8 um for the six channels, 412.5 um more than the wires need. The
east margin faces no pins and keeps its wire width. The rest gives rows to the units beside
their macros, most of it to the decoder's gaps 2/3 and 3/4. Splits that gave the decoder
more (runs r04, r06 and r07) overfilled the mouth of the gap of columns 1/2 south, which the
FFT pins and both equalizer macros share, or the gap of columns 2/3 north.

The floorplan check counts the wires of each channel against its met2 and met4 tracks. The
counts of run r22 are given below.

========== ===================== =====================
Channel    North (wires/tracks)  South (wires/tracks)
========== ===================== =====================
West       94 / 284 (33%)        72 / 284 (25%)
Gap 1/2    89 / 378 (24%)        156 / 378 (41%)
Gap 2/3    107 / 631 (17%)       105 / 631 (17%)
Gap 3/4    159 / 631 (25%)       107 / 631 (17%)
Gap 4/5    191 / 426 (45%)       107 / 426 (25%)
East       72 / 95 (76%)         72 / 95 (76%)
========== ===================== =====================

5 Regions
=========

Every cell of a unit is held in an exclusive placement region of its unit, found by the
unit's instance name. Repair buffers and the top level's cells join the region of most of
the cells that they drive. A unit's boxes touch, so that its own wires need not cross a
macro. The regions are given below.

============== ================================== ================================================
Region         Units                              Boxes
============== ================================== ================================================
decoder        ``u_ldpc``                         band from column 2 to the east edge of column 4,
                                                  gaps 2/3 and 3/4 in both rows
bootstrap      ``u_bsd``                          west channel and gap 1/2, north row
front          ``u_sig``, ``u_peq``               band west of column 2, gap 1/2 south row
output         ``u_bch``, ``u_l1c``, ``u_reg``    band east of column 4, gap 4/5 north row
reset          ``u_core_reset``, ``u_axil_reset`` west channel of the south row, 150 to 570 um
                                                  from the south edge, beside the reset pins
capture        each SRAM wrapper                  14 um strip west of its macro, 140 to 535 um
                                                  from the band end, beside the read data pins
============== ================================== ================================================

The east margin is kept free of cells by a soft placement blockage, because with the output
units in it its wires overfilled it (run r06). The gap of columns 4/5 south carries wires
only, because the BCH solver's wide registers overfilled its mouth (runs r14 and r16).
Regions for single modules of the decoder, such as its register files, made the route far
worse (runs r02 and r08) and are not used.

No region may start above 65%. The decoder starts at 61.2% in the base revision and at
63.2% in the final revision (run r17), whose added logic sits in the decoder. Should the
final revision's logic grow towards the 8% allowed for, the boundary between the decoder
and the output units, which start at about 29%, moves east into the band in front of
column 5.
Regions are re-implemented with the standard cells and are not part of the frozen
floorplan.

The reset synchronizers of the top level stand beside the reset pins, because each pin has
5 ns to its synchronizer (run r11).

Global placement is routability-driven, which keeps the decoder's wide register files out of
the channel mouths (run r07). Before design repair each unit's loads of a reset net get a
buffer of their own at their centre, so that repair does not string the whole-die net into
one chain (run r10), and timing is repaired once more after legalization (run r14).

6 Pins
======

The pins are placed by edge and range as given below, on met3 on the west edge and on met2
on the south and north edges. No pin is on the east edge.

======================================================== ======== ===========================
Pins                                                     Edge     Range (um)
======================================================== ======== ===========================
``clk``, ``axil_clk``                                    west     20 to 140 from the south
``rst_n``, ``axil_rst_n``, ``test_mode``, ``scan_*``     west     160 to 560 from the south
``smp_*``, ``tim_*``                                     west     1301.4 to 1784.5, beside
                                                                  the bootstrap detector
``fft_*``                                                south    511.70 to 621.52, gap 1/2
``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``             north    1664.46 to 1854.32, gap 3/4
``s_axil_ar*``, ``s_axil_r*``, ``m_axis_*``              north    2280.86 to 2405.40, gap 4/5
======================================================== ======== ===========================

The AXI pins are split over two gaps so that neither channel overfills. Both clocks enter
within 150 um of the southwest corner, where the clock trunk starts.

7 Power grid
============

The grid is given below. The block's supply pins are its met5 straps, and the rest of met5
is left to the chip.

========== ====================================================================================
Layer      Shapes
========== ====================================================================================
met1       rails of 0.48 um along every row
met4       pairs of 1.6 um straps every 40.48 um over the band and channels (8% of met4)
met5       two straps per macro row over the macros' ground and power stripes, which the
           quarter turn makes horizontal near their short edges, and a pair of 3.2 um straps
           along the middle of the band (0.70% of met5 in all)
========== ====================================================================================

The SRAM supplies ``vccd1`` and ``vssd1`` join ``VDD`` and ``VSS``. Signals stay on met1 to
met4.

8 Measured figures
==================

The figures below come from the placement stage of runs r22 (base) and r19 (final), both
with the regions of section 5 and the scan chains stitched, at ``ss_100C_1v60`` with 5%
on-chip variation, 0.4 ns setup uncertainty and ideal clocks. Clock tree, detailed routing
and the fast corner were not run, so hold is shown before its repair. The two failing hold
ends are inputs on ``axil_clk`` (``scan_in[0]``, ``s_axil_araddr[4]``), whose clock comes up
to 0.7 ns late by its source latency.

========================================= ================ ================
Figure                                    Base, run r22    Final, run r19
========================================= ================ ================
Synthesized cells                         88,694           91,416
Cells after placement                     125,233          128,025
Standard-cell area (um2)                  1,088,619        1,119,095
Utilization                               43.70%           44.93%
Decoder region density                    61.3%            not listed
Other unit regions                        27.4 to 32.3%    not listed
Setup WNS (ns)                            +1.344           +0.787
Setup TNS (ns)                            0.00             0.00
Hold WNS before the tree (ns)             -0.122           -0.122
Gcell edges short at global route         74               1,860
Worst gcell                               159%             161%
========================================= ================ ================

9 Routing limits
================

The macros block met1 to met4, so every east-west wire crosses the band (496.8 um) or one of
the margins (42 um together), and every wire between a channel and the band crosses the
channel's mouth. The global route at placement showed these crowded places, in order of
discovery.

========================== ========================================= ===================================
Place                      Cause                                     Remedy
========================== ========================================= ===================================
Mouth of gap 2/3 north     decoder register files in the channel     routability-driven placement (r07)
Mouth of gap 1/2 south     gap narrowed below 120 um                 width kept at 120 um (r04)
East margin                output units in a 30 um margin            margin kept free of cells (r06)
Mouth of gap 4/5 south     BCH solver registers in the channel       south half of the gap free (r18)
Band in front of column 3  decoder's east-west traffic               open
========================== ========================================= ===================================

The last one remains. The decoder fills the band from column 2 to column 4 and the gaps on
both sides of column 3, so its east-west traffic crosses column 3 within the band and the
margins alone. Runs r18 to r22 left 74 to 1,860 gcell edges short there, about 2 to 3
tracks each, and the figure moves with every synthesis. Detailed routing was not run, so whether it clears them is not shown. Within
the 3:2 outline no change of channel widths, regions or placement settings that was tried
removed it (runs r02 to r22). A taller band needs a larger die. Less traffic needs a change
in the decoder or in the order of the macro columns.

10 Revision identity
====================

Both revisions are delivered in one outline. The final revision keeps the die area, pins,
macro placement and power grid of the base revision, and only its standard cells, regions
and clock tree are implemented again. ``scripts/check_revisions.py`` compares the final
DEFs of the two revisions and reads the clock reports of both. The items compared are given
below.

==================== ===========================================================================
Item                 Held equal between the revisions
==================== ===========================================================================
Units                database units per micron
Die area             every point of ``DIEAREA``
Pins                 set of names, and for each pin its direction, the layer and rectangle of
                     every shape of every port, its placement point and its orientation
Pin order            names in order along each edge, supply pins excluded
Macros               every component of master ``sky130_sram_2kbyte_1rw1r_32x512_8``, with its
                     instance name, status, location and orientation
Power grid           every line of the special wiring of each supply net, in the order written
==================== ===========================================================================

Each revision must also hold exactly one macro for each of the ten units of section 2. The
placement status of a pin (placed or fixed) is not compared, because it does not change the
layout. A grid that is written in another order fails, although its shapes are the same.

The clock part reads ``check_clock_slow.rpt``, ``check_clock_typical.rpt`` and
``check_clock_fast.rpt`` of each revision, as written by the clock check of the routed
database. Each report must name extracted wires and the corner of its file, and must hold
exactly one insertion delay line and one skew line for ``clk`` and for ``axil_clk``. Their
figures are compared by the script with the specification's 3.6 ns and 0.7 ns, whatever
word or limit the report itself gives, so a report written with a relaxed limit still fails.

A check that cannot run fails. A missing file, a DEF without ``END DESIGN`` or with a
section whose count differs from the statements read, a missing or duplicated report line
and a figure that cannot be read all give a failing line, and every comparison that depends
on them fails as not run. The script prints one line per check with its figure and limit,
then a summary, and exits with 1 on any failure.

The DEFs are read line by line, and the nets, which make up most of a routed DEF, are
passed over by a search for the end of their section. Two routed DEFs of 188 MB each were
compared in 1.9 to 2.9 s of wall time with 21 MB of memory, with the files in the page cache.

The self-test (``scripts/check_revisions.py --self-test``) runs the script on small DEFs and
reports in ``tests/cases/revisions``. Each case must end with the exit status given below and
fail exactly the checks listed.

========================== ========================================== ===========================
Case                       Input                                      Failing checks
========================== ========================================== ===========================
Identical outline          final DEF with other cells, nets and       none
                           statement order, good reports
Base against itself        base DEF twice                             none
Pin moved                  ``smp_valid`` moved past ``tim_valid``     pins, west edge order
Macro moved                ``u_ldpc_llr3`` moved by one site          macro placement
Macro turned               ``u_ldpc_llr4`` turned from FE to W        macro placement
Macro missing              ``u_ldpc_cn1`` removed                     macro units, placement
Grid changed               one met4 strap moved                       power grid
DEF cut short              file ends inside the nets                  reading and all compares
DEF missing                no file                                    reading and all compares
Corner missing             no fast report                             all five of that corner
Line missing               no ``axil_clk`` skew line at typical       that line
Insertion delay over cap   ``clk`` at 3.652 ns, slow                  that line
Skew over limit            ``clk`` at 0.734 ns, report limit 0.8 ns   that line
Figure unreadable          ``nan`` in a fast insertion delay          that line
Wires estimated            reports of the clock tree database         the three report headers
========================== ========================================== ===========================

All 15 cases gave the expected result. The final revision has not yet been routed, so the
check has not run on the two revisions' final DEFs and clock reports. It ran on placement
DEFs and on routed DEFs of trial runs of the base revision, and the results are given below.

=============================================== ==================================================
DEFs compared                                   Result
=============================================== ==================================================
A placement DEF with itself                     pass
The routed DEF of one run, the final DEF of     pass
another
A final DEF, and a copy with one pin moved by   fail on the pins, the west edge order, the macro
1.36 um, one macro turned and one via of the    placement and the power grid
grid moved
A final DEF, and a copy cut at 150 MB           fail, the copy cannot be read
Two placement DEFs of the present outline       fail on 51 ``fft_*`` pins, which had been moved
                                                between the runs
A placement DEF of an earlier outline, and one  fail on the die area, 250 of the 286 pins and
of the present outline                          all ten macros
=============================================== ==================================================

The clock part has run on the self-test's reports and on the reports of two trial runs. It
failed the four reports on estimated wires and a slow insertion delay of 3.969 ns after the
clock tree stage, and passed the slow and fast reports of a routed database.
