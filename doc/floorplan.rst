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

The ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros stand in five columns of two, one
macro against the north edge and one against the south edge. Columns 1, 2, 4 and 5 are
pillars: each macro is turned a quarter turn, so that it is 416.54 um wide and 683.1 um tall,
and a band of rows 496.8 um tall runs between them. Column 3 is flat: its macros stand
unturned, 683.1 um wide and 416.54 um tall, which leaves 1,025.6 um of rows between them.
The assignment of the macros to the columns is given below.

========== ================= ================ ================ ================ ================
Row        Column 1          Column 2         Column 3 (flat)  Column 4         Column 5
========== ================= ================ ================ ================ ================
North      ``u_bsd_delay``   ``u_ldpc_llr0``  ``u_ldpc_llr1``  ``u_ldpc_llr2``  ``u_ldpc_cn0``
South      ``u_peq_cells0``  ``u_peq_cells1`` ``u_ldpc_llr3``  ``u_ldpc_llr4``  ``u_ldpc_cn1``
========== ================= ================ ================ ================ ================

The pillars of the north row are placed R90 and those of the south row MYR90, so the two rows
are mirror images about the band and port 0 (write address, clock and controls) faces the
band in both. Read data leaves each pillar on its west side. The flat macros are placed MX in
the north row and R0 in the south row, so that the read port's data (port 1, on the macro's
top edge) faces the middle. Their write data and mask (port 0, on the other long edge) run in
the edge margin to the macro's west end, where port 0's address, clock and controls are.

The column is flat because of the decoder. Its shifters join every lane to every LLR word,
so any cut through the decoder meets 1,600 to 1,800 nets. In front of a pillar, the band and
the two margins (538.8 um) hold about 1,270 usable tracks, and the decoder's region, which
straddled column 3 in the plan's arrangement, did not route (runs f01 to f07, c06). With
column 3 flat, the decoder takes the middle of that column and the gaps on both sides, and a
cut through it meets about 1,000 um of rows either way. Two flat columns leave the gaps too
narrow for the pillars' pins (run f08b). This arrangement departs from the plan, whose
outline of 2,420 x 1,613 um allowed only two rows of pillars; the block is 2.5 times the
planned size, and the larger outline leaves room for one flat column.

The macros' top edges lie 0.8 um above a multiple of 6.9 um, which the router's grid needs
at the macro pins. The columns start on the 0.46 um site grid. The positions are given
below.

======================== ======================= =========================================
Item                     Position (um)           Rule
======================== ======================= =========================================
South pillars            21.5 to 704.6           704.6 = 102 x 6.9 + 0.8
Band                     704.6 to 1201.4         496.8 um of rows between the pillars
North pillars            1201.4 to 1884.5        1884.5 = 273 x 6.9 + 0.8, at least 15 um in
South flat macro         25.86 to 442.4          442.4 = 64 x 6.9 + 0.8
Middle of column 3       442.4 to 1467.96        1,025.6 um of rows
North flat macro         1467.96 to 1884.5       same top edge as the north pillars
Column west edges        22.54, 518.88,          from the channel widths of section 4
                         1096.64, 1940.74,
                         2407.18
======================== ======================= =========================================

3 Margins
=========

The pillars stand 21.5 um from the south edge and 20.5 um from the north edge, the flat
macros 25.86 um and 20.5 um. The margins carry the port 1 controls of the pillars (read
address, clock and chip select), the write ports of the flat macros and the east-west wires
between neighbouring channels of a row. No cell stands in them, because the core ends
16.32 um from the edges and the taps' halo cuts the rows within 5.2 um of each macro.

4 Channel widths
================

The macros block met1 to met4, so every wire between the units runs in the band, in the
middle of column 3 and in the channels between the columns. Each gap carries the pins of
the pillars beside it, about 70 wires for a write port and 35 for a read port, and the gap
west of the flat column also carries the flat macros' write ports and controls. The west
pins face the band and the AXI pins the east end of the band, so no pin wire runs down a
channel. The widths are given below.

========== =============== ===================================================================
Channel    Width (um)      Carries
========== =============== ===================================================================
West       19.78           clock trunk from the southwest corner to the band
Gap 1/2    79.80           write and read ports of ``u_bsd_delay`` and ``u_peq_cells0``, read
                           port of ``u_ldpc_llr0``, bootstrap detector and front units
Gap 2/3    161.22          write port of ``u_ldpc_llr0`` and ``u_peq_cells1``, the flat
                           macros' write ports and controls, decoder
Gap 3/4    161.00          read ports of ``u_ldpc_llr2`` and ``u_ldpc_llr4``, decoder
Gap 4/5    49.90           write ports of column 4, read ports of column 5, no cells
East       33.78           write ports of column 5, no cells
========== =============== ===================================================================

The 3:2 die leaves 502.7 um for the six channels. The west channel and the gaps of columns
1/2 and 4/5 have what their wires need at about 70% of their tracks, and the rest goes to
the two gaps beside the flat column, where the decoder is. The floorplan check counts the
wires of each channel against its met2 and met4 tracks. The counts of run f08c are given
below.

========== ===================== =====================
Channel    North (wires/tracks)  South (wires/tracks)
========== ===================== =====================
West       35 / 68 (51%)         36 / 68 (53%)
Gap 1/2    89 / 251 (35%)        105 / 251 (42%)
Gap 2/3    136 / 509 (27%)       134 / 509 (26%)
Gap 3/4    59 / 509 (12%)        59 / 509 (12%)
Gap 4/5    107 / 158 (68%)       107 / 158 (68%)
East       72 / 105 (69%)        72 / 105 (69%)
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
decoder        ``u_ldpc``                         middle of column 3, gaps 2/3 and 3/4 full height
bootstrap      ``u_bsd``                          gap 1/2 north row, north third of the band west
                                                  of gap 2/3
