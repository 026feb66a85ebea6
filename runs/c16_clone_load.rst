.. ============================================================================
.. c16_clone_load.rst: gate clones and gated branches bounded by load
.. ============================================================================

=====================================================
c16 Gate clones and gated branches bounded by load
=====================================================

1 Cause
=======

The clock check at ss on extracted wires read 3.971 ns of insertion on the base (r104) and
4.030 ns on the final revision (r107), against 3.6 ns. The clock stage of the same commit
(152c661) was built again on fresh placements of both revisions (trial c16a). Its log
matched those of r104 and r105 (416 and 348 leaf pads, latest branch 3.971 and 3.910 ns),
and every cell of the distribution was timed at ss on the placement's estimates. Of the 3,319 sinks of the
final revision within 0.2 ns of the latest, 2,103 sat behind gate clones and 1,143 behind
middle buffers. Nearly every free branch carried one or two pads, and the latest free branch
without a pad came 0.16 ns before the latest gated one.

Two things made the gated branches late:

- An sdlclkp_4 is about three times as weak as a clkbuf_16 (3.3 against 1.1 kOhm of drive
  in the slow Liberty), so its step follows its output wire. Over the 1,210 gates and
  clones of c16a, the mean step was 0.41 ns under 40 um of leaf wire and 0.58 ns over 160
  um. Three leaves within a bin of 150 um allowed up to 245 um.
- A gated branch took eight clones whatever its length. Behind branches of 1,100 to 1,400 um
  the clone inputs saw edges up to 0.39 ns on estimates, and the branch of the latest sink
  of r107 read 0.257 pF of wire with a 0.398 ns edge at the clones.

The pad rule added to both. A branch that led the latest by 0.8 steps (0.224 ns) or more
got a whole pad of 0.27 to 0.36 ns, so a padded branch could pass the latest. The latest
sink of r107 sat behind such a pad (``clock_pad_463921724``, 0.276 ns).

2 Change
========

``flow/clock_trunk.tcl`` now groups by estimated load, with the pins' input capacitance and
the half perimeter of the group and its driver as wire (0.156 fF/um):

- A clone takes at most 3 leaves of its gate and at most 40 fF (``clone_load``), gathered
  nearest first from the southmost free leaf, in place of 3 leaves in a bin of 150 um.
- A gated branch takes at most 8 clones of one square and at most 200 fF
  (``gated_load``), with the wire from its branch point counted, so a far square's clones
  are spread over more branches.
- Branch pads are added one at a time in rounds. After each round every branch is timed
  again, and a branch gets another pad only while it leads the first round's latest branch
  by at least ``pad_step`` (0.28 ns). A pad is then added only where the lead that is left
  covers it (pads took 0.21 to 0.30 ns on the estimates of c16b).

Free branches, middles, leaves, leaf pads, hubs and spine are unchanged. The clone count
stays at 1,162 on the final revision and 1,218 on the base (1,168 and 1,213 before).

3 Trials
========

Each trial is the clock stage on the placements of this run, six threads, judged with the
clock check at ss on the placement's estimates. c16b, c16e and c16f were also taken
through the route stage and checked on its extraction. The table gives the clones, the gated
branches, the branch pads with the leaf pads in parentheses, and the check's insertion
delay and skew.

======== ========================================= ======== ====== ====== ====== ============
Trial    Change                                    Revision Clones Gated  Pads   ss insertion
                                                                   branch (leaf) and skew
                                                                                 (ns)
======== ========================================= ======== ====== ====== ====== ============
c16a     commit 152c661                            final    1,168  158    211    3.837, 0.489
                                                                          (348)
c16a     commit 152c661                            base     1,213  164    239    3.911, 0.535
                                                                          (416)
c16b     clones 40 fF, gated branches 200 fF,      final    1,162  180    200    3.776, 0.415
         pads in rounds                                                   (30)
c16b     as above                                  base     1,218  188    169    3.725, 0.409
                                                                          (22)
c16c     clones 32 fF, gated branches 180 fF,      final    1,383  318    292    3.887, 0.404
         middles 60 fF                                                    (24)
c16d     clones 36 fF, middles 60 fF               final    1,290  196    247    3.785, 0.415
                                                                          (16)
c16e     c16b with wires of twice the width and    final    1,162  180    200    3.669, 0.381
         spacing on the nets that span 300 um or                          (30)
         more (229 and 238), given after the pads
c16e     as above                                  base     1,218  188    169    3.626, 0.391
                                                                          (22)
