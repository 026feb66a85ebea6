.. ============================================================================
.. s20_signoff.rst: whole sign-offs of the layouts of the port repairs
.. ============================================================================

==========================================================
s20 to s22 Sign-off of the layouts of the port repairs
==========================================================

1 Runs
======

Both revisions were built from a clean clone of commit e1c5fb4 with an empty build, six
flow threads each, side by side (runs r104 and r105). The project's own checks ran on the
same layouts by their make targets: floorplan check, clock check at three corners,
four-state check, hand-off views, scan shift check, and for the final revision the
revision check. Each revision was then signed off with ``signoff run
signoff/takin_l1d.toml -D revision=NAME -j 12 --record``, one at a time:

============ ========== ============ ==========================================================
Run          Revision   Time (s)     Result
============ ========== ============ ==========================================================
s20          base, r104 2,325        SIGNOFF PASS, 30 passed
s21          final,     2,782        SIGNOFF FAIL, 29 passed; electrical failed
             r105
s22          final,     3,085        SIGNOFF PASS, 30 passed
             r107
============ ========== ============ ==========================================================

2 The electrical miss of s21
============================

Sign-off's electrical check of r105 found 13 pins over the slew limit of 1.5 ns at ss and
one output over its load limit; everything else passed (setup +0.478 ns, hold +0.127 ns).

==================================================== ============== ==========================
Pins                                                 At ss          Net
==================================================== ============== ==========================
``u_ldpc.u_ldpc_llr2._106_/B`` and ``_107_/B``,      1.507 to       ``u_ldpc.u_ldpc_llr0._067_``,
``u_ldpc.u_ldpc_llr1._106_/B`` and ``_107_/B``,      1.603 ns       an inv_6 driving 0.42 pF
``load_slew35196/A``                                                over 1,340 um
``reset_tree_07780/A``, ``07652/A``, ``07782/A``,    1.536 to       ``reset_tree_19748`` (scan
``07786/A``                                          1.584 ns       enable tree)
``u_ldpc.u_ldpc_llr0.read_data[19]$_DFFE_PP_/Q``     1.555 ns and   ``u_ldpc._000084_``
and its loads ``rebuffer5852/A``, ``_128_/A2``,      199.8 fF
``read_data[28]/SCD``                                (cap 194.1 fF)
==================================================== ============== ==========================

