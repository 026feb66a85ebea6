.. ============================================================================
.. r73_strip_antenna.rst: the trees held again, and met4 out of the macro strips
.. ============================================================================

===================================================================
r73 to r80 The trees held again, and met4 out of the macro strips
===================================================================

1 Run s12
=========

The release layouts of commit 4d1cf35 were built from a clean clone with an empty build
(r71 base, r72 final). They repeat r69 and r70 figure for figure. The own checks passed,
except for the clock check's insertion cap at ss on both (3.640 and 3.666 ns,
``runs/c14_branch_pads.rst``): the scan shift check (16 chains), the four-state check, the
hand-off views, and the revision check on outline, pins, macros and grid. The base's
whole sign-off (run s12) was stopped after 37 minutes. By then 20 checks had passed and
two had failed that r67 had passed:

- slack, recovery in ``scan_shift`` at ss: -0.411 ns from ``rst_n`` to
  ``u_ldpc.first_iteration`` ``RESET_B``, 54 of 997 endpoints missed, against +2.554 ns in
  r67. Released for the routed repair (commit 988f845), tree buffers had been sized down to
  buf_1 and clkbuf_1 and strung with ``load_slew`` buffers. The repair reads only the
  functional mode.
- antenna: ``u_ldpc_llr1`` ``din0[11]`` and ``din0[12]``, side area ratios 684 and 675 on
  met4 against 400.

Commit 1c1b4c2 held the trees in the routed repair again.

2 Cause of the antenna misses
=============================

``u_ldpc_llr1`` (orientation MX) has its row of 72 met4 pins (``din0``, ``dout0``,
``wmask0``) on its north edge, 3.4 um below the core's edge and 19.7 um below the die's.
``u_ldpc_llr3`` has the same row on its south edge. There are no rows beyond those edges, so
the input buffers of ``flow/cts.tcl`` stand by the macros' corners, and their nets run up to
400 um along the strip to the pins. Sign-off's antenna check counts no diffusion at these
pins. Its ratio grows by about 27 for each um of met4 on the net, so 14.8 um of met4 is the
most that such a net can carry. In r73, ``din0[11]`` carried 36 um: a climb of 34 um by the
corner from its buffer to the strip, and a stub at the pin. The routes of the placement
stage already had 23 um on that net, and the router chose met4 or met2 for the climb from
net to net, so whether a pin passed was a matter of chance.

3 Trials
========

Each trial ran the ECO stage, or the route stage and the ECO stage, on the routes or clock
databases of r71 and r72, with six threads for each revision as in the release runs. Each
was judged by sign-off's own checks run alone on the layout (``--only`` with its own
output folder).

=========== ================================= ================================= =================================
Trial       Change                            Base                              Final
=========== ================================= ================================= =================================
r73, r74    ECO without releasing the trees   slack passes; antenna fails on    slack and electrical pass;
                                              din0[11], din0[12] (979, 659);    antenna fails on din0[11] (536)
                                              electrical fails on 2 ECO
                                              buffers (1.544 ns, 84.3 fF)
r75, r76    met4 obstructions over the        stopped by the ECO's router       stopped by the ECO's router
            strips and 30 x 35 um corners     check: 6 shorts of the            check: 6 shorts
                                              obstructions with met4 straps
r77, r78    the obstructions split round the  antenna passes                    antenna fails on din0[31] (560):
            straps                                                              a climb of 19 um on met4 38 um
                                                                                west of the macro
r79, r80    corners of 60 x 60 um, 1.5 um     antenna fails on din0[11] (454):  antenna passes
            from the macro                    a climb of 13 um in the lane
                                              left along the macro's edge
r81, r82    corners up to the macro's edge,   antenna, electrical, slack and    antenna, electrical, slack and
            strip from 1.5 um beyond the      routing pass                      routing pass
            pins (commit 0eb4efc)
=========== ================================= ================================= =================================

``flow/strips.tcl`` finds each macro edge with at least 20 met4 pins within 30 um of the
die's edge. It puts met4 routing obstructions over the strip from 3 um beyond the pin row
to the die's edge, and over the corners beside the macro where the buffers stand, split
round the grid's met4 straps. ``flow/route.tcl`` adds them before global routing, and
``flow/eco.tcl`` takes them out before it writes its database, so the final layout holds
none. The stage stops if a box other than a strip's own stands within 2 um of a met4 macro
pin. That check was seen to fail once: with corners of 125 x 200 um on r71's clock
database it stopped on ``u_ldpc_llr0`` ``addr1[7]``.

The figures of sign-off's checks on r81 and r82 are given below.

=========================================== ==================== ====================
Figure                                      r81 (base)           r82 (final)
=========================================== ==================== ====================
Setup WNS, func at ss (ns)                  +0.350               +0.369
Hold WNS, ff (ns)                           +0.081               +0.105
Setup and recovery, scan_shift at ss (ns)   +1.640               +1.130
Worst slew at ss (ns, limit 1.5)            1.491 (u_sig._6779_  1.475 (load_slew10432
                                            B2)                  A)
Worst load at ss (fF)                       77.34 of 81.49       43.94 of 47.62
Antenna                                     0 nets               0 nets
Routing                                     6 of 6               6 of 6
=========================================== ==================== ====================

The base's slew margin is 9 ps. The flow's routed repair aims 15% inside the limits, and
sign-off's extraction reads some nets 5 to 20% higher than the flow's. On r73 that took
two repair buffers over the limit that the flow had under it. The gap between the two
extractions was not analysed further.
