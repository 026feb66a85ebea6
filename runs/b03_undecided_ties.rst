.. ============================================================================
.. b03_undecided_ties.rst: codewords failed for ties that the BCH decoder corrects
.. ============================================================================

===========================================================
b03 Codewords failed for ties that the BCH decoder corrects
===========================================================

1 Fault
=======

The rule of commit 4e6551e (run b02) failed a codeword on any undecided position, a
non-padded information position whose posterior is 0 at the stop. A decode that reaches the
iteration limit unconverged can leave a few such ties, which the BCH decoder (t = 12) then
brings to the sent word. On the RTL of commit 2e42305 such a codeword was failed although
its bits were right, and a failed L1-Basic ended the frame without its L1-Detail. A posterior
of 0 at the stop is a tie, and one tie does not tell a decode without received information
from one that stopped short.

2 Study
=======

``model/undecided_study.py`` counts the undecided positions of each codeword with the
bit-exact models of the equalizer, the LDPC decoder and the BCH decoder, and tells which
codewords the BCH decoder brings to the sent bits. Frames: ``preamble_structure`` 7 (8K,
Dx 8, L1-Basic mode 3) with one L1-Detail segment of mode 3 and 76 bytes (K_sig 608) in a
full symbol 8 of 6,529 carriers, pilots of 1,400 and data cells of 900 per component times
the channel. Channels: flat (gain 0.6 to 1.1), two paths (1.0, and 0.3 at 2.5 carrier
periods) and sloped (gain 0.6 to 1.1 at the lowest carrier, 30% less at the highest, phase
turning by 0.5 rad), 100 frames each at 6, 8, 10, 12, 15, 17, 20, 25 and 30 dB SNR over the
data level. Without information: 40 frames each of data cells of 0 and of data cells 30,
34, 38, 42 and 46 dB under unit power, with pilots at the normal level. Command, on 12
processes, about 4 minutes::

    python3 model/undecided_study.py --frames 100 --empty-frames 40 --jobs 12 --iterations 30 4 2 --limit 64

Each group has 9 SNRs of 100 frames, two codewords a frame. "Delivered" counts the codewords
that the BCH check passed with the sent bits; "with ties" those of them with 1 or more
undecided positions.

=================================== ========= ========== ========== ========== ===============
Group                               Iteration Codewords  Delivered  With ties  Most undecided
                                    limit                                      positions of a
                                                                               delivered one
=================================== ========= ========== ========== ========== ===============
flat, 6 to 30 dB                    30        1,800      1,694      7          1
flat                                4         1,800      1,533      340        25
flat                                2         1,800      1,398      383        27
sloped, 6 to 30 dB                  30        1,800      1,532      34         18
sloped                              4         1,800      1,305      383        30
sloped                              2         1,800      1,215      427        29
two paths, 6 to 30 dB               30        1,800      1,800      1          1
two paths                           4         1,800      1,734      346        23
two paths                           2         1,800      1,560      576        26
cells of 0, and 30 to 46 dB under   30, 4, 2  480 each   0          0          (368 for
unit power (40 frames each)                                                    L1-Basic and
                                                                               776 for
                                                                               L1-Detail, every
                                                                               position, in all
                                                                               480)
=================================== ========= ========== ========== ========== ===============

Every codeword with signal that passed the BCH check carried the sent bits; every codeword
without information passed the BCH check with other bits and had every position undecided.
The largest count of a delivered codeword was 18 at the limit of 30 (sloped channel, 12 and
15 dB) and 30 at a limit of 4. The bench's ``faint_cells`` case, whose pilots too lie 36 dB
under unit power, leaves 195 of 368 (``python3 scripts/gen_cases.py --report faint_cells``).
The limit of 64 lies 2.1 times over the largest delivered count and 3 times under the
smallest count without information, and the output stage counts to it with a 6-bit total.

3 Repair
========

Commit 7189872 counts the zero posteriors of every group that the output reads (the padded
head of the partial group included; its posteriors start at +7) and sets ``undecided`` at
64. The count of each word's 40 lanes replaces the 40 comparators that left the padded head
out: ``ldpc_output`` alone, synthesized at ss, has 19,937 um2 against 20,194 um2 before. The
model counts the same positions with the same limit, every frame case regenerates
identical, and the decoder unit case of L1-Detail mode 3 at a limit of 4 (3 undecided
positions, 4 wrong bits) no longer sets the flag: the decoder unit bench fails that case on
the RTL of 2e42305 and passes on 7189872 (9 of 9 cases).

4 Runs
======

The ``undecided_ties`` run of the top-level bench plays the ``tied_cells`` case: one frame of
the study's kind through a sloped channel (0.65 at the lowest carrier) at 15 dB, seed 3041,
whose decoder stops at 30 iterations with 1 undecided position in L1-Basic and 22 in
L1-Detail (10 bits corrected). Every codeword must be delivered with the bits sent, and every
stream word must be the model's. Bench builds by sign-off's bench check with Verilator
5.046, seed 1.

============================ ================ =================================================
RTL                          Revision         Result
============================ ================ =================================================
commit 2e42305               base and final   ``undecided_ties``: ``tied_cells, decode 1,
                                              L1-Basic: failed (trailer 0xc400001e) at the
                                              normal level``; ``no_information`` passes
commit 7189872               base and final   ``undecided_ties`` passes (5.9 to 6.3 s): L1-Basic
                                              trailer 0x4000001e, L1-Detail 0x400a001e, both
                                              with the bits sent; ``no_information`` passes
                                              (6.6 to 8.8 s)
============================ ================ =================================================