front          ``u_sig``, ``u_peq``               gap 1/2 south row, the rest of the band west of
                                                  gap 2/3
output         ``u_bch``, ``u_l1c``, ``u_reg``    band east of gap 3/4
reset          ``u_core_reset``, ``u_axil_reset`` west end of the band, 160 um from its south
                                                  edge, beside the reset pins
capture        each SRAM wrapper                  14 um strip beside its macro's read data pins:
                                                  west of a pillar, 140 to 535 um from the band
                                                  end; on the middle's side of a flat macro, 140
                                                  to 535 um from its west end
============== ================================== ================================================

The decoder region holds no band in front of a pillar, so that none of its own wires has to
cross a pillar. The east margin is kept free of cells by a soft placement blockage, because
with the output units in it its wires overfilled it (run r06). The gap of columns 4/5
carries wires only, under a soft blockage like the east margin's: in its south half the BCH
solver's wide registers overfilled its mouth (runs r14 and r16), and with the final
revision's output units in its north half the mouth under ``u_ldpc_llr2`` asked for 250% of
its tracks and detailed routing stopped with one short (runs r27 and r31). Regions for
single modules of the decoder, such as its register files, made the route far worse (runs
r02 and r08) and are not used.

No region may start above 65%. The decoder starts at 63.9% in the base revision (run f08c).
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

The pins are placed by edge and range as given below, on met3. No pin is on the north or
south edge, whose length the macros fill.

======================================================== ======== ===========================
Pins                                                     Edge     Range (um from the south)
======================================================== ======== ===========================
``clk``, ``axil_clk``                                    west     20 to 140
``rst_n``, ``axil_rst_n``, ``test_mode``, ``scan_*``     west     714.6 to 854.6, band
``fft_*``                                                west     874.6 to 1031.4, band
``smp_*``, ``tim_*``                                     west     1041.4 to 1191.4, band
``m_axis_*``                                             east     724.6 to 913.0, band
``s_axil_*``                                             east     913.0 to 1181.4, band
======================================================== ======== ===========================

Both clocks enter within 150 um of the southwest corner, where the clock trunk starts. The
plan put the FFT pins on the south edge and the AXI pins on the north edge over the gaps;
with the west channel narrowed to the clock trunk and the output units at the east end of
the band, the pins face the band instead, and no channel carries pin wires.

7 Power grid
============

The grid is given below. The block's supply pins are its met5 straps, and the rest of met5
is left to the chip.

========== ====================================================================================
Layer      Shapes
========== ====================================================================================
met1       rails of 0.48 um along every row
met4       pairs of 1.6 um straps every 40.48 um over the band, the middle and the channels
           (8% of met4)
met5       two straps per pillar row over the pillars' ground and power stripes, which the
           quarter turn makes horizontal near their short edges; one pair of 3.2 um straps
           over each flat macro, whose supply stripes run north to south along its short
           edges; a pair of 3.2 um straps along the middle of the band (1.37% of met5 in all)
========== ====================================================================================

The SRAM supplies ``vccd1`` and ``vssd1`` join ``VDD`` and ``VSS``. Signals stay on met1 to
met4.

8 Measured figures
==================

The figures below come from the placement stage of run f08c, with the regions of section 5
and the scan chains stitched, at ``ss_100C_1v60`` with 5% on-chip variation, 0.4 ns setup
uncertainty and ideal clocks, and from its route (run c07c).

========================================= ================
Figure                                    Base, run f08c
========================================= ================
Synthesized cells                         88,694
Cells after placement                     125,541
Utilization                               43.63%
Decoder region density                    63.9%
Other unit regions                        20.4 to 30.0%
Setup WNS at placement (ns)               +0.867
Hold WNS before the tree (ns)             -0.124
Gcell edges short at placement            133 (derated)
Gcell edges short at the route            1 (derated)
Router and antenna violations             0 and 0
========================================= ================

Since commit 0bc9319 the repairs at placement see the extracted load and add about two
points of utilization after the first global placement. The placement stage therefore
writes the database of the first global placement (``4_global.odb``), and the floorplan
check reads utilization and region density from it and the rest from the repaired
placement: the base reads 43.48% and a decoder region of 63.8% there, against 45.46% and
66.5% after the repairs (run r48).

9 Routing
=========

The global route at placement showed these crowded places, in order of discovery.

========================== ========================================= ===================================
Place                      Cause                                     Remedy
========================== ========================================= ===================================
Mouth of gap 2/3 north     decoder register files in the channel     routability-driven placement (r07)
Mouth of gap 1/2 south     gap narrowed below 120 um                 width kept at 120 um (r04)
East margin                output units in a 30 um margin            margin kept free of cells (r06)
Mouth of gap 4/5 south     BCH solver registers in the channel       south half of the gap free (r18)
Mouth of gap 4/5 north     final revision's output units in the gap  whole gap free (r31)
Band in front of column 3  decoder's traffic across the pillars      column 3 flat (f08)
========================== ========================================= ===================================

With column 3 flat, the gap of columns 1/2 took the FFT pins off the south edge and narrowed
to 79.8 um; the pins moved to the west edge. Its south mouth is the most crowded place left
(148% at the placement's derated route), and detailed routing cleared it. The route of run
c07c closed with no router or antenna violation in 7 min 38 s.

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