c16f     c16b with spine stages of at most 900 um  final    1,162  180    210    3.792, 0.408
         instead of 1,000 um                                              (45)
c16f     as above                                  base     1,218  188    188    3.740, 0.426
                                                                          (23)
======== ========================================= ======== ====== ====== ====== ============

c16c shows the limit of splitting. Its 318 gated branches needed six top hubs at the east
point instead of four, the last spine stage took 0.33 ns instead of 0.27 ns, and a top hub
took 0.43 ns instead of 0.38 ns, so the latest sink came 0.11 ns later than in c16b despite
faster clones. Tighter clones without tighter branches (c16d) gave nothing over c16b and
128 more clones.

The estimates favoured the wide wires of c16e by 0.1 ns, but the route stage and the clock
check on its extraction turned that round. The final revision read 4.240 ns and 0.775 ns of
skew at ss, the base 4.034 ns and 0.622 ns, against 3.917 ns and 0.592 ns for c16b's final
revision at the same stage. The latest sink of c16e's final revision sat behind a 903 um
wide branch with a 0.754 ns edge at its clone, which took 0.811 ns. Hold after the route
fell to +0.002 ns (final) and +0.018 ns (base).

Shorter spine stages (c16f) eased the edge at the east leg's middle pair but lengthened the
stage ahead of the hubs. At the route stage the final revision read 3.981 ns and 0.592 ns,
later than c16b, and the base 3.722 ns and 0.467 ns. c16b was kept.

4 Layouts
=========

Both revisions of c16b were taken through the route, ECO and final stages and the clock
check with ``make check_clock``, six threads each, side by side. The figures are the
insertion delay and skew in ns on extracted wires, beside those of the last layouts. Run
r107 is r105 after two slew and load rounds on sign-off's extraction (4.026 ns and 0.655 ns
at ss before them); c16b had no such rounds.

=========== =============== =============== =============== ===============
Corner      Base, r104      Base, c16b      Final, r107     Final, c16b
=========== =============== =============== =============== ===============
Slow        3.971, 0.603    3.756, 0.522    4.030, 0.659    3.939, 0.612
Typical     2.224, 0.353    2.106, 0.304    2.272, 0.398    2.208, 0.360
Fast        1.497, 0.240    1.412, 0.196    1.514, 0.257    1.470, 0.224
=========== =============== =============== =============== ===============

The latest sink of the final revision is still gated, at the east point. Its stages at ss
on extracted wires are given below.

========= ========================= ======== ======= ========= ==========
Level     Stage                     Out (ns) Step    In slew   Wire (um)
========= ========================= ======== ======= ========= ==========
root      clk_root17500             0.402    0.402   0.067     752
spine     clock_spine_4487 to 4482  1.798    1.396   to 0.404  to 1,020
hub       clock_hub_4479, 4466      2.449    0.651   0.305     87, 35
branch    clock_branch_4269, 4268   2.895    0.446   0.189     90, 1,088
gate      clock_gate_clone_622      3.545    0.650   0.316     89
leaf      clock_leaf_148119061      3.935    0.390   0.337     71
========= ========================= ======== ======= ========= ==========

Its clone drives 89 um, yet its step, which includes the 1,088 um branch wire ahead of it,
still takes 0.65 ns. Setup and hold closed after the route and ECO stages on both
revisions, as the table shows.

=========================== =============== ===============
Figure                      Base, c16b      Final, c16b
=========================== =============== ===============
Setup WNS after route (ns)  +0.427          +0.376
Hold WNS after route (ns)   +0.072          +0.074
Setup WNS after ECO (ns)    +0.426          +0.339
Hold WNS after ECO (ns)     +0.129          +0.114
Pins over a limit after ECO 0               1
Worst sink slew at tt (ns)  0.113           0.106
=========================== =============== ===============

The pin left over its limit on the final revision is ``_556_/A`` (1.63 against 1.50 ns of
slew), an inverter fed by the reset tree's ``reset_tree_010183``. It is outside the clock
distribution, and the slew and load rounds on sign-off's extraction exist for such pins.

5 Open
======

Both revisions meet the request of ``signoff/pending`` (final at most 3.992 ns, base no
worse than 3.971 ns at ss), but neither meets the cap of 3.6 ns. The common part of the
path (root, spine and hub) takes about 2.45 ns before any branch, and one more level of
splitting costs more at the hubs than it saves below them (c16c).

Not run: the slew and load rounds on sign-off's extraction, sign-off itself (electrical,
slack and the gate-level check, whose time the clone count sets), the scan shift check and
the four-state check on these layouts.
