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
the core area less the ten macros, at the first global placement.

The outline comes from the final netlist at its first global placement (run r26), as the
table shows. The final revision adds 1.9% of standard-cell area to the base, so the base
starts at about 45%.

======================================== ==============
Item                                     Area (um2)
======================================== ==============
Standard cells of the final revision     1,109,684
Free area at 46%                         2,412,400
Ten macros, 10 x 683.1 x 416.54          2,845,385
Core, six rows clear of the long edges   5,257,300
Die, 2835.6 x 1890.4 um                  5,360,418
======================================== ==============

The core stands 2.76 um in from the west and east edges and 16.32 um (six rows) in from the
south and north edges, so that the met1 rails do not reach the boundary. The die area lies
within the limits of 5,300,000 to 5,361,000 um2 and the aspect is 1.50. The base measures
44.72% at its first global placement (run f12).

The repairs of run b01 added 60,600 um2 (6.8%) of standard cells to the base netlist in the
same outline. The base now measures 47.46% at its first global placement (run r93), and the
final revision is expected at about 48%.

2 Macro grid and orientation
============================

The ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros stand in five columns of two, one
macro against the north edge and one against the south edge. Columns 1, 2, 4 and 5 are
pillars: each macro is turned a quarter turn, so that it is 416.54 um wide and 683.1 um tall,
and a band of rows 483.0 um tall runs between them. Column 3 is flat: its macros stand
unturned, 683.1 um wide and 416.54 um tall, which leaves 1,011.8 um of rows between them.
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
so any cut through the decoder meets 1,600 to 1,800 nets. In front of a pillar the band and
the two margins hold about 1,270 usable tracks, and a decoder region that straddled a
pillar column did not route (runs f01 to f07, c06). With column 3 flat, the decoder takes
the middle of that column and the gaps on both sides, and a cut through it meets about
1,000 um of rows either way.

Every macro writes on port 0 and reads on port 1, so each has both clock pins in use, and
no macro with one clock pin can take a far corner slot. The far corner slots of column 5
hold the check-node memories beside the decoder's east part, and their clock pins, 3.8 to
4.1 mm from the clock pins, are the farthest sinks of the clock distribution.

The macros' top edges lie 0.8 um above a multiple of 6.9 um, which the router's grid needs
at the macro pins. The columns start on the 0.46 um site grid. The positions are given
below.

======================== ======================= =========================================
Item                     Position (um)           Rule
======================== ======================= =========================================
South pillars            21.5 to 704.6           704.6 = 102 x 6.9 + 0.8
Band                     704.6 to 1187.6         483.0 um of rows between the pillars
North pillars            1187.6 to 1870.7        1870.7 = 271 x 6.9 + 0.8, at least 15 um in
South flat macro         25.86 to 442.4          442.4 = 64 x 6.9 + 0.8
Middle of column 3       442.4 to 1454.16        1,011.8 um of rows
North flat macro         1454.16 to 1870.7       same top edge as the north pillars
Column west edges        36.8, 579.14, 1115.96,  from the channel widths of section 4
                         1919.58, 2386.02
======================== ======================= =========================================

3 Margins
=========

The pillars stand 21.5 um from the south edge and 19.7 um from the north edge, the flat
macros 25.86 um and 19.7 um. The margins carry the port 1 controls of the pillars (read
address, clock and chip select), the write ports of the flat macros and the east-west wires
between neighbouring channels of a row. No cell stands in them, because the core ends
16.32 um from the edges and the taps' halo cuts the rows within 5.2 um of each macro.

4 Channel widths
================

The macros block met1 to met4, so every wire between the units runs in the band, in the
middle of column 3 and in the channels between the columns. Each gap carries the pins of
the pillars beside it, about 70 wires for a write port and 35 for a read port, and the gap
west of the flat column also carries the flat macros' write ports and controls. The gap of
columns 1/2 is also the way in for the pins of the north and south edges (section 6). The
widths are given below.

========== =============== ===================================================================
Channel    Width (um)      Carries
========== =============== ===================================================================
West       34.04           clock trunk, read port of ``u_peq_cells0``, reset, test and scan
                           pin wires up to the band
