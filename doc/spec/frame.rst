=============================
Frame control and L1 records
=============================

1 Design
========

Frame control ``l1c_top`` runs one frame from the bootstrap to the last L1-Detail segment.
It takes the bootstrap timing and signaling fields, sets up the equalizer, the LDPC decoder
and the BCH decoder for each L1 codeword, descrambles the decoded information bits, reads
the L1-Basic fields that set up L1-Detail, and sends every result as a record on the
AXI4-Stream port ``m_axis_*``. It keeps no memory macro, and one codeword is in work at a
time.

L1-Basic is decoded from the preamble cells as they first arrive. The L1-Detail cells
follow in the same symbols while L1-Basic is still in the decoder. They do not fit any
store and the FFT engine cannot be stalled, so every L1-Detail segment is received from a
repeated symbol, asked for with ``fft_req``.

2 Ports
=======

The ports are listed below. All are in the ``clk`` domain.

======================== ===== ====== ===================================================================
Port                     Dir   Width  Meaning
======================== ===== ====== ===================================================================
``clk``, ``rst_n``       in    1      clock, asynchronous reset of the control state
``cfg_frame_enable``     in    1      frames are started from bootstraps (register CONTROL)
``cmd_redecode``         in    1      pulse, decode the last frame again from repeated symbols
``bootstrap_found``      in    1      pulse from the bootstrap detector
``tim_sample``           in    24     bootstrap timing, taken with ``bootstrap_found``
``tim_metric``           in    8      bootstrap metric, taken with ``bootstrap_found``
``fields_valid``         in    1      pulse from the signaling decoder
``fields``               in    32     signaling fields, ``preamble_structure`` in [23:16]
``peq_start``            out   1      to equalizer ``cfg_start``
``peq_symbol``           out   4      to ``cfg_symbol``
``peq_first_cell``       out   15     to ``cfg_first_cell``
``peq_cells``            out   15     to ``cfg_cells``
``peq_dx``               out   5      to ``cfg_dx`` (32 is given as 0)
``peq_decimation``       out   2      to ``cfg_decimation``
``peq_seed_first``       out   13     to ``cfg_seed_first``
``peq_seed_later``       out   13     to ``cfg_seed_later``
``peq_busy``             in    1      equalizer ``busy``
``peq_need_symbol``      in    1      equalizer ``need_symbol``
``peq_need_tag``         in    4      equalizer ``need_tag``
``peq_end_symbol``       in    4      equalizer ``end_symbol``
``peq_end_cell``         in    15     equalizer ``end_cell``
``peq_overrun``          in    1      equalizer ``overrun``
``fft_req``              out   1      top-level port, pulse
``fft_req_symbol``       out   4      top-level port
``ldpc_start``           out   1      to decoder ``cfg_start``
``ldpc_detail``          out   1      to ``cfg_detail``
``ldpc_mode``            out   3      to ``cfg_mode``
``ldpc_ksig``            out   13     to ``cfg_ksig``
``ldpc_done``            in    1      decoder ``done``
``ldpc_converged``       in    1      decoder ``converged``
``ldpc_iterations``      in    6      decoder ``iterations``
``ldpc_ap_capture``      out   1      to decoder ``ap_capture`` (final revision)
``ldpc_ap_values``       out   16     to ``cfg_ap_values`` (final revision)
``bch_start``            out   1      to BCH ``start``
``bch_code``             out   1      to BCH ``cfg_code``, 1 for rate 6/15
``info_valid``           in    1      BCH information stream
``info_ready``           out   1
``info_data``            in    8      bit 0 first
``info_mask``            in    8      1 for a K_sig information bit
``info_first``           in    1
``info_last``            in    1
``bch_done``             in    1      BCH ``done``
``bch_ok``               in    1      BCH ``ok``
``bch_corrected``        in    5      BCH ``corrected``
``m_axis_tvalid``        out   1      top-level port, from a register
``m_axis_tready``        in    1      top-level port, ends at the register slice
``m_axis_tdata``         out   32     top-level port, from a register
``m_axis_tlast``         out   1      top-level port, from a register
``m_axis_tuser``         out   3      top-level port, from a register
``frame_busy``           out   1      to the register interface
``frame_events``         out   8      one-cycle event pulses to the register interface
``boot_fields``          out   32     fields of the last frame
``boot_sample``          out   24     timing of the last frame
``boot_metric``          out   8      metric of the last frame
``basic_summary``        out   32     L1-Basic fields of the last frame (section 5)
======================== ===== ====== ===================================================================

