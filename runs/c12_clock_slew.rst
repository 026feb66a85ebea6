.. ============================================================================
.. c12_clock_slew.rst: clock slew at the sinks against 150 ps at the typical corner
.. ============================================================================

=====================================================
c12: clock slew at the sinks at the typical corner
=====================================================

1 Cause
=======

Sign-off's clock check of the base release (run s06) found 10,929 of 21,147 register and
macro clock pins over the 150 ps slew limit at ``tt_025C_1v80``, worst 322 ps at
``u_ldpc.u_core.g_b_slot[7].stored[125]$_DFF_P_/CLK``. The check counts the clock pins of
registers and macros; the pins of the distribution's own buffers and clock gates are not
among them. The routed database of run r59 was read with sign-off's typical SPEF, and
every pin over 150 ps was sorted by the cell that drives it. The counts are given below.

======================================================= ==============
Driver of the sink's net                                Pins over
======================================================= ==============
Leaf, clkbuf_8, at most 30 registers within 100 um      5,947
Gate clone, sdlclkp_4, at most 12 registers within 150  4,427
um
Read leaf, clkbuf_16, ``clk1`` and 32 capture registers 330, and the
                                                        10 ``clk1`` pins
The gates themselves, as the first clone of each        240
======================================================= ==============

The output transition at the typical corner depends on the load alone: the Liberty tables
of clkbuf_8, clkbuf_16 and sdlclkp_4 vary by under 1 ps over input slews from 10 ps to
0.12 ns. For about 120 ps at the driver a clkbuf_8 drives about 60 fF, a clkbuf_16 about
100 fF and an sdlclkp_4 about 38 fF. A leaf of 30 sinks within 100 um carried about 130 fF
(0.23 ns on the routed base). Two more causes were found on the way: each macro's write
clock ``clk0`` shared a leaf with registers (0.20 ns), and ``clk1`` stands up to 340 um
from the capture strip of its macro (0.21 to 0.27 ns).

2 Method
========

Each trial ran the clock-tree stage on a base placement, then global routing with the
flow's layer adjustments, and read the slew of every clock pin at the typical corner on
the global-route estimates (37 s a trial). On the release base of run r59, this read
16,539 sink pins over against sign-off's 10,929 on the routed and extracted layout, so it
is pessimistic for short leaf nets; a trial with no sink over is taken to pass with room.
Insertion delay and skew at the slow corner come from ``make check_clock``'s script on the
placement's estimates. Trials c12a to c12d used the base placement of run f12, trial c12e
the placement of trial c12p (scan enable tree, chain heads by their ports).

3 Trials
========

All trials split the read leaves into siblings of at most 12 capture registers and gave
each ``clk0`` its own leaf; c12a to c12c kept ``clk1`` on the leaf of the group nearest
it. The figures are given below; "sinks over" counts register and macro clock pins over
150 ps at the typical corner on global-route estimates.

====== ============================================ ========== ======= ============ ========
Trial  Leaves and clones                            Sinks over Worst   Insertion    Skew at
                                                               (ns)    at ss (ns)   ss (ns)
====== ============================================ ========== ======= ============ ========
r59    release: clkbuf_8 of 30 within 100 um,       16,539     0.35    3.945 [1]_   1.044
       clones of 12 within 150 um
c12a   clkbuf_8 of 16 within 70 um, clones of 6     276        0.29    4.362        0.915
       within 100 um
c12b   clkbuf_16 of 16 within 70 um, clones of 5    18         0.21    4.451        0.910
       within 70 um
c12c   clkbuf_8 of 12 within 60 um, clones of 4     38         0.32    not run      not run
       within 60 um
c12d   c12b with ``clk1`` on a read leaf of its     0          below   4.346        0.836
       own beside the pin and each ``clk0`` leaf    
       placed just outside the macro
c12e   c12d with one middle buffer for each         0          below   4.809        1.247
       macro's read leaves, on the c12p placement
====== ============================================ ========== ======= ============ ========

.. [1] Estimated figures of run r55's placement, as recorded in c11; r59 extracted gave
   4.089 ns and 1.053 ns.

In c12a the clones of 6 within 100 um and the ``clk0`` leaves were still over. In c12b
and c12c the ``clk0`` and ``clk1`` leaves were over because the legalizer had moved them
300 to 480 um from their pins: placed at the pin, inside the macro, they stood in no
region and were moved out of every exclusive one. In c12d the read leaves of a macro fell
under different middle buffers, and the clock check's rule that ``clk1`` and the capture
registers share one net above their leaves failed on 330 registers. c12e gives each
macro's read leaves one middle buffer: the rule passes, no sink is over, and the read
leaves are now the latest sinks (``u_ldpc_llr3`` capture registers at 4.809 ns): the
middle drives a capture strip of about 400 um and the ``clk1`` leaf 340 um away.

4 Decision
==========

c12e is built into the flow (commits 0d5cc7f and ac428bc) and goes to the next release
run. It trades 0.4 to 0.5 ns of insertion delay at the slow corner on estimates for a
distribution whose sinks meet sign-off's slew limit; the insertion delay and skew caps
were missed before and stay listed. The clock check's revised rule (capture registers'
leaves and the leaf of ``clk1`` driven from one net) failed as expected on a copy of the
c12e database with one capture register of ``u_peq_cells0`` moved to an ordinary leaf (1
on other nets), and passed on c12e itself.
