.. ============================================================================
.. f10_pin_edges.rst: pins on the specification's edges in the 46% outline
.. ============================================================================

=====================================================
f10 to f12 Pins on the specification's edges, 46% die
=====================================================

1 Cause
=======

The first pass placed the FFT pins on the west edge and the AXI pins on the east edge, and
the floorplan check was written to expect them there. The specification puts the FFT pins
south, the AXI pins north and nothing east, and its outline is 46% with the final netlist
(2835.6 x 1890.4 um), not the 2857.5 x 1905.0 um of the first pass. With the check set back
to the specification's edges, the layout of commit 720f1a3 fails it (trial f10):

.. code-block:: text

   FAIL  signal pins on their edges                   187 off                    fft_cell[0] (west), ...
   FAIL  no pins on the east edge                     136                        0

2 Trials
========

Each trial ran the floorplan, scan swap, placement and the floorplan check on the base
revision; f12 also ran on the final revision. The congestion figure counts the gcell edges of
the placement's global route over the derated capacity. On this machine the layout of
720f1a3 gives the report's cap of 20,000 with the same settings (trial f10), against 11 in
its earlier run r48, so the trials are compared with each other only.

===== ============================================================ ========= ======== ========
Run   Change                                                       Setup     Decoder  Gcell
                                                                   (ns)      region   edges
===== ============================================================ ========= ======== ========
f10   layout of 720f1a3, check on the specification's edges        +0.358    not read 20,000
f10a  46% die; AXI pins north and FFT pins south over gap 1/2      -0.199    60.5%    16,062
      (120 um); register interface and frame control under the
      AXI pins; BCH in the band east of the decoder; decoder
      takes the band of column 4
f10b  BCH in the band of column 2                                  +0.300    60.5%    11,077
f10c  west channel 34 um, gap 1/2 126 um, gaps 2/3 and 3/4 120 um  +0.391    61.9%    10,268
f11   decoder also in the band of column 5; FFT capture region;    -1.388    52%      11,839
      pins copied exactly; 20 um band straps
f12   f11 without the band of column 5                             +0.321    61.9%    10,347
===== ============================================================ ========= ======== ========

In f10a the BCH result reached the frame control 2 mm away 0.11 ns late, and the west
channel, with the reset, test and scan pin wires beside the read port of ``u_peq_cells0``,
held 72 wires on 83 tracks (87%). In f11 the decoder's reduction over the lanes into
``u_ldpc.dirty`` stretched across the wider region and missed by 1.39 ns.

The base revision of f10c was routed with the tree builder's clock tree (run r51): 0 router
and 0 antenna violations in 237 s, setup -0.240 ns on the route and +0.075 ns after the
repair rounds, hold +0.023 ns. The final revision of f10c (run r52) ended its route with 278
violations, all at met2 pins of the north and south edges: its pins had been copied from the
base by centre and size in microns, which put 119 of them 1 nm off and past the die edge.
Since f11 the final revision copies each pin shape in database units, and the revision check
finds the pins of both placements identical.

3 Review
========

The floorplan of f10c was given with the requirements and the plan to a reviewer that had
no part in it. Its findings and their outcome are in the design review (section 3). Those
acted on before f12 were the copied pins, the drop on the band strap, the FFT capture
registers away from their pins and the decoder region; the decoder's extension was tried
(f11) and withdrawn.

4 Result
========

At the first global placement of f12 every item of the floorplan check passes on both
revisions.

========================================= ============ ============
Figure                                    Base, f12    Final, f12
========================================= ============ ============
Utilization                               44.72%       45.38%
Decoder region                            61.9%        63.0%
Interface region                          51.5%        54.4%
Setup WNS at placement (ns)               +0.321       +0.249
Gcell edges over the derated capacity     10,347       11,783
========================================= ============ ============

The channel counts of the check leave out the units' own nets along each channel; counted
across cuts of the f10c layout, gap 1/2 carries 373 nets at its south mouth (94% of its met2
and met4 tracks) and 343 at its north mouth. The base still routed clean on it (r51).