The equalizer input ``cfg_modulation`` is tied to 0 in the top level, because only QPSK
codewords are started. The two ``ldpc_ap_*`` ports exist only in the final revision, built with
the define ``TAKIN_FINAL``. There the decoder's ``ap_frame`` is ``bootstrap_found`` itself.

3 Sequencing
============

A frame runs through the steps below.

1. ``bootstrap_found`` with ``cfg_frame_enable`` set starts a frame and takes the timing.
2. ``fields_valid`` gives the signaling fields. ``preamble_structure`` is divided by 5, one
   subtraction per cycle, into the row (FFT size, guard interval, Dx) and the L1-Basic FEC
   mode, as given in ATSC A/322, Physical Layer Protocol, Annex H.
3. The L1-Basic codeword is started as in step 4, and then the bootstrap record is sent
   ahead of the codeword's header word. Nothing before the start waits for the stream, so a
   held stream cannot make L1-Basic miss the first send of symbol 8.
4. For each codeword the LDPC decoder is started, one cycle later the equalizer, and for a
   repeated symbol ``fft_req`` is sent at the same time. The codeword's header word is sent.
   When the equalizer asks for a symbol (``need_symbol``), ``fft_req`` follows one cycle
   later.
5. On ``ldpc_done`` the BCH decoder is started. Its information bits are descrambled and
   packed into payload words as they arrive.
6. After ``bch_done`` and the last payload word, and once the equalizer is idle, the trailer
   word is sent and the equalizer's end position is kept as the start of the next segment.
7. After L1-Basic, its fields give the L1-Detail size, FEC mode and segments, and steps 4 to
   6 repeat for each segment.
8. In the final revision, when every segment has been decoded without failure and
   L1B_L1_Detail_additional_parity_mode is 1 or 2, the additional parity for the next frame is
   captured (section 6). No record is sent for it.

The frame ends after the last segment or the capture that follows it, after any failed
codeword, after a codeword that is not decoded, or when L1-Detail is empty or has a reserved
FEC type (7). The L1-Basic codeword is received as its symbol first arrives, and every
L1-Detail segment from the preamble symbol in which it starts, sent again. ``cmd_redecode``
asks for symbol 8 again for L1-Basic as well.

4 Preamble parameters
=====================

The pilot spacing, the pilot decimation (Preamble equalizer specification, section 3.2) and the
reference states are set once per frame. The reference state for symbol tag 8 is that of
Cred_coeff 4, and for the other symbols that of L1B_preamble_reduced_carriers. The states,
given by ``model/preamble.py`` ``reference_seed()``, are listed below.

============ ========= ========= ========= ========= =========
FFT size     Cred 0    Cred 1    Cred 2    Cred 3    Cred 4
============ ========= ========= ========= ========= =========
8K           0x001B    0x1305    0x0E03    0x0234    0x1A88
16K          0x001B    0x0E03    0x1A88    0x186F    0x152F
32K          0x001B    0x1A88    0x152F    0x0936    0x14D6
============ ========= ========= ========= ========= =========

The number of cells of a codeword follows ATSC A/322 section 6.5 for the FEC mode and K_sig
(puncturing, rounding to whole cells and, for mode 1, repetition). L1-Basic codewords have
the fixed sizes below. L1-Detail sizes are computed per frame by a short sequence of
additions and shifts.

============ =================== ========
FEC mode     L1-Basic cells      Decoded
============ =================== ========
1            3,820               yes
2            934                 yes
3            484                 yes
4, 5         259, 163            no
============ =================== ========

5 L1-Basic fields
=================

The descrambled L1-Basic (ATSC A/322 section 9.2) is sent whole in its record. The fields
below are taken from it when it does not fail (section 8.1). A failed L1-Basic leaves
``basic_summary`` as it was. Bit 0 is the first bit of L1-Basic.

