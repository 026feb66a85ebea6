.. ============================================================================
.. r94_fresh_estimate.rst: repair on a fresh estimate of the tree's placement
.. ============================================================================

=================================================================
r94 to r97 Slack of the tree's placement, read in a fresh session
=================================================================

1 The miss of run r94
=====================

Runs r94 (base) and r95 (final) were the first layouts of the port repairs: ``make final``
from a clean clone of commit 38ee257, with six flow threads each, side by side. Each took
about 12 minutes from synthesis to GDS. The final revision left the ECO stage at +0.132 ns
of setup slack at ss. The base revision did not close:

==================================== ==================
Stage (base, r94)                    Setup WNS at ss
==================================== ==================
Placement                            +0.645 ns
Tree stage, its own report           +0.305 ns
Route, extracted                     -0.319 ns
ECO stage                            -0.026 ns
==================================== ==================

The routed miss was the decoder core's path from ``u_records.fifo_head[0]`` through the
schedule logic to ``minima_bank[1][254]``: 11.9 ns of cells at ss, with a capture clock
0.22 ns earlier than the launch clock. The ECO stage's routed repair ended short of its
target because its sixth round brought 284 router violations and was undone; its worst
path then ran from ``stage_step[3][3]`` into ``u_records.queue_data``.

2 Cause
=======

The tree stage's database was read again in a session of its own, with the same
libraries, constraints and wire models, and the same placement estimate gave -0.551 ns on
the path to ``minima_bank[1][254]``. The same stage script, run again with one more report
at its end, gave +0.384 ns for that path in its own session. The cells and the clock tree
are the same in both; the net loads differ by 10 to 15% (``u_ldpc._070053_`` drives 0.076
pF in the tree stage's session and 0.086 pF read afresh), and the clock arrivals by up to
0.08 ns. The tree stage's estimate thus reads the wires shorter than a fresh estimate of
the same placement, and the routed wires lie closer to the fresh estimate (-0.319 ns
routed against -0.551 ns estimated and +0.384 ns in the stage's session). The stage makes
its first estimate before the tree and its repairs add their buffers (over 2,500 in the
repairs alone); that it keeps the detours of that earlier, emptier placement is the likely
reason, not confirmed.

3 Change and trials
===================

Commit 7a549a3 makes the route stage read slack on the tree's placement first, in its own
session, and repair setup and hold there before global routing, with join and
legalisation of the new cells as the tree stage does. Trials r96 and r97 ran this with
margins of 0.10 ns on the tree databases of r94 and r95:

=============================== ================= =================
Setup WNS at ss                 r96 (base)        r97 (final)
=============================== ================= =================
Tree database read afresh       -0.551 ns         -0.272 ns
After the repair, placement     +0.143 ns         +0.244 ns
Global route                    -0.032 ns         +0.218 ns
Route, extracted                +0.064 ns         +0.186 ns
ECO stage                       +0.148 ns         +0.186 ns
Hold WNS after the ECO stage    +0.075 ns         +0.098 ns
Router violations               0                 0
=============================== ================= =================

The routes took 0.06 to 0.08 ns more from the repaired paths, and sign-off's extraction
has read up to 0.06 ns worse than the ECO stage (runs r89 and s19), so the commit aims
setup 0.30 ns past zero at this step. The layouts that follow are built with it from a
clean clone.