The flow's ECO stage repairs slew and load 15% inside their limits and had read no pin
over. Sign-off's extraction was read into the router's own timer on the same database
(trial in a scratch folder): it found 4 of the pins, and no timed path through the first
two nets, which the functional constraints hold constant (``test_mode`` and ``scan_en``
under case analysis: the read buffers' test bypass and the scan enable tree). Sign-off
judges slew on those nets as on any other; the router's timer leaves them untimed, so
neither the ECO stage nor its count saw them. The third net is a timed one that the
router's extraction reads lighter than sign-off's.

3 The round on sign-off's extraction
====================================

Commit a1e8d4b adds ``flow/signoff_eco.tcl`` and ``make signoff_eco``: sign-off extracts
the routed layout (``--only parasitics``), the round reads that extraction into the
router's timer with the case analysis on ``test_mode`` and ``scan_en`` lifted, and where a
pin is over a limit it repairs every pin over or within 20% of one (held tree nets that
carry such a pin are released for the round), repairs hold with the case analysis set
again, routes the changed nets, and writes the ECO stage's database; the final stage then
runs again. Commit 10671e6 repeats the round until none is over, at most three times, and
``make signoff`` runs it before its checks.

============================= ===================== ===================== =====================
Round (final revision)        Pins over, within 20% Cells added, resized  Result
============================= ===================== ===================== =====================
1 (run r106, on r105)         13, 107               260, 43               preview: 2 pins over
2 (run r107, on r106)         2, 16                 35, 20                signed off (s22)
3 (on r107)                   0, 0                  none                  nothing repaired
============================= ===================== ===================== =====================

Each round left setup +0.231 ns and hold +0.153 ns on the router's own extraction. After
the first round, sign-off's slack and electrical preview (``--only slack,electrical``)
read setup +0.479 ns and hold +0.149 ns, and two pins still over the slew limit: the input
of a buffer that the round had placed on estimated wires (``load_slew45588/A``, 1.649 ns)
and a scan enable tree input (``reset_tree_010169/A``, 1.53 ns). On the base revision (r104)
the first round found no pin over a limit and changed nothing, so s20 judged the layout
that ``make signoff`` builds.

4 Figures
=========

The main figures are given below against s19 and s18 (the layouts of commit c875a5b,
before the port repairs), base / final.

================================= ============================ ============================
Figure                            s19 / s18 (c875a5b)          s20 / s22
================================= ============================ ============================
Setup slack at ss (func)          +0.138 / +0.507 ns           +0.555 / +0.468 ns
Hold slack at ff                  +0.101 / +0.093 ns           +0.094 / +0.149 ns
Scan shift recovery at ss         +2.604 / +4.754 ns           +4.086 / +3.096 ns
Worst slew at ss                  1.468 / 1.366 ns             1.349 / 1.195 ns
Worst clock pin slew at tt        114 / 107 ps                 112 / 107 ps
Port skew at ss (clk)             0.191 / 0.190 ns             0.171 / 0.144 ns
Power (estimate)                  179.4 / 181.1 mW             188.6 / 188.4 mW
Clock network power (estimate)    55.3 / 56.0 mW               60.2 / 58.6 mW
Drop, VDD (estimate)              1.78% / 1.80%                1.86% / 1.87%
Drop, VSS (estimate)              1.55% / 1.56%                1.62% / 1.62%
Synthesized cells                 88,368 / 89,933              95,546 / 97,048
Cell area                         1,283,681 / 1,307,713 um2    1,367,779 / 1,398,460 um2
Gate-level check                  1,482 / 1,447 s              891 / 1,491 s
================================= ============================ ============================

DRC, LVS (10 of 10), antenna and router checks pass with no marker in s20 and s22, as in
s19 and s18. The mutant checks caught 27 of 30 (90%, 2 proved equivalent, 1 set aside)
and 18 of 20 in control (90%) in both, against 86.7% and 90% in s18.

The worst setup path of s20 runs from ``u_ldpc.u_core.result_a[114]`` to ``u_ldpc.dirty``;
that of s22 from ``u_ldpc.u_core.u_records.fifo_head[0]`` to
``u_records.queue_data[4][32]`` (+0.468 ns). The decoder core's paths into ``u_records.queue_data`` and ``minima_bank``,
which missed in run r94, meet with margin after the route stage's repair on the fresh
estimate (``runs/r94_fresh_estimate.rst``).

The power estimate rose with the repairs by about 9 mW on the base: the decoder's new
register files and queues, and the leaf pads of the clock distribution (416 on the base
and 348 on the final revision). The clock network power counts the cells of the clock
group of sign-off's power run in its instance table.

5 Own checks
============

============================ =================================== ===================================
Check                        r104 (base)                         r107 (final)
============================ =================================== ===================================
Floorplan                    pass, 47.46%, decoder 63.5%         pass, 48.11%, decoder 64.6% (r105)
Clock check, ss              insertion 3.971 ns (FAIL, cap 3.6), insertion 4.030 ns (FAIL, cap 3.6),
                             skew 0.603 ns                       skew 0.659 ns
Clock check, tt              2.224, 0.353 ns                     2.272, 0.398 ns
Clock check, ff              1.497, 0.240 ns                     1.514, 0.257 ns
Four-state check             pass                                pass
Scan shift, 16 chains        pass (966 s)                        pass (1,718 s, one compile thread)
Hand-off views               built                               built
Revision check               (with the final revision)           44 checks; the two insertion caps
                                                                 at ss fail, all else identical
============================ =================================== ===================================

The scan shift check of r107 ran beside s22 with one compile thread
(``scripts/check_scan.py --threads 1``), not through ``make check_scan``, which takes four.

6 Not run
=========

No ``--release`` run was made of these layouts.