==================================== ======== ======= ============================
Field                                Bits     Width   ``basic_summary`` bits
==================================== ======== ======= ============================
L1B_preamble_num_symbols             42-44    3       [25:23]
L1B_preamble_reduced_carriers        45-47    3       [22:20]
L1B_L1_Detail_size_bytes             50-62    13      [14:2]
L1B_L1_Detail_fec_type               63-65    3       [17:15]
L1B_L1_Detail_additional_parity_mode 66-67    2       [19:18]
L1-Basic FEC mode (from bootstrap)            3       [28:26]
FFT size (0 8K, 1 16K, 2 32K)                 2       [1:0]
==================================== ======== ======= ============================

The L1-Basic CRC is not checked by the block. A record carries it for the host.

6 L1-Detail segmentation
========================

L1-Detail of K = 8 * L1B_L1_Detail_size_bytes bits in FEC mode m (L1B_L1_Detail_fec_type
+ 1) is carried in N codewords of K_sig bits each, the last one padded with zeros at its
end (ATSC A/322 section 6.5).

    N = ceil(K / K_seg),   K_sig = 8 * ceil(K / (8 * N))

K_seg is 2,352 for mode 1, 3,072 for mode 2 and 6,312 for modes 3 to 7. Segment j starts
at the cell after the last cell of segment j - 1, and segment 0 after the last L1-Basic
cell. The decoder is started with K_sig, the BCH decoder with rate 3/15 for modes 1 and 2
and 6/15 otherwise. Only modes 1 to 3 are decoded.

The base revision only reports L1B_L1_Detail_additional_parity_mode (P) in ``basic_summary``.
The final revision captures the additional parity that frame n carries for the L1-Detail of frame
n + 1, and the LDPC decoder keeps it and combines it (LDPC decoder specification, sections 8 and
9). After the last segment, with P of 1 or 2, the parity count of every segment, P times its cell
count C, is summed over the N segments, one segment per cycle. ``ldpc_ap_capture`` is then
pulsed with the sum on ``ldpc_ap_values``, saturated at 65,535, and one cycle later the equalizer
is started on ceil(N P C / 2) cells, at most 32,767, from the cell after the last segment, from a
repeated symbol like every L1-Detail segment. The frame ends once the equalizer is idle again.
The decoder keeps at most 8,560 values, so the saturation loses none of them (LDPC decoder
specification, section 9.7). With every later ``ldpc_start`` of an L1-Detail segment,
``ldpc_ap_values`` gives the decoder that segment's share, P' C values with P' the P of the last
capture, and it is 0 for L1-Basic. The decoder combines the share only when the capture belongs
to the preceding frame. A bootstrap that starts no frame sets P' to 0, because the decoder's
store moves on at every bootstrap, so that a later ``cmd_redecode`` asks for no share of a frame
that is not its own. P = 3 (reserved) captures nothing.

When the preamble has more than one symbol, ATSC A/322 section 7.2.5 interleaves the
L1-Detail cells across the preamble symbols. The equalizer receives each segment as one run
of consecutive cells, so frames with L1B_preamble_num_symbols above 0 give wrong L1-Detail
LLRs and their segments fail. This is a limitation of both revisions.

7 Descrambling
==============

The information bits of every codeword (``info_mask`` = 1) are descrambled with the
sequence of ATSC A/322 section 6.5, from the generator 1 + x + x^3 + x^6 + x^7 + x^11 +
x^12 + x^13 + x^16, a 16-bit register started at 0x018F at the first bit of each codeword
and shifted down with 0xD31C added when the bit shifted out is 1. The register advances once
per 8 information bits, and bit j of each group of 8 uses register bit 2, 3, 4, 5, 9, 12, 13
or 15 for j = 0 to 7. Bits with ``info_mask`` = 0 are skipped. One bit is
handled per cycle.

8 Records
=========

8.1 Format
----------

Every record is a header word, payload words and a last word, with ``m_axis_tlast`` on the
last word. ``m_axis_tuser[1:0]`` gives the record type on every word (0 bootstrap, 1
L1-Basic, 2 L1-Detail segment) and ``m_axis_tuser[2]`` is set on the last word of a failed
record and is 0 on the other words, because the BCH result is known only after the
payload. The words are listed below.

