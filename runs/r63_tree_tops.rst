.. ============================================================================
.. r63_tree_tops.rst: slew and load at the tree tops and round the macros
.. ============================================================================

=====================================================
r63, r64 and e04 Slew and load at the tree tops
=====================================================

1 Misses of the release runs
============================

Sign-off's electrical check of release 1.0 found 29 pins over the 1.5 ns slew limit at
``ss_100C_1v60`` and 2 repair buffers over their load in the base (run s08), and 14 pins in
the final revision (run s09). Each net was traced by name on the routed databases of runs
r61 and r62. The causes are given below.

============================== ============================================= ============
Nets                           Cause                                         Worst at ss
============================== ============================================= ============
Top of the core reset tree     one repeater drove 7 tree buffers over         2.82 ns
(``reset_trunk6338``, base)    2.1 x 1.25 mm, 5,635 um of wire
Top of the scan enable tree    the same, 6 buffers, 4,724 um of wire          2.16 ns
Upper tree nets (final,        tree buffers meant for a place on a macro      2.51 ns
``reset_tree_19088``)          joined no region, and the legalizer put them
                               up to 1,080 um from their loads
``test_mode`` (base)           a repair chain from the port buffer crossed    2.83 ns
                               the core four times, x 575 to 1,260 um
Repair buffers round gap 1/2   buffers of the routed repair whose place fell  2.38 ns
(``load_slew6447x``)           on a macro or in another unit's fence went to
                               the free rows by the west edge
SRAM inputs (``wmask0``,       the macro input buffer was meant for the edge  1.59 ns
``din0`` of the flat macros    strip beyond a macro flush with the core, and
and of ``u_peq_cells1``)       the legalizer put it on the far side
============================== ============================================= ============

2 Changes
=========

Commit c936c3d made the following changes.

- A tree's top inputs are joined in pairs of neighbours behind a buffer between them, each
  input through repeaters every 600 um where it stands more than 500 um away, until the
  rest lie within 600 um. The trunk then runs from the driver to their centre.
- ``test_mode`` gets the held tree of ``scan_en``: its loads go back onto the port's net and
  the buffers and inverters left without loads are taken out.
- Every tree buffer is placed at the nearest place off the macros, and so is any new cell
  that stands on a macro before it joins the region it stands in.
- The ECO stage releases the regions before the routed repair, which legalizes its own
  buffers.
- Macro input and output buffers go only to places inside the rows.

3 Results
=========

Both revisions were built from the placement stage with the changes of the tree tops and
``test_mode`` (runs r63 and r64, four threads each). The clock stage and the ECO stage
there predate the last three changes. The ECO of the base was then run again with the
regions released on the route of r63 (trial e04). The figures below are the flow's own,
with a slew probe on the ECO's extraction at the slow corner with the case analysis of
``scan_en`` and ``test_mode`` taken off, so that the constant nets are judged too.

======================================== ============ ============ ============ ============
Figure                                   r61 (base)   r63 (base)   e04 (base)   r64 (final)
======================================== ============ ============ ============ ============
Setup WNS after the ECO (ns)             +0.251       +0.175       +0.529       +0.450
Hold WNS after the ECO (ns)              +0.129       +0.059       +0.081       +0.108
Slew or load misses, ECO report          16           14           0            1
Tree pins over 1.5 ns at ss              15 (s08)     0            0            0
ECO stage (s)                            \-           842          258          616
======================================== ============ ============ ============ ============

The one miss of r64 is ``wmask0[3]`` of ``u_ldpc_llr1`` at 1.51 ns, driven by its macro
input buffer 1,083 um round the macro, which the last change takes. The clock stage with
all the changes on the placement of r63 left no pin over its limit, where r63's had two
``din0`` pins of ``u_ldpc_llr1`` at 1.52 and 1.53 ns.

Sign-off's own extraction was not run on these trials. It reads somewhat higher slews than
the flow (2.82 ns against 2.81 on the worst tree input of r61, 1.59 against 1.55 on
``din0[28]`` of ``u_peq_cells1``), so the release runs judge the change.

4 Release layouts
=================

The release layouts of commit c920c42 (runs r67 and r68, empty build of a clean clone, six
threads each) carry all the changes. The routed repair of both left no slew or load miss,
with setup at +0.297 and +0.303 ns and hold at +0.145 and +0.104 ns. Sign-off's
electrical check judges them in the whole sign-offs (runs s10 and s11).