Gap 1/2    125.80          AXI pins and the register interface and stream output (north),
                           FFT pins and capture and the front units (south), ports of
                           ``u_bsd_delay``, ``u_peq_cells0`` and the read port of
                           ``u_ldpc_llr0``
Gap 2/3    120.28          write port of ``u_ldpc_llr0`` and ``u_peq_cells1``, the flat
                           macros' write ports and controls, decoder
Gap 3/4    120.52          read ports of ``u_ldpc_llr2`` and ``u_ldpc_llr4``, decoder
Gap 4/5    49.90           write ports of column 4, read ports of column 5, no cells
East       33.04           write ports of column 5, no cells
========== =============== ===================================================================

The die leaves 480.8 um for the six channels. Each width is set against the channel's
met2 and met4 tracks (0.46 and 0.92 um pitch, less two power straps every 40.48 um):

- Gap 1/2 takes 136 AXI pins across its north mouth and 51 FFT pins across its south mouth.
  At 0.92 um on met2 and on met4 the 125.8 um gap less 4 um at each side (117.8 um) holds
  128 slots per layer, 256 in all, so the AXI pins fill 53% of them. Along the gap the
  north half carries 225 wires on 397 tracks (57%) and holds the register interface and
  frame control, 33,300 um2 of synthesized cells, at 51.5% of its rows. A gap below 120 um
  had overfilled its south mouth before (run r04).
- The west channel carries the 38 reset, test and scan pin wires from 160 to 300 um up to
  the band beside the read port of ``u_peq_cells0``: 72 wires on 114 tracks (63%) at
  34 um, where 24 um gave 87% (trial f10b).
- Gap 4/5 and the east margin keep their earlier widths, at which their 107 and 72 wires
  fill 68% and 71% of their tracks.
- What the wires do not need goes to the two gaps beside the flat column, where the
  decoder is.

The floorplan check counts the wires of each channel against its met2 and met4 tracks: the
nets on the macro pins that face the channel and the pins whose nearest channel it is. It
leaves out the units' own nets along the channel, which a count of nets across cuts in the
placed layout puts at 90 to 373 per cut (section 9). The counts of run f12 are given below.

========== ===================== =====================
Channel    North (wires/tracks)  South (wires/tracks)
========== ===================== =====================
West       35 / 114 (31%)        72 / 114 (63%)
Gap 1/2    225 / 397 (57%)       156 / 397 (39%)
Gap 2/3    134 / 379 (35%)       134 / 379 (35%)
Gap 3/4    59 / 379 (16%)        59 / 379 (16%)
Gap 4/5    107 / 158 (68%)       107 / 158 (68%)
East       72 / 102 (71%)        72 / 102 (71%)
========== ===================== =====================

5 Regions
=========

Every cell of a unit is held in an exclusive placement region of its unit, found by the
unit's instance name. Repair buffers and the top level's cells join the region of most of
the cells that they drive. A unit's boxes touch, so that its own wires need not cross a
macro. Each unit that ends an interface stands against its pins. The regions are given
below.

============== ================================== ================================================
Region         Units                              Boxes
============== ================================== ================================================
decoder        ``u_ldpc``                         middle of column 3, gaps 2/3 and 3/4 full
                                                  height, band in front of column 4 and the east
                                                  150 um of the band in front of column 2
interface      ``u_reg``, ``u_l1c``               gap 1/2 north half, under the AXI pins
front          ``u_sig``, ``u_peq``               gap 1/2 south half above the FFT capture, band
                                                  in front of column 1 below its north third
fft            FFT capture registers of the top   the south 120 um of gap 1/2, over the FFT pins
               level
bootstrap      ``u_bsd``                          north third of the band in front of column 1,
                                                  at the front end pins
bch            ``u_bch``                          band in front of column 2 but its east 150 um
reset          ``u_core_reset``, ``u_axil_reset`` west end of the band, 160 um from its south
                                                  edge
capture        each SRAM wrapper                  14 um strip beside its macro's read data pins:
                                                  west of a pillar, 140 to 535 um from the band
                                                  end; on the middle's side of a flat macro, 140
                                                  to 535 um from its west end
============== ================================== ================================================