============== ============================================================================
Word           Content
============== ============================================================================
header         [27:24] frame number (counts frames modulo 16, from 1 after reset), [20:18]
               FEC mode, [17:13] segment, [12:0] payload bits (64 for a bootstrap record)
payload        32 decoded bits each, the first bit in bit 31, the last word zero-filled
bootstrap      two payload words, ``fields`` and then {``tim_metric``, ``tim_sample``}
trailer        [31] failed, [30] BCH ok, [29] decoder converged, [28] equalizer overrun,
               [27] not decoded, [26] undecided, [20:16] bits corrected, [5:0] decoder
               iterations
============== ============================================================================

A bootstrap record has no trailer and its second payload word carries ``m_axis_tlast``. Its
``m_axis_tuser[2]`` is set on all three words when ``preamble_structure`` is 160 or above or
the confidence (``fields[31:24]``) is 0. A bootstrap record's header has FEC mode 0 and
segment 0. A codeword that is not decoded (FEC mode 4 or above) gives its K_sig in the
header, no payload, and a trailer with only bits 31 and 27 set. A codeword fails when the
BCH decoder reports it uncorrectable, when the LDPC decoder reports it undecided (64 or more
positions at posterior 0, the mark of cells without received information; LDPC decoder
specification, section 6.2), when the equalizer overran, or when it is not decoded. A decode
that stops with fewer undecided positions is judged by the BCH check alone: in the model
study of that section, every codeword delivered had at most 30 of them, and every codeword
of cells without information had 195 or more.

8.2 Stream
----------

The output words pass a register slice. ``m_axis_tready`` only selects whether the output
registers load from the slice's second register or from frame control, so the port ends one
multiplexer before a register, and every output comes from a register. Frame control never
drops a word. While the stream is held, it stops taking BCH beats, which holds the BCH and
LDPC decoders.

9 Special cases
===============

The outcomes of unusual events are listed below.

================================================ ================================================================
Event                                            Outcome
================================================ ================================================================
``bootstrap_found`` while a frame is in work     the new frame is dropped and counted (event 1), the frame in work
                                                 goes on
``bootstrap_found`` while waiting for fields     the new bootstrap replaces the waiting one and takes its frame
                                                 number, not counted as dropped
``bootstrap_found`` with ``cfg_frame_enable`` 0  ignored (counted as a bootstrap only), in the final revision P'
                                                 set to 0
``preamble_structure`` 160 or above              bootstrap record with ``tuser[2]`` set, the frame ends
failed signaling decode (confidence 0)           bootstrap record with ``tuser[2]`` set, the frame ends, because
                                                 no preamble can be placed from invalid fields
L1-Basic fails or is not decoded                 its record is failed, the frame ends without L1-Detail
L1-Detail segment fails or is not decoded        its record is failed, the later segments are not decoded and no
                                                 additional parity is captured
long stream back-pressure                        decoding stops where it is and resumes when words are taken,
                                                 bootstraps meanwhile are dropped and counted
``cmd_redecode`` while idle after a frame        the last frame is decoded again from its bootstrap record on,
                                                 with the fields and timing of its first pass, L1-Basic from a
                                                 repeated symbol 8, under a new frame number, and the decoder
                                                 combines the held parity from its first share again (final
                                                 revision)
``cmd_redecode`` while busy or before any frame  rejected, event 6
equalizer overrun                                the codeword whose range lost the macros fails (trailer bit 28),
                                                 event 7, and later codewords are not affected. An overrun of
                                                 the parity capture fails no codeword (final revision)
``bootstrap_found`` before the parity capture    the new frame is dropped and counted, the frame in work ends
                                                 without a capture, also when the bootstrap came during its
                                                 segments or before its ``cmd_redecode`` (final revision)
``bootstrap_found`` during the parity capture    the new frame is dropped and counted, the decoder abandons the
                                                 capture (``ap_discarded``) and drops the rest of the parity
                                                 stream, the frame in work ends when the equalizer is idle
                                                 (final revision)
reset                                            the frame in work is abandoned, the stream output and its second
                                                 register are emptied, a record in progress is lost
================================================ ================================================================

