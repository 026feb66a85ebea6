.. ============================================================================
.. release.rst: release notes of Takin-L1D
.. ============================================================================

===============
Release notes
===============

1 Version 1.0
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
