.. ============================================================================
.. f08_flat_column.rst: column 3 turned flat, and the first clean route
.. ============================================================================

==============================================
f08 Flat column 3 and the first clean route
==============================================

1 Cause
=======

Runs f01 to f07 showed that the decoder cannot route while its region straddles a pillar:
any cut through the decoder meets 1,600 to 1,800 nets, and the band and margins in front of
a pillar (538.8 um) carry about 1,270 usable tracks. The three ways out named in run f01 were
a region that does not straddle a macro column, more tracks across the column, or a split of
the decoder's datapath. Runs f08a to f08c try the first two by turning columns flat: a flat
column holds its macros unturned (683.1 um wide, 416.54 um tall) against the same edges,
which leaves 1,025.6 um of rows between them instead of the band's 496.8 um. A flat macro's
read port (port 1, data on its top edge) faces the middle, and its write port's data runs in
the edge margin to the macro's west end, where port 0's controls are. All three start from
the synthesized netlist of commit d34db23 (88,694 cells).

2 Trials
========

The trials are given below. Run f08a keeps the decoder's band boxes in front of columns 2
and 4; runs f08b and f08c give the decoder only the flat columns' middles and the gaps on
both sides of them, full height.

===== ================= ============================= =========================================
Run   Flat columns      Channels (um)                 Placement report route (derated)
===== ================= ============================= =========================================
f08a  3                 40, 100, 130, 130, 70, 32.7   no crowding warning; 18,973 gcells over
                                                      their derated capacity, spread out
f08b  3 and 4           40, 60, 50, 36, 30, 20.2      11,422 gcell edges short, up to 333%,
                                                      every gap; unlikely to close
f08c  3                 20, 80, 161, 161, 50, 30.7    133 gcell edges short, up to 148%,
                                                      "most such dies close"
===== ================= ============================= =========================================

Two flat columns (f08b) leave 236.2 um for six channels, and every gap overfilled with the
pins of the pillars beside it. One flat column leaves 502.7 um. Run f08c gives the west
channel to the clock trunk alone, moves the west pins into the band's height and the AXI and
stream pins to the east end of the band, and gives what the wires do not need to the two
gaps beside the flat column. The floorplan check passes on f08c, with the decoder region at
63.9% and the widest channel load at 69% (gap 4/5 and the east margin)::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 148%
    near (510.6, 648.6) um. With 3523 tracks over 115% and 133 gcell edges short of free
    tracks (0.4 tracks a crowded gcell), most such dies close.
    place: setup WNS 0.867 ns, TNS 0.00 ns, hold WNS -0.124 ns, 125541 cells, utilization 43.63%

3 Route
=======

Runs c07a and c07c took f08a and f08c through the committed clock tree and a route with the
derating of the placement report set before global routing. Both closed::

    c07a  route: setup WNS -4.098 ns, TNS -1522.28 ns, hold WNS -0.149 ns, TNS -0.28 ns,
          0 router violations, 0 antenna violations                              (6 min 17 s)
    c07c  [WARNING GRT-9012] ... 1 gcell edges short of free tracks ... most such dies close
          route: setup WNS -5.520 ns, TNS -2523.80 ns, hold WNS -0.225 ns, TNS -1.13 ns,
          0 router violations, 0 antenna violations                              (7 min 38 s)

Detailed routing of c07c went from 33,380 violations after its first pass to 0 after its
seventh. Run c06 on the pillar floorplan stopped at 40,231.

4 Decision
==========

Column 3 is flat, with the channels of f08c (committed in 71b1d02). The decoder region is
the flat column's middle and the gaps beside it, full height, which f08a shows is not needed
for routing but keeps the decoder's own wires out of the bands in front of the pillars.

5 What the route shows next
===========================

Timing on the extracted wires misses by 4 to 5.5 ns, against +0.57 ns on the estimated
wires after the tree. Two causes show in the paths of c07c:

- The clock tree is 4.70 ns deep at the slow corner with 0.744 ns of skew (clock check on
  the read-back wires), against 3.02 ns estimated. Its seven levels of ``clkbuf_16`` each
  drive 0.35 to 0.47 pF of extracted load.
- Nets across the die (``u_reg`` settings read by ``u_bsd``, 2.2 mm) and the decoder's
  status logic are driven by small cells through 0.05 to 0.6 pF.

The clock check had read its extracted wires without reading them back, and gave 2.02 ns on
this database; that is fixed in 3ca0e34.
