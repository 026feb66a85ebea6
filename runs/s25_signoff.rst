.. ============================================================================
.. s25_signoff.rst: the undecided-count ECO (r112, r113) and its sign-offs
.. ============================================================================

==================================================================
s25 Undecided-count ECO of r108 and r109, and its sign-offs
==================================================================

1 Why an ECO
============

Commit 7189872 changes the undecided rule (run b03). Both revisions were first laid out
again from a clean clone of that commit with an empty build and six flow threads each,
side by side: runs r110 (base, 1,057 s of stages) and r111 (final, 906 s).

=============================== ======================== ========================
Figure                          r110 / r108 (base)       r111 / r109 (final)
=============================== ======================== ========================
Synthesized area, whole block   3,801,154 / 3,810,470    3,818,330 / 3,818,273
(um2)
Utilization, first global       47.48% / 47.80%          48.36% / 48.27%
placement
Clock insertion at ss (final    3.846 / 3.861 ns         3.881 / 3.927 ns
stage, before the rounds)
=============================== ======================== ========================

Synthesis moved cells in every unit, not only in the decoder's output stage (the base
4,600 cells fewer, the final within 60 um2), and in r111 the timing-driven global
placement added 2,150 um2 more buffers and upsizing than in r109. The final revision's
starting utilization would have been worse than the listed 48.27%. Synthesis following
the choices of r109's run (``synthesize -like``, a trial) gave 868 um2 more, not less. The
change was therefore brought into r108 and r109 by an ECO, which keeps their first global
placement and their clock tree: ``eco/undecided_count`` with ``tools/eco_undecided.mk``.

2 ECO
=====

The ECO takes out the cone in front of ``u_ldpc.u_output.undecided`` and the registers
``zero_word[3:0]`` and ``zero_partial`` with every cell then left without a load, brings
in the synthesized patch with ``zero_total[5:0]`` as scan registers in ``zero_word``'s
place in its chain, and routes every net that lost or gained a pin. The same script
patches the synthesized netlist, against which sign-off proves the final netlist.

======================== ========================= =========================
Step                     r112 (base, from r108)    r113 (final, from r109)
======================== ========================= =========================
Cells removed, netlist   319                       312
Cells removed, layout    338                       321
Patch cells              151 (6 registers)         151 (6 registers)
Scan inputs linked anew  5                         2
Nets routed again        270                       257
Router violations        0                         0
======================== ========================= =========================

A first patch, synthesized with 2 ns at each end for wires, had 63 cells; on the base
layout its count took 11 ns of full adders at ss, and the path from ``zero_lanes[21]`` to
``undecided`` missed setup by 0.53 ns on sign-off's extraction (behind a register output
on a long wire and 0.44 ns of adverse skew). Commit 418bad8 leaves a third of the period
at each end, and the patch of 151 cells is the one delivered.

The patched synthesized netlist of the final revision was proved equal to the RTL of
commit 7189872 by the equivalence check of ``tools/eqcheck_rtl.job`` (98 s with the first
patch, and again with the delivered one). The same check on the base revision ended
without an answer within 600 s and again when stopped at 540 s of 1,800 (registers of the
reference without a partner, among them ``cell_data`` bits that synthesis dropped, which
the flat netlist written after the ECO no longer ties to the synthesis hints); the
unpatched base netlist of r108 against the RTL of 990b32e passed. Sign-off's own
equivalence check (final netlist against the patched synthesized one) and RTL check (final
netlist against the RTL, by proof and random cycles) passed on both revisions in s25 and
s26.

3 Slew and load rounds
======================

===== ======== ============ =========== ============= ===================================
Round Layout   Pins over    New cells   Nets routed   Note
===== ======== ============ =========== ============= ===================================
1     r112     7            7           17            first patch (63 cells), then
                                                      replaced
1     r112     14 (27 near) 14, and 4   33            patch of 151 cells; most pins near
                            resized                   a limit are the patch's own;
                                                      setup -0.038 ns on the router's
                                                      extraction, +0.360 ns at sign-off
1     r113     4 (19 near)  91, and 9   198           setup +0.345 ns, hold +0.105 ns on
                            resized                   the router's extraction
2     r113     4 (5 near)   31, and 6   73            detour repeater on net36885 (879 um
                            resized                   routed for a box of 227 um); setup
                                                      +0.345 ns, hold +0.105 ns on the
                                                      router's extraction
===== ======== ============ =========== ============= ===================================

After round 1, sign-off's slack and electrical checks (``--only parasitics,slack,electrical``)
passed on r112 (setup +0.360 ns, hold +0.128 ns) and found four pins of r113 at 1.523 ns
against the 1.5 ns slew limit in scan shift mode (``u_ldpc._085840_/A1``,
``rebuffer5639/A`` among them), which round 2 took; after it the same checks passed on
r113 (setup +0.298 ns, hold +0.102 ns).

4 Own checks
============

On the layouts after their last round, run as ``eco/undecided_count/README.rst`` says:

=============================== ==================================== ====================================
Check                           r112 (base)                          r113 (final)
=============================== ==================================== ====================================
Floorplan check (placement of   pass but for the utilization, a      pass but for the utilization, a
r108, r109)                     listed miss: 47.80%                  listed miss: 48.27%
Clock check                     3.861 ns at ss (over 3.6), skew      3.928 ns at ss (over 3.6), skew
                                0.480 ns; tt 2.189, ff 1.473 ns      0.554 ns; tt 2.236, ff 1.498 ns
Scan shift check, 16 chains     PASS (1,422 s)                       PASS (1,526 s)
Four-state check                PASS                                 PASS
Hand-off views                  written                              written
Revision check                  44 checks on both, 2 failed: the     (same run)
                                insertion caps at ss
=============================== ==================================== ====================================

The final revision's latest sink is ``u_ldpc.u_core.update_a[170]`` on r109 and on r113.
Its arrival at ss is 3.9276 ns against 3.9273 ns: the nets of two spine inverters
(``clock_spine_4365``, ``clock_spine_4363``) carry 0.17 fF more, from coupling to signal
wires that the ECO and its rounds routed again beside them, and the check rounds the
difference up to 1 ps.

4 Results
=========

5 Sign-offs
===========

Both whole sign-offs ran from a clone of commit 418bad8 with ``--record``, one
at a time with twelve jobs, after the scan shift checks had ended, with nothing heavy
beside them.

=============================== ==================== ====================
Figure                          s25, base (r112)     s26, final (r113)
=============================== ==================== ====================
Verdict                         SIGNOFF PASS, 30     SIGNOFF PASS, 30
Run time                        3,362 s              3,405 s
Setup slack at ss (func)        +0.360 ns            +0.298 ns
Hold slack at ff                +0.128 ns            +0.102 ns
Worst slew at ss                1.210 ns (a patch    1.200 ns
                                cell's input)
Clock pin slew at tt            119 ps               110 ps
Power (clock network)           189.9 mW (61.1)      188.3 mW (58.1)
Static drop VDD, VSS            1.84%, 1.65%         1.87%, 1.63%
Gate-level check                1,249 s              1,546 s (parity 284 to 337 s)
Synthesized cells (with ECO)    97,153               96,838
=============================== ==================== ====================

The worst setup paths are those of s23 and s24: ``result_b[109]`` to ``u_ldpc.dirty``
(base) and ``cell_index[2]`` to the equalizer's ``data_left[14]`` (final); no path through the patch is
among the worst. The equivalence check (final netlist against the patched synthesized
netlist), the RTL check against the RTL of commit 7189872, the gate-level runs of the
design bench on both netlists, structure, frozen outline and pins, LVS and DRC passed in
both.
