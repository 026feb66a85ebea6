.. ============================================================================
.. b02_no_information.rst: codewords decoded without received information
.. ============================================================================

============================================
b02 Codewords without received information
============================================

1 Fault
=======

On the RTL of commit 152c661 an L1-Basic whose data cells carry nothing was reported
decoded. With every data cell of symbol 8 sent as 0, all 968 L1-Basic LLRs were 0. The
decoder took a posterior of 0 as positive, so every position decided to 0, and the all-zero
word passes every parity check and the BCH code. The record came out converged in one
iteration with the BCH check passed (trailer 0x60000001), its payload the descrambler
sequence, and frame control set up L1-Detail from its fields. Preamble cells about 36 dB
under unit power gave the same outcome by another route. The equalizer cut each 12-bit
component to its upper 8 bits, so a data component of 11 became 0 and one of -11 became -1,
and the codeword decoded to a word that passed the BCH check with about half its bits
wrong.

2 Repair
========

Commit 4e6551e mends each cause. The equalizer rounds each component to 8 bits,
floor((x + 8) / 16) saturated to 127, as the bootstrap decoder already did. The decoder's
output sets ``undecided`` when a non-padded information position ends with a posterior of
0, and frame control fails such a codeword (trailer bit 26) and takes ``basic_summary``
only from an L1-Basic that does not fail. The model follows all three, and every frame case
regenerates byte-identical, since the cases hold 8-bit components that the bench now sends
as 16 v + r with r from -8 to 7.

The rule fails a codeword on any undecided position. In the model, 40 codewords each of
L1-Basic modes 1 and 3 and L1-Detail modes 1 to 3, at four noise levels from 0 to 6 dB SNR
and 30 iterations, had no undecided position in any codeword that the decoder or the BCH
decoder brought to the sent bits. A decode cut short can lose a codeword that the BCH
decoder would have corrected: the decoder bench's L1-Detail mode 3 case at a limit of 4
stops with 3 undecided positions and 4 wrong bits, and converges after 8 iterations.

3 Runs
======

The ``no_information`` run of the top-level bench (``tb/README.rst`` section 3.2) plays the
``zero_cells`` and ``faint_cells`` cases. The pilots of ``faint_cells`` are 16 per
component, the level of 36 dB under unit power; with pilots of 17, which the cut took to 1
and -2, the older RTL failed the BCH check in six seeds instead of passing a wrong word. The
lines below come from bench builds of the working tree with Verilator 5.046, seed 1, one
build at a time.

============================ ================ =================================================
RTL                          Revision         Result of ``+test=no_information``
============================ ================ =================================================
commit 152c661               base and final   ``zero_cells, decode 1, L1-Basic: reported decoded
                                              (trailer 0x60000001) with 101 of 200 payload bits
                                              other than sent``, and ``faint_cells, decode 1,
                                              L1-Basic: reported decoded (trailer 0x4005001e)
                                              with 102 of 200 payload bits other than sent``
commit 4e6551e               base and final   pass, 5.1 to 8.0 s; both cases' L1-Basic failed
                                              with bit 26, the clean variants decoded
============================ ================ =================================================

The unit benches answer the same rules. The decoder bench's all-zero L1-Basic case (case 8)
expects ``undecided``, and a copy of the output stage that never sets it failed cases 5 and
8. The frame control bench's ``basic_undecided`` case failed on a copy of frame control that
ignores the flag (9 errors). The equalizer bench's regenerated vectors pass, and the vectors
of the older cut give 107 errors on the new equalizer.

4 Not checked
=============

The ``no_information`` run judges each decode against the rules and the bits sent, not word
by word against the model's records. Levels between the two cases (33 to 39 dB under unit
power, where components keep little more than their sign) were not swept in the RTL.
