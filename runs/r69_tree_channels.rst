.. ============================================================================
.. r69_tree_channels.rst: tree clusters kept out of the macro channels' mouths
.. ============================================================================

=========================================================
r69 and r70 Tree clusters and the macro channels' mouths
=========================================================

1 The miss of run s10
=====================

The base's whole sign-off of release 1.1 (run s10, layout r67 of commit c920c42) found one
pin over the 1.5 ns slew limit at ``ss_100C_1v60``: ``reset_tree_28901/A`` of the scan
enable tree at 1.512 ns. Its net ``reset_tree_38967`` was traced by name on r67's routed
database. The driver ``reset_tree_38966`` stood at (389, 713) um, just above the top edge
of ``u_peq_cells0`` (y 704.6 um); its loads were ``reset_tree_28903`` at (371, 793) and
``reset_tree_28901`` at (461, 480), inside gap 1/2 between ``u_peq_cells0`` and
``u_peq_cells1``. The pins lay 314 um apart, and the route ran 2,281 um: up to y 792, west
along y 787 to the core's west edge, down that edge to y 16, east along the bottom to
x 479 and up the gap. The global route's congestion report put its worst overflow on the
horizontal edges at the corners of the gap's mouths (x 441 to 462 and 565 to 586 um,
y 704 to 718 um: 24 to 25 wires for 13 to 14 tracks), which a net from the west has to
cross to enter the gap from its north mouth.

The cause lay in the tree's clusters. ``reset_tree_28901`` drove four leaf buffers in the
gap and one at (133, 710) above column 1, so its place at the centre of its loads fell into
the gap, and the upper level fed it from the west across the crowded corner. A probe of
every routed net longer than 2.5 times its pins' box plus 200 um found this net in the base
(r67) and two more tree nets in the final revision (r68), ``reset_tree_19101`` and
``reset_tree_49440`` at 3,353 and 3,243 um, whose pins lay on both sides of ``u_ldpc_llr0``.
Those two stayed under the limit by chance. Releasing the tree for the routed repair alone
(trial e05) took the pin to 1.416 ns in the flow's extraction, which is too little margin
against sign-off's higher reading.

2 Changes
=========

Commit 988f845 made the following changes in ``flow/reset_tree.tcl`` and ``flow/eco.tcl``.

- The channels between side-by-side macros are found from the placed macros: two macros
  less than 200 um apart with at least 50 um of common height and no macro between them.
  Each mouth that opens onto the core, and not onto its edge, is noted.
- At every level of the reset and scan enable trees, the items inside a channel are split
  apart from those of the open core. A channel's lone item joins the open core's items.
- A cluster with some but not all items in a channel gets its buffer 25 um outside that
  channel's mouth on the channel's axis, so that its net runs straight down the channel
  rather than along the corners of the mouth. The mouth is the one nearer the cluster's
  items outside the channel.
- The ECO stage released the tree buffers and their nets before the routed repair, as
  trial e05 did, so that a tree net that still detoured would be repaired like any other.
  This part was withdrawn again (section 4).

3 Results
=========

Both revisions were built from the placement stage on the scan databases of r67 and r68
with the changed files (six threads each, side by side). Runs r69 (base) and r70 (final)
are those builds. The electrical check is sign-off's own, run alone on each layout
(``signoff run ... --only electrical``, about 500 s each).

========================================== ============ ============ ============ ============
Figure                                     r67 (base)   r69 (base)   r68 (final)  r70 (final)
========================================== ============ ============ ============ ============
Scan enable tree buffers                   1,336        1,573        \-           \-
Reset and scan enable tree buffers         1,523        1,759        \-           1,802
Setup WNS after the ECO (ns)               +0.297       +0.248       +0.303       +0.189
Hold WNS after the ECO (ns)                +0.145       +0.135       +0.104       +0.152
Slew or load misses, ECO report            0            0            0            0
Tree nets that detour (probe)              1            0            2            0
All nets that detour (probe)               11           8            7            2
Worst slew at ss, sign-off (ns)            1.512 (s10)  1.488        \-           1.408
Clock insertion at ss, own check (ns)      3.691        3.640        3.559        3.666
Clock skew at ss, own check (ns)           0.606        0.605        0.598        0.665
========================================== ============ ============ ============ ============

No reset or scan enable net detours any more. The base's worst slew is now on a scan data
input, ``u_peq.u_peq_cells0.read_data[25]`` ``SCD``, at 1.488 ns against the flow's 1.365 ns
on the same extraction rules, so sign-off reads that net 9% higher than the flow; its
margin is 12 ps. The nets that still detour are logic nets into gap 1/2 and across
``u_peq_cells1``, which the routed repair buffers.

The clock check's insertion delay at ss moved by -51 ps on the base and +107 ps on the
final revision with the changed placement, so both revisions now miss the 3.6 ns cap by
40 to 66 ps (``signoff/pending``, ``clock_insertion``). The pads on the early branches are
still timed on placement estimates.

4 The trees released in the ECO, withdrawn
==========================================

The base's whole sign-off of release layout r71, built from a clean clone of commit
4d1cf35 and equal to r69 figure for figure, was stopped after its first 37 minutes (run
s12). By then it had two failures that r67 did not have:

- slack, recovery in ``scan_shift`` at ss: -0.411 ns from ``rst_n`` to
  ``u_ldpc.first_iteration`` ``RESET_B``, 54 of 997 endpoints. The path runs through
  released tree buffers that the routed repair had turned into buf_1 and clkbuf_1
  (``reset_top6349``, ``reset_top6345``) with ``load_slew`` buffers between them. The
  flow's repair reads only the functional mode, where the reset's recovery has room, and
  sizes for area. r67 had +2.554 ns on the same check.
- antenna: 2 nets into ``u_ldpc_llr1`` ``din0[11]`` and ``din0[12]`` (side area ratio 684
  and 675 on met4 against 400). Their drivers are ``load_slew`` buffers that the routed
  repair put about 185 um from the pins, by the macro input buffers, which stand by the
  macro's west edge, since its north edge has no rows.

The release of the trees in the ECO stage was therefore taken out again. The clusters of
section 2 alone leave no tree net detouring. The ECO stage was run again on the routes of
r71 and r72 without the release (trial r73 and r74).
