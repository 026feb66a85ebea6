.. ============================================================================
.. c14_branch_pads.rst: the branch pads and the latest sink
.. ============================================================================

=============================================
c14a and c14b Branch pads and the latest sink
=============================================

1 Cause
=======

With the tree clusters of commit 988f845 the clock check at ss on extracted wires read
3.640 ns of insertion on the base (r69) and 3.666 ns on the final revision (r70), against
the cap of 3.6 ns. The latest sink of r70, ``u_ldpc.u_core.g_b_slot[4].stored[140]``, sat
behind a clkbuf_16 branch pad of 0.353 ns (``clock_pad_191419477``), although the pads are
meant only for early branches.

``flow/clock_trunk.tcl`` gives a branch one pad for each 0.28 ns (``pad_step``) of lead on
the latest branch, with a lead of 0.8 steps or more counting as one step. The traced pads
take 0.27 to 0.36 ns at ss. A branch with a lead of 0.224 ns therefore got a pad of about
0.355 ns and passed the latest branch by about 0.13 ns. That is what happened to the
branch of r70's latest sink, ``clock_branch_1540``: 3.521 ns against a latest branch of
3.745 ns on the trial's estimates. The placement estimates were not the cause. Trial c14a
timed the pads on global-route estimates, and the same branch got the same pad: 3.628 ns
and 0.695 ns at ss.

2 Trial c14b
============

Trial c14b timed the pads on global-route estimates, set ``pad_step`` to 0.36 ns, and gave
a branch only whole steps of lead, so that no pad can pass the latest branch. It was built
from the clock stage on the placements of r69 and r70, three threads each, and was not
committed. The clock check's figures on extracted wires are given below.

=============================== ============ ============ ============ ============
Figure                          r69 (base)   c14b (base)  r70 (final)  c14b (final)
=============================== ============ ============ ============ ============
Branch pads                     180          80           169          76
Insertion at ss (ns)            3.640        3.578        3.666        3.563
Skew at ss (ns)                 0.605        0.697        0.665        0.662
Insertion at tt (ns)            2.046        2.034        2.086        2.030
Skew at tt (ns)                 0.355        0.428        0.411        0.412
Insertion at ff (ns)            1.383        1.373        1.404        1.371
Skew at ff (ns)                 0.239        0.289        0.277        0.278
Setup WNS after the ECO (ns)    +0.248       +0.287       +0.189       +0.220
Hold WNS after the ECO (ns)     +0.135       +0.055       +0.152       +0.108
=============================== ============ ============ ============ ============

Both revisions meet both caps at every corner with c14b, with about half the pads. The base
has only 3 ps of skew margin at ss, however: with whole steps of 0.36 ns a branch can stay
up to 0.36 ns early, and the earliest sink moved from 3.036 to 2.882 ns. The base's hold
WNS after the ECO fell to +0.055 ns.

3 Decision
==========

c14b was not adopted for release 1.2. The release layouts (r71, r72) were already being
built from commit 4d1cf35 with their sign-off runs to follow, and c14b's layouts have not
had sign-off's electrical check, on which the base had 12 ps of margin. A finer step is the
next step. The library's clock buffers take 0.26 ns or more at ss into a branch's input
(clkbuf_4 to clkbuf_16 in the slow Liberty at 0.22 ns input slew), and a pair of small
clock inverters takes about as long, so a half-step pad is not at hand. The remainder
could instead go to pads on the early middles below a branch, which delay only that
branch's early sinks, or to a clock delay cell. Both revisions should then be built and
signed off.
