.. ============================================================================
.. release.rst: release notes of Takin-L1D
.. ============================================================================

===============
Release notes
===============

1 Version 1.2
=============

Version 1.2 holds both revisions of Takin-L1D in the outline of 2835.6 x 1890.4 um, built
by the flow of commit 0eb4efc from an empty build of a clean clone. The revisions are
given below.

========== ================================================================= ==========
Revision   Purpose                                                           Runs
========== ================================================================= ==========
base       first samples: bootstrap, signaling, L1-Basic and L1-Detail       r83, s13,
           decoding without additional parity                                s16
final      the base with L1-Detail additional-parity combining on the        r84, s15,
           decoder's load path, in the base's outline, pins, macros and grid s17
========== ================================================================= ==========

Both revisions are signed off. Their whole sign-offs from the clean clone, one at a time
on the same machine, end in SIGNOFF PASS: the base with 30 checks passed and its figures
recorded (run s13), the final revision likewise (run s15), and the release runs of both
(runs s16 and s17, ``--release``), which compare the figures with the record. The
project's clock check misses the insertion cap at the slow corner on both revisions, by
74 and 30 ps (``signoff/pending``). The hand-off views (``make views``) were built from
the routed databases of both release layouts. The final revision's gate-level
``parity`` run passes in 759 to 914 s, over the aim of 8 minutes
(``runs/g01_gate_speed.rst``).

The changes from version 1.1 are the reset and scan enable trees' clusters kept apart from
the macro channels (``runs/r69_tree_channels.rst``) and met4 kept out of the strips before
the two SRAM pin rows that face the die's edge (``runs/r73_strip_antenna.rst``). A first
build of commit 4d1cf35, which also released the trees for the routed repair, failed
recovery in scan mode and the antenna rule at ``u_ldpc_llr1`` (run s12). The RTL is
unchanged.

2 Version 1.1
=============

Version 1.1 holds both revisions of Takin-L1D in the outline of 2835.6 x 1890.4 um, built
by the flow of commit c920c42 from an empty build of a clean clone. The revisions are
given below.

========== ================================================================= ==========
Revision   Purpose                                                           Runs
========== ================================================================= ==========
base       first samples: bootstrap, signaling, L1-Basic and L1-Detail       r67, s10
           decoding without additional parity
final      the base with L1-Detail additional-parity combining on the        r68, s11
           decoder's load path, in the base's outline, pins, macros and grid
========== ================================================================= ==========

The final revision is signed off: its whole sign-off from the clean clone (run s11) ends
in SIGNOFF PASS with 30 checks passed and its figures recorded. The base revision is not:
its sign-off (run s10) found one pin 12 ps over the slew limit on a scan enable tree net,
and it was cut short by the machine's out-of-memory handler before its drc and rtl checks
reported (``runs/s10_release.rst``). The project's clock check misses the insertion cap
at the slow corner on the base by 91 ps. No ``--release`` run was made. The hand-off views
(``make views``) were built from the routed databases of both release layouts.

The changes from version 1.0 are the tree tops of the reset and scan enable trees, a held
tree for ``test_mode``, new buffers kept off the macros, the routed repair with the regions
released (``runs/r63_tree_tops.rst``), the inverting clock distribution
(``runs/c13_inverting_trunk.rst``), and a shorter ``parity`` run (``tb/README.rst``
section 3.1). The RTL is unchanged.

3 Version 1.0
=============

Version 1.0 holds both revisions of Takin-L1D in one outline of 2835.6 x 1890.4 um, built
by the flow of commit ac428bc. The revisions are given below.

========== ================================================================= ==========
Revision   Purpose                                                           Runs
========== ================================================================= ==========
base       first samples: bootstrap, signaling, L1-Basic and L1-Detail       r61, s08
           decoding without additional parity
final      the base with L1-Detail additional-parity combining on the        r62, s09
           decoder's load path, in the base's outline, pins, macros and grid
========== ================================================================= ==========

Version 1.0 is not signed off. The open items, with their figures and causes, are listed
in the README's status section and in ``signoff/pending``. The release runs were made from
a clean clone with an empty build, and the hand-off views (``make views``) were built from
the routed databases of those runs. Since neither revision gives SIGNOFF PASS, no
``--release`` run was made.