The frame control sequences the front units and the bootstrap detector (93, 36 and 35 nets
to the equalizer, the signaling decoder and the detector in the synthesized netlist) and
takes the BCH decoder's result (31 nets), so the interface region opens onto the band of
columns 1 and 2 where those units stand. With the BCH decoder in the band east of the
decoder, its result reached the frame control 0.11 ns late at placement (trial f10a); in
the band of column 2 the placement met timing with 0.39 ns to spare (run f10c). The
decoder region also took the band in front of column 5 in trial f11: the region then
started at 52%, but its wide reductions over the lanes missed by 1.39 ns at placement and
the placement's route was more crowded (11,839 gcell edges against 10,347), so the band in
front of column 5 holds only cells of no unit.

The east margin and the gap of columns 4/5 carry wires only, under soft placement
blockages: in the south half of the gap the BCH solver's wide registers overfilled its
mouth (runs r14 and r16), and with output units in its north half the mouth under
``u_ldpc_llr2`` asked for 250% of its tracks (runs r27 and r31). The band in front of
column 5 holds no region and takes only cells of no unit. Regions for single modules of the
decoder, such as its register files, made the route far worse (runs r02 and r08) and are
not used.

The densities at the first global placement of run f12 are given below. No region may
start above 65%. With the repairs of run b01 the decoder's region reached 66.7% in the base
(run r90), so it took the east 150 um of the band in front of column 2 from the BCH decoder.
The decoder's region then starts at 63.5% and the BCH decoder's at 51.9% (run r93).


============== ============ ============
Region         Base, f12    Final, f12
============== ============ ============
decoder        61.9%        63.0%
interface      51.5%        54.4%
front          41.8%        41.6%
bootstrap      42.0%        41.7%
bch            33.0%        33.1%
fft            8.7%         8.5%
============== ============ ============

Global placement is routability-driven, which keeps the decoder's wide register files out of
the channel mouths (run r07). Before design repair each unit's loads of a reset net get a
buffer of their own at their centre, so that repair does not string the whole-die net into
one chain (run r10), and timing is repaired once more after legalization (run r14). The
reset nets and the scan enable get trees of leaves of at most 24 pins within 180 um and
upper levels within 600 um, held from repair (``flow/reset_tree.tcl``): left to repair,
the scan enable's chains went round the mouth of gap 1/2 and reached 4.63 ns of slew at
ss (run s06). At each level the items inside a channel between two macros are clustered
apart from those of the open core, and a cluster that mixes the two has its buffer outside
the channel's mouth on the channel's axis: a tree net fed across the corner of gap 1/2's
mouth was routed 2,281 um for 314 um (run s10, ``runs/r69_tree_channels.rst``). The routed
repair then takes the tree like any other net. and2_0 and conb_1 keep one site free on each side, since beside some cells
they break npc.2 (runs s06, s07).

6 Pins
======

The pins stand on the specification's edges, as given below. The north and south pins stand
over the gap of columns 1/2, so that their wires run straight into the units that end them
and no pin wire crosses a macro row.

======================================================== ======== ============== ===========
Pins                                                     Edge     Range (um)     Layers
======================================================== ======== ============== ===========
``clk``, ``axil_clk``                                    west     20 to 140      met3
``rst_n``, ``axil_rst_n``, ``test_mode``, ``scan_*``     west     251.3 to 298.9 met3
``smp_*``, ``tim_*``                                     west     1093.1 to      met3
                                                                  1172.0
``m_axis_*``                                             north    457.5 to 485.1 met2, met4
``s_axil_*``                                             north    495.2 to 574.5 met2, met4
``fft_*``                                                south    457.5 to 503.5 met2
======================================================== ======== ============== ===========

Ranges on the west edge count from the south edge, and those on the north and south edges
from the west edge. No pin is on the east edge. Both clocks enter within 150 um of the
southwest corner, where the clock trunk starts, and the reset, test and scan pins stand
above them, within 320 um of the corner. The AXI pins need both met2 and met4 across the
gap, so they are placed by range and not as ordered groups, which take one layer each. The
final revision copies the base's pins shape for shape in database units; copied by centre
and size in microns, 119 met2 pins came out 1 nm off, stood past the die edge, and the
final revision's route ended with 278 violations at them (run r52). The floorplan check
holds every pin to its edge; on the earlier pins, with the FFT pins west
and the AXI pins east, it failed 187 pins and 136 pins on the east edge (trial f10, the
layout of commit 720f1a3).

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
met5       two straps of 1.74 um per pillar row over the pillars' ground and power stripes,
           which the quarter turn makes horizontal near their short edges; one pair of 5 um
           straps over each flat macro, whose supply stripes run north to south along its
           short edges; a pair of 20 um straps along the middle of the band (3.54% of met5
           in all)