The event pulses on ``frame_events`` are: 0 bootstrap found, 1 frame dropped, 2 L1-Basic
decoded, 3 L1-Basic failed, 4 L1-Detail segment decoded, 5 L1-Detail segment failed, 6
command rejected, 7 equalizer overrun.

10 Verification
===============

``model/l1.py`` holds the field layouts, scrambling, segmentation, codeword sizes and the
record format, and ``tests/unit/gen_l1c_cases.py`` builds frames from it. The testbench
``tests/unit/l1c_tb.sv`` replaces the equalizer, the LDPC decoder and the BCH decoder by
stand-ins that check every start configuration and serve the scrambled information bits
between masked-out bits. It compares every stream word, the symbol requests and the event
counts, and runs in Verilator and, with four-state values, in Icarus. The cases are listed
below, and all 9 pass.

======================== =========================================================================
Case                     Content
======================== =========================================================================
two_segments             L1-Basic mode 2, L1-Detail mode 3 in two segments, Cred 2
repetition               16K, Dx 32, L1-Basic mode 1, L1-Detail mode 1, 30% ready
basic_skipped            L1-Basic mode 4 not decoded
detail_skipped           L1-Detail mode 5 not decoded
basic_failed             uncorrectable L1-Basic
bad_structure            ``preamble_structure`` 200
dropped_and_redecode     bootstrap during a frame, then ``cmd_redecode``
held_stream              2% ready, the decoder finishes while the header waits for the stream
segment_sizes            six frames at the segment size limits of FEC modes 1 to 3, one and two
                         segments each
======================== =========================================================================

The codeword sizes of ``model/l1.py`` agree with ``model/l1fec.py`` for every FEC mode and
every K_sig in steps of 8. The RTL arithmetic is checked only at the sizes of the cases above.
The full chain with the real decoders is left to the top-level testbench.

Built with ``-DTAKIN_FINAL``, the bench also checks ``ldpc_ap_values`` at every decoder start
and every ``ldpc_ap_capture`` pulse. It passes the nine cases above and the four final-revision
cases of ``tests/cases/l1c/l1c_final_cases.txt`` below, written by the same script from
``model/l1.py`` and ``model/ldpc_ap.py``, in Verilator and in Icarus.

======================== =========================================================================
Case                     Content
======================== =========================================================================
parity_chain             two frames of L1-Detail mode 3 in two segments, K 1 and then K 2, the
                         second frame's shares from the first frame's capture
parity_saturated         two frames of L1-Detail mode 1 in five segments, K 1 and K 2, totals of
                         75,770 and 151,540 values requested as 65,535 values and 32,767 cells
parity_cancelled         a bootstrap one cycle after the last segment's event, no capture, and the
                         next frame's shares 0
parity_redecode          a frame with K 1, a bootstrap with ``cfg_frame_enable`` 0, then
                         ``cmd_redecode`` with shares 0 and no capture
======================== =========================================================================

The earlier RTL fails the last three cases with 18 errors. It announced 20,468 values for the
second frame of parity_saturated, asked for 5,117 and 10,234 cells, after the cancelled capture
started one anyway and gave the next frame shares of 3,148 values, and asked for the same shares
in the re-decode. A bootstrap up to four cycles after that event is also seen to drop the
capture, and a bootstrap with the capture pulse itself is left to the decoder.

Synthesis with Yosys (``read_slang``, ``synth``) gives 2,585 generic cells, and mapped to sky130hd at the typical corner 2,076 cells, 444 of
them registers, and 22,300 um2. These are estimates before layout and above the 1,000 cells
estimated before the RTL. The final revision's frame control maps to 2,390 cells (LDPC decoder
specification, section 9.8).

Static timing of the netlist mapped at ss, 1.60 V, 100 C, with ideal clocks, 0.4 ns
uncertainty and no wires, leaves 2.3 ns of slack at 13.333 ns with prefix adders. With
ripple-carry adders the 15-bit sums of the segment arithmetic end 0.02 ns late. The final
revision mapped at ss by ``abc`` with a 13.333 ns delay target leaves 3.5 ns of slack at the
saturated parity sum and 6.4 ns at the parity cell request, under the same conditions. These
figures are estimates before placement.
