.. ============================================================================
.. b01_port_repairs.rst: repairs of port behaviour and their bench runs
.. ============================================================================

=====================================
b01 Repairs of behaviour at the ports
=====================================

1 Runs
======

Eleven faults were seen at the block's ports on the RTL of commit c875a5b, each with legal
inputs. Each got a run of the top-level testbench, written from the specification, before
the RTL was changed. Run b01 builds the bench of this commit with its own RTL, and with the
RTL of c875a5b for the equalizer, frame control, signaling decoder and register interface
beside this commit's decoder. The failing lines of the ``interleave`` and ``workload`` runs
on the decoder of c875a5b come from the first builds of those runs. The runs were made on
the working tree in both revisions, one bench build at a time, with Verilator 5.046.

2 Results
=========

Every run below passes on the RTL of this commit in both revisions. The failing lines are
those of the older RTL.

================ ======================== =====================================================
Run              Fault                    First failing line on the older RTL
================ ======================== =====================================================
interleave       L1 bit interleaving not  ``interleave, L1-Basic mode 1: L1-Basic trailer
                 undone                   b8000001e, expected 360000001`` (modes 2 and 3
                                          alike; workload, decode, corner and parity fail the
                                          same way on their first codeword)
peq_ranges       resend taken as the      ``ranges, decode 1: stream word 13 is 45da98238
                 continuation; a segment  (failed, type, last, data), expected 47ee3e658``,
                 from the last data cell  and ``no fft_req for symbol 9 after the segment
                 asks for nothing         started on the last data cell of symbol 8``
peq_lost         a symbol lost twice is   ``lost: symbol 8 asked for 2 times, at least 3
                 not asked for again      expected``
peq_weak         weak cells reported as   ``weak, L1-Basic: stream word 4 is 2c06d3f99 (failed,
                 a decoded codeword       type, last, data), expected 2911adad4``, the
                                          descrambler sequence with trailer 0x60000001
held_overrun     held stream hangs the    ``held_overrun, frame 1 held: frame still in work
                 frame; stale overrun     after the stream was released (4 words, 0
                 fails the next codeword  fft_req)``, and ``frame 2 decoded again: stream word
                                          11 is bf000000b``, expected 36000000b
signaling_failed failed signaling decode  ``bootstrap symbol 1 missing: STATUS[0] still set
                 hangs the frame; no      20000 cycles after the bootstrap record``, and ``no
                 symbol gives confidence  bootstrap symbol: fields 0xff000000 give
                 255                      confidence 255, expected 0``
registers        COMMAND write without a  ``COMMAND write of 0x00000008 with strobe 0xf asks
                 command not answered     for no command and got no response``
parity_owner     final revision: parity   ``pass 1, frame 1 decoded again: 5 fft_req pulses, 3
                 combined into a frame it expected``, and ``pass 1, frame 3: stream word 13 is
                 was not captured for     427b50d30``, expected 4e5352d30
workload         final revision: an       ``full store, frame 2: LDPC[31:16] is 1567 cycles,
                 iteration with combined  more than 1400`` (mode 1 segment of K_sig 2,144, on
                 parity over 1,400 cycles the RTL of c875a5b throughout)
================ ======================== =====================================================

On the repaired RTL the final revision's ``workload`` run reads 1,370 cycles for its own
frame, 845 for the capturing frame and 1,380 for the unshortened mode 2 segment that
combines 8,560 stored values, and prints ``FIGURE iteration_cycles 1380``. The decoder's
unit bench gave 1,567 before and 1,355 after for the mode 1 segment, and 1,602 before and
1,380 after for the mode 2 segment.

The first build of the ``full_store`` frames in mode 2 failed on the bench itself: the port
monitor counted AXI4-Lite handshakes at the falling edge of ``axil_clk`` and missed a read
that a task started after that edge, and then reported its response as one without a
request. The monitor now takes handshakes at the ``clk`` edge ahead of each rising edge of
``axil_clk``, and every run of both revisions passes with it.

3 The load that undoes the interleaver
======================================

The load now runs two cursors over the FEC order (cursor 0 from FEC bit 0, cursor 1 from
FEC bit R), at the input limit of two LLRs per cycle. Its first form added about 66,000 um2
of standard cells and its second about 22,000 um2. With either form the equivalence check of
synthesis against the RTL found no answer, as the table shows. The cause lay in the decoder's
configuration: its mode index has no reset and reads past the end of its 14-entry tables
for L1-Basic FEC mode 0 and at power-up, so ``code``, ``table_index`` and ``info_groups``
were undefined in the reference. The old load used them in one lookup, the new one in many,
and synthesis may resolve each use of an undefined value differently. The index now reads
entry 0 past the tables' end, and the check answers again.

================================================== ================= ==========================
RTL                                                Time              Verdict
================================================== ================= ==========================
c875a5b                                            56 s              equivalent
c875a5b with the decoder's iteration change        58 s              equivalent
the same with the two-cursor load (first form)     600 s (budget)    no answer
c875a5b with the two-cursor load (second form)     1,210 s (budget)  no answer
the second form with the mode index clamped        53 s (4 threads)  equivalent
================================================== ================= ==========================

The second form left one survivor of the mutation check in the base revision
(``section_left[10]`` stuck at 0 in its ``section_end``), which shows only when a piece
closes with exactly 1,024 values of its section left. ``make mutant-ldpc_load_section``
answers it with an L1-Detail mode 1 codeword of K_sig 1,216 in the LDPC unit bench
(``tb/README.rst`` section 6).

4 Not covered
=============

- A preamble more than about 33 dB under unit power gives LLRs that are mostly 0, and the
  decoder, which counts a posterior of 0 as positive, can still converge on the all-zero
  word, which the BCH decoder accepts. The equalizer's model decodes a clean codeword down
  to about 30 dB under unit power.
- A frame whose symbol 8 never arrives at all, with the stream free, still waits, as before.
- The additional-parity cells are captured in arrival order. Whether ATSC A/322 applies
  the L1 bit interleaver to them was not confirmed.
- The bootstrap whose symbol 2 is missing is not in ``signaling_failed``, which covers
  symbols 1 and 3 and a bootstrap with no symbol.
- The runs were made at RTL only. The gate-level check, layout and sign-off of this RTL
  were not run.