========== ====================================================================================

The chip's met5 meets the block's straps only at the block's west and east edges, so each
strap is fed at both ends and drops most at its middle. A rail's 83 mA carried by two straps
of width W um across the 2.83 mm core drops about 0.42 / W volts there, so a rail needs
about 20 um of strap in all to stay under 3% if the current splits by width. It does not:
the decoder's current enters the band strap near its middle. A mesh model of the placed
grid (met5 and met4 at nominal sheet resistance, 83 mA, fed only at the strap ends) read
60.7 mV (3.4%) on VDD with 10 um band straps, 47% of the rail's current in the band strap,
and 38.0 mV (2.1%) with 20 um ones. Each rail therefore has 33.5 um: 20 um in the band,
2 x 5 um in the flat rows and 2 x 1.74 um in the pillar rows. The sign-off configuration
feeds each strap at its two ends.

The SRAM supplies ``vccd1`` and ``vssd1`` join ``VDD`` and ``VSS``. Signals stay on met1 to
met4.

8 Measured figures
==================

The figures below come from the placement stage of run f12, with the regions of section 5
and the scan chains stitched, at ``ss_100C_1v60`` with 5% on-chip variation, 0.4 ns setup
uncertainty and ideal clocks. Utilization and region density are read at the first global
placement (``4_global.odb``), the rest after the repairs.

========================================= ================ ================
Figure                                    Base, run f12    Final, run f12
========================================= ================ ================
Utilization at the first placement        44.72%           45.38%
Decoder region density                    61.9%            63.0%
Setup WNS at placement (ns)               +0.321           +0.249
Gcell edges over the derated capacity     10,347           11,783
========================================= ================ ================

The last row counts the gcell edges of the placement's global route that exceed the
capacity derated for pin access (met1 0.6, met2 0.45, met3 0.2, met4 0.15); all of them
still have free tracks. On this machine the earlier floorplan gave the report's cap of
20,000 entries with the same settings (trial f10), so the count is read against that and not
against the earlier runs' figures.

9 Routing
=========

The global route at placement showed these crowded places, in order of discovery.

========================== ========================================= ===================================
Place                      Cause                                     Remedy
========================== ========================================= ===================================
Mouth of gap 2/3 north     decoder register files in the channel     routability-driven placement (r07)
Mouth of gap 1/2 south     gap narrowed below 120 um                 width kept at 120 um or more (r04)
East margin                output units in a 30 um margin            margin kept free of cells (r06)
Mouth of gap 4/5 south     BCH solver registers in the channel       south half of the gap free (r18)
Mouth of gap 4/5 north     final revision's output units in the gap  whole gap free (r31)
Band in front of column 3  decoder's traffic across the pillars      column 3 flat (f08)
West channel south         reset, test and scan wires at 24 um       channel widened to 34 um (f10c)
Frame control to BCH       BCH decoder east of the decoder           BCH in the band of column 2 (f10b)
========================== ========================================= ===================================

The most crowded places of run f12 are the two mouths of gap 1/2, with the AXI and FFT
pins, and the middle of the decoder, where the placement reaches its density target. A
count of nets across cuts of the placed layout of run f10c gave 373 nets across gap 1/2
south at the band mouth (94% of its met2 and met4 tracks, 222 of them the front units'
own), 343 across gap 1/2 north, 304 and 306 across gap 2/3 and 90 across the west channel,
and the router's global route put the south mouth of gap 1/2 at 125% of what detailed
routing fills. The base revision still routed with no violation (run r51).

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

All 15 cases gave the expected result. On the release layouts of both revisions (runs r61
and r62) the check finds outline, pins, pin order, macro placement and grid identical, and
fails only on the clock caps at the slow corner. Earlier it ran on placement and trial DEFs, with the results
given below.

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
