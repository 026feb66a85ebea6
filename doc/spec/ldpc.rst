============
LDPC decoder
============

1 Design
========

The LDPC decoder ``ldpc_top`` decodes one L1 codeword at a time, L1-Basic or one segment of
L1-Detail, with the 16K (N = 16200) codes of rate 3/15 and 6/15 of ATSC A/322, Physical Layer
Protocol, section 6.1.3. It loads the received 4-bit LLRs into the posterior memory, runs a
layered min-sum decoder over 40 lanes until the parity checks are satisfied or the iteration
limit is reached, and streams the hard decisions of the outer codeword to the BCH decoder.

A layer is a row group of 360 parity checks. It is processed as 9 sub-layers of 40 checks, one
check per lane. Sub-layer t of a layer holds the checks i = 9 l + t of lanes l = 0 to 39. For
every circulant of the layer the sub-layer reads one posterior word, rotates it into check order,
takes back the old check message, finds the sign product and the two smallest magnitudes per
lane, adds the new messages and writes the word back through the inverse rotation. The
posteriors are 4-bit values in the LLR memory. Each check row keeps a 2-bit record in the
check-node memory, from which its old messages are rebuilt.

The reference model (``model/ldpc.py``, ``model/ldpc_tables.py``, ``model/l1fec.py``) defines
every value that the decoder computes, and the RTL follows it bit for bit. The schedule ROM
``rtl/ldpc_rom_pkg.sv`` is generated from the model by ``model/gen_ldpc_rom.py``.

2 Codes
=======

The parity-check addresses of both codes are typed into ``model/ldpc_tables.py`` from ATSC A/322,
Physical Layer Protocol, section 6.1.3. Their parameters are given below.

===== ==== ====== ============================ ===================== ======= =====
Rate  Type K_ldpc Parity structure             Information degree    Layers  Edges
===== ==== ====== ============================ ===================== ======= =====
3/15  A    3,240  M1 = 1,080 (Q1 = 3), dual     11 (groups 0 to 8),  36      60,479
                  diagonal, and M2 = 11,880     10 (M1 groups 9 to
                  (Q2 = 33), identity           11)
6/15  B    6,480  M = 9,720 (Q = 27), dual      30 (groups 0 to 2),  27      71,639
                  diagonal                      4 (3 to 12), 3 (13
                                                to 17)
===== ==== ====== ============================ ===================== ======= =====

The codeword is divided into 45 column groups of 360 values, group g holding positions
360 g to 360 g + 359 after the parity interleaving of the encoder. An address x of a column
group becomes a circulant of one layer: at 6/15 it lies in layer x mod 27 with shift x div 27,
at 3/15 an address below 1,080 lies in layer x mod 3 with shift x div 3, and an address
x of 1,080 or more lies in layer 3 + (x - 1080) mod 33 with shift (x - 1080) div 33.
The model stores each circulant as an entry (g, d): row i of the layer meets value
(i + d) mod 360 of group g, with d = (360 - shift) mod 360.

The parity part adds the following entries.

* Dual diagonal (6/15 layers 0 to 26, 3/15 layers 0 to 2): layer i has group K/360 + i with
  d = 0 and, for i > 0, group K/360 + i - 1 with d = 0. Layer 0 instead has the last parity
  group (44 at 6/15, 11 at 3/15) with d = 359, whose edge in row 0 does not exist (the wrap
  entry). The value it would meet is the last dual-diagonal parity bit.
* Identity part of 3/15: layer 3 + t has group 12 + t with d = 0. These parity bits have one
  check each.

Two circulants of one layer fall on the same column group 15 times at 6/15 and never at 3/15.
One pair (layer 5, group 1, addresses 2813 and 7673, d = 76 and 256) addresses the same word in
every sub-layer, six pairs address adjacent words (their offsets differ by 1 modulo 9), and the
other eight are two or more sub-layers apart. The encoder of the model was checked against the
layer view: every codeword has a zero syndrome, and random words do not.

3 L1 signaling protection
=========================

3.1 Modes
---------

The FEC modes of ATSC A/322, Physical Layer Protocol, section 6.5, are given below with the
constants of the repetition and puncturing formulas. L1-Basic carries K_sig = 200 bits in every
mode.

=========== ==== ===== ========== ========= ======= ======= =========
Signaling   Mode Code  Bits/cell  A         B       C, D    Segment
=========== ==== ===== ========== ========= ======= ======= =========
L1-Basic    1    3/15  2          0         9,360   0, 3672 200
L1-Basic    2    3/15  2          0         11,460          200
L1-Basic    3    3/15  2          0         12,360          200
L1-Basic    4    3/15  4          0         12,292          200
L1-Basic    5    3/15  6          0         12,350          200
L1-Basic    6    3/15  8          0         12,432          200
L1-Basic    7    3/15  8          0         12,766          200
L1-Detail   1    3/15  2          7/2       0       61/16,  2,352
                                                    -508
L1-Detail   2    3/15  2          2         6,036           3,072
L1-Detail   3    6/15  2          11/16     4,653           6,312
L1-Detail   4    6/15  4          29/32     3,200           6,312
L1-Detail   5    6/15  6          3/4       4,284           6,312
L1-Detail   6    6/15  8          11/16     4,900           6,312
L1-Detail   7    6/15  8          49/256    8,246           6,312
=========== ==== ===== ========== ========= ======= ======= =========

3.2 Sizes
---------

The decoder derives the sizes of a codeword from its mode and K_sig with the integer formulas
below. Every fraction has a power-of-two denominator.

.. code-block:: text

   N_outer  = K_sig + 168
   N_pad    = (K_ldpc - N_outer) div 360
   pad_bits = K_ldpc - N_outer - 360 N_pad
   N_punc'  = floor(A (K_ldpc - N_outer)) + B
   N_fec'   = N_outer + (16200 - K_ldpc) - N_punc'
   N_fec    = ceil(N_fec' / eta) eta
   N_punc   = N_punc' - (N_fec - N_fec')
   N_repeat = 2 floor(C N_outer) + D        (L1-Basic and L1-Detail mode 1, else 0)
   N_sent   = N_fec + N_repeat

The groups of the zero-padding order pi_S(0) to pi_S(N_pad - 1) are padded entirely, and the
first pad_bits values of group pi_S(N_pad). The N_outer bits (K_sig information bits, then the
168 BCH parity bits) fill the other information positions in increasing order. The BCH code is
applied before this padding, as a code shortened to N_outer bits (section 6.3). The parity
groups are sent in the parity group order pi_P, and the last N_punc bits of that sequence are
punctured. Repeated bits are taken from the start of the permuted parity sequence. For
L1-Detail mode 1, N_repeat exceeds the 12,960 parity bits when N_outer is above 1,766, and the
model then continues cyclically through the sequence. This reading is an assumption that has
not been checked against the standard's text.

3.3 Load mapping
----------------

The FEC order of a codeword is the N_outer non-padded information positions in increasing
position order, the N_repeat repeated parity bits, and the first 12,960 - N_punc (3/15) or
9,720 - N_punc (6/15) bits of the permuted parity sequence. The L1 bit interleaver of ATSC A/322,
Physical Layer Protocol, section 6.5, writes these N_sent bits column by column into eta columns
and reads them row by row, one row per cell, for every FEC mode and with or without repetition.
The decoder receives the LLRs in cell order and undoes the interleaver as it loads them. With
R = N_sent / 2, stream value 2 r is FEC bit r and stream value 2 r + 1 is FEC bit R + r, which for
QPSK are label bits 0 and 1 of cell r. The decoder splits the stream in this way in every mode.
The modes above QPSK reach it only as erasures (LLR 0), whose order does not matter.

The positions of the codeword are loaded as follows.

============================== =====================================================
Position                       Initial posterior
============================== =====================================================
Padded                         +7
Punctured                      0
Received once                  the received LLR
Received more than once        sat7 after each addition, in arrival order
============================== =====================================================

Positions are received twice with repetition, and three times in L1-Detail mode 1 when
N_outer is above 1,766. Only the third LLR of a position depends on the order. The last two LLRs
of a position are taken by the same cursor (see below), or they arrive at least 2,134 cells
apart, so the load adds them in stream order.

``l1fec.fec_positions`` gives the codeword position of each FEC bit, ``l1fec.stream_order`` the
FEC bit of each stream value and ``l1fec.cell_fec_indices`` the FEC bits of each cell.
``l1fec.cell_order`` gives the order on the cells for every eta, with a cyclic shift of the bits
of cell r by r mod eta when eta is above 2. ``l1fec.position_sources`` gives the inverse map, and
``ldpc.load`` takes the stream with ``order="stream"``.

The load runs two cursors over the FEC order. Cursor 0 takes the even stream values from FEC bit
0 and stops at bit R, and cursor 1 takes the odd values from bit R to the end. Each cursor has
its own queue and two piece buffers of 36 values. A chunk is one macro's 72 values of a column
group, and a piece is half of it, lanes 0 to 3 or 4 to 7, so a group holds ten pieces. A writer
writes the closed pieces of both cursors in turn, nine words of one macro in 12 cycles whatever
the piece holds. At two LLRs per cycle each cursor closes a piece every 36 cycles, against 24
cycles of writing for both. A chunk that was written before, by either cursor or by its other
piece, is read back. Its values outside the piece's range are kept, and received parity values
are added with saturation. A chunk written for the first time fills the values outside the
piece's range with +7 (information) or 0 (parity).

The written chunks are kept as marks rather than as a map. Cursor 0 writes the information
chunks in increasing order, and every repeat or kept section starts at slot 0 of the permuted
parity, except the first section of cursor 1, which starts at the chunk of bit R. A chunk
(numbered by its group or slot and its macro) was therefore written before when it lies below
the information mark of cursor 0, below the parity mark of the sections from slot 0, or in the
range of cursor 1's first section. When that section wraps from the last slot to slot 0 (kept
and stored parity), it counts as a section from slot 0. After the stream, the padded chunks
and the parity chunks never written are loaded a group at a time, one cycle to look the group
up and nine to write its macros.

Cursor 1 finds the place of FEC bit R once ``ldpc_config`` has the repetition and kept counts,
35 cycles after ``cfg_start``. It then walks the information groups, one per cycle, or divides
the parity offset by 360 in 7 cycles. Its values wait in a 64-value queue until then, and
cursor 0 uses a 32-value queue.

The stream has no back-pressure. A beat carries one to four LLRs, and the beats of any n
consecutive cycles carry at most 2 n + 2 LLRs. The limit allows two LLRs in every cycle or
four in every other cycle, and the equalizer meets it with the two LLRs of one QPSK cell per
cycle. A faster stream overflows a queue, which is asserted. At the limit, with the LLRs sent
from the cycle after ``cfg_start``, the queues held at most 8 and 50 values in the unit bench
runs of ``tests/cases/ldpc`` (L1-Basic mode 1, L1-Detail modes 1, 2, 3 and 5). This figure is
a measurement, not a bound.

4 Memories
==========

4.1 Posterior memory
--------------------

The five macros ``u_ldpc_llr0`` to ``u_ldpc_llr4`` form one 160-bit word. Lane l (0 to 39) is
bits 4 l + 3 to 4 l, and macro m holds lanes 8 m to 8 m + 7. Column group g is words 9 g to
9 g + 8, and value j of the group sits in lane j div 9 of word 9 g + j mod 9. Words 405 to 511
are spare. For sub-layer t, an entry (g, d) with d = 9 q + r reads word 9 g + (t + r) mod 9, and
check lane l meets memory lane (l + q + c) mod 40, where c = 1 when t + r is 9 or more.

4.2 Check-node memory
---------------------

The two macros ``u_ldpc_cn0`` and ``u_ldpc_cn1`` hold the records, read on port 1 and written on
port 0. A row of the 64-bit record space is address r of both macros, ``u_ldpc_cn0`` holding
bits 31 to 0 and ``u_ldpc_cn1`` bits 63 to 32. Each processed sub-layer owns one block of
80 bits (40 records of 2 bits, lane l in bits 2 l + 1 to 2 l). Blocks are numbered in processing
order within an iteration, skipped sub-layers taking no block, so block b starts at bit 80 b.
A block is byte aligned and covers exactly two rows, so a sub-layer needs at most two reads and
two masked writes in each macro. The 409 blocks hold 16,360 rows, more than the 12,960 check
rows of 3/15, so every mode fits with or without additional parity. The record is not read in
the first iteration, where it counts as 0.

5 Schedule
==========

5.1 Steps
---------

The schedule ROM lists, per layer, the steps that one sub-layer runs, one step per cycle of the
lane array. A step has slot A (a memory word, or at 6/15 a word of the column-group-0 register
file) and slot B (a register-file word, the held parity group of the previous layer, or the
second entry of the same-word pair). The record format is given in ``rtl/ldpc_rom_pkg.sv``
(``LDPC_STEP``, ``LDPC_S_*``); the per-entry view (``LDPC_ENTRY``) is also given.

At 6/15 column group 0, which carries 30 of the 145 information circulants, is held in a
9-word register file for the whole decode and written back to memory at the end. The parity
group of layer i is read from memory in layer i, kept in hold registers and written back in
layer i + 1, so that each dual-diagonal group is read and written once per iteration and no step
writes more than one memory word. An unshortened 6/15 iteration has 1,287 steps, 1,278 memory
reads and 1,278 memory writes, against 1,548 writes without the register file.

At 3/15 the two register files hold the dual-diagonal groups 9 and 10 (words 81 to 98) for the
whole decode instead, group 10 in the hold file. They are filled after the load and written back
after the last iteration, 18 words each way. Each of the two groups has 12 entries, which ride in
slot B beside a memory entry of their layer. Every 3/15 layer has at least as many memory
entries as entries of groups 9 and 10, so slot B always has room. An unshortened 3/15 iteration
that keeps every check row has 1,296 steps instead of 1,512.

The steps per sub-layer are given below.

====================== ============== =========================
Code                   Layers         Steps per sub-layer
====================== ============== =========================
3/15                   0 to 2         9 or 10
3/15                   3 to 35        3 to 5
6/15                   0 to 26        5 or 6
====================== ============== =========================

Memory entries are ordered so that the column groups that the next layer does not read come
first and the shared ones last. A register-file entry goes to the last free slot B of its layer,
except an early entry of an adjacent pair at 6/15 and, at 3/15, an entry whose group the next
layer does not read. Those take the first free slot B.

A sub-layer's updates start when its last step reaches the lanes, 4 cycles after its issue, and
leave one per cycle. Up to three sub-layers that have closed in the lanes wait or update, so
sub-layers of three steps issue back to back. The check-node store fetches four record blocks
ahead for the same reason.

5.2 Hazard rules
----------------

The rules below keep the layered order exact, so that the result equals the model.

* Sub-layers are processed strictly in order. A read of a word whose write is pending stalls
  until the write has been issued at least one cycle earlier, and a read and a write of the same
  address are never issued in the same cycle.
* The same-word pair is read once, passes both rotations, and the single write is
  sat7(p + (n_a - old_a) + (n_b - old_b)). No word is written twice in one sub-layer.
* Adjacent-word pairs read in the next sub-layer the word that the previous one writes. The read
  stalls for, or is forwarded from, that write.
* Every word that the next layer reads is written ahead of the words that the next layer does
  not read. The last sub-layer of a layer closes only while at most one other closed sub-layer
  is live, so its first write follows the layer's last read by 6 cycles, and the first three
  shared words are written within 8 cycles of that read. The RTL asserts this on every layer. A
  layer with more shared words writes the fourth and later ones after 9 cycles or more: layers
  19 and 23 of 6/15, and layers 0 and 1 of 3/15, which share 10 column groups with the next
  layer (up to 15 cycles in the schedule model). The next layer's reads of those words stall in
  the interlock, so the result is unchanged, but the 8-cycle bound of the design review does not
  hold for them and is listed as open. The schedule model of section 7 includes these stalls.
* Entries of fully padded groups are skipped, and so is a step whose entries are all padded.
  When that step is the last of its sub-layer, the step before it closes the check rows, so the
  write-back of a layer's last sub-layer never starts with a cycle that writes nothing. At 3/15
  a layer whose identity parity group is fully punctured is skipped, and in a partially
  punctured one the rows whose parity value is punctured are absent (lane l of sub-layer t is
  absent when 9 l + t is not below 12,960 - N_punc - 360 j, j being the group's place in the
  parity order).

6 Check-node update
===================

6.1 Rule
--------

Each check row keeps a record c of 0, 1 or 2. For the valid edges e of a row, with P_e the
posterior as read, the update is as follows.

.. code-block:: text

   old_e = (P_e < 0) ? -c : +c
   x_e   = P_e - old_e                       -9 to +9
   s_e   = x_e < 0,  a_e = min(|x_e|, 8)
   S     = XOR of s_e,  min1 <= min2 the two smallest a_e
   b_e   = (a_e == min1) ? min2 : min1
   n_e   = (S xor s_e) ? -max(b_e - 1, 0) : +max(b_e - 1, 0)
   P'_e  = sat7(x_e + n_e)
   c'    = S ? 0 : min(max(min1 - 1, 0), 2)

A posterior of 0 counts as positive. The tie rule of the minimum search does not matter, because
min2 equals min1 when two edges share the smallest magnitude. Invalid edges (the missing edge of
the wrap entry, and every edge of an absent row) take no part in S, enter the minimum search as
magnitude 8 and are written back unchanged. A row left with one valid edge, its other edges on
padded groups, therefore sends that edge +7.

The record takes back at most 2 from the posterior, and only for rows whose parity was satisfied
at their last update. The messages themselves reach 7. Taking back a full message rebuilt from
a sign product and a minimum failed in the model for two reasons. A check that flips a
posterior finds the flipped sign on its next visit and rebuilds the old message with the wrong
sign, so it reinforces its own flip. And a 4-bit posterior that has saturated no longer holds
the messages added into it, so taking them back in full drives columns of high degree (30 checks
at 6/15) to 0 within two iterations.

6.2 Convergence and output
--------------------------

Decoding stops after the first iteration in which every processed row read an even number of
negative posteriors on its valid edges and no written posterior changed sign (converged), or after
``cfg_max_iterations`` iterations. ``iterations`` reports the iterations run. The hard decision of
a position is 1 when its posterior is negative, and the decisions are streamed as given in
section 6.3.

A position whose posterior is 0 at the stop is undecided: its hard decision, 0, comes from the
tie rule and not from a received LLR. The output counts the undecided positions of the groups
that it reads (section 6.3): every information group that is not wholly padded, the padded
head of the partial group included, whose posteriors start at +7. ``undecided`` is set when
the count reaches 64, and frame control then fails the codeword (frame control
specification, section 8.1), also where the BCH check passes. It is cleared by ``hd_request``
and is valid from ``hd_last`` until the next decode.

The limit of 64 tells a codeword without received information from one that stops with a few
ties. Cells of 0 leave every position at 0, and an all-zero word satisfies every parity check
and the BCH code. A decode that reaches ``cfg_max_iterations`` unconverged can leave a few
positions at 0 that the BCH decoder, correcting up to 12 bits, still brings to the sent word.
``model/undecided_study.py`` counts both with the bit-exact models (run b03): 8K preambles
(``preamble_structure`` 7) with L1-Basic mode 3 and one L1-Detail segment of mode 3 and 76
bytes, pilots of 1,400 and data cells of 900 per component, 100 frames per channel and SNR
for flat, two-path and sloped channels at 6, 8, 10, 12, 15, 17, 20, 25 and 30 dB.

=================================================== =========================================
Codewords                                           Undecided positions
=================================================== =========================================
brought to the sent bits, limit 30                  0 in most; at most 18 (sloped channel,
                                                    12 and 15 dB); 42 of 5,400 with any
brought to the sent bits, limits 2 and 4            at most 30
cells of 0, or data cells 30 to 46 dB under unit    all positions: 368 (L1-Basic) and 776
power (40 frames each)                              (L1-Detail)
the bench's ``faint_cells`` case (pilots and data   195 of 368
36 dB under unit power)
=================================================== =========================================

No codeword with signal passed the BCH check with bits other than those sent, and every
codeword without information passed it with other bits. The limit lies 2.1 times over the
largest count of a delivered codeword and 3 times under the smallest count without
information. A codeword with 1 to 63 undecided positions is judged by the BCH check alone. The
unit case of L1-Detail
mode 3 at a limit of 4 stops with 3 undecided positions and 4 wrong bits and does not set
``undecided``, and the same LLRs converge after 8 iterations.

6.3 Hard-decision stream
------------------------

The outer code of ATSC A/322, Physical Layer Protocol, section 6.5, is the BCH code of N_bch =
K_ldpc bits shortened to N_outer = K_sig + 168 bits. Its K_bch - K_sig leading information bits
are zero and are not sent, where K_bch = N_bch - 168 is 3,072 at 3/15 and 6,312 at 6/15. The
zero padding of section 3.2 is applied to the LDPC information part after the BCH encoding, so
the padded positions are not part of the BCH codeword. The decoder therefore streams the BCH
codeword at its full length N_bch, with the shortened bits as leading zeros, as listed below.

=============================== ======================================= ============
Stream bits                     Content                                 ``hd_mask``
=============================== ======================================= ============
0 to K_bch - K_sig - 1          zero                                    0
K_bch - K_sig to K_bch - 1      K_sig information bits                  1
K_bch to N_bch - 1              168 BCH parity bits                     0
=============================== ======================================= ============

From stream bit K_bch - K_sig on, the bits are the hard decisions of the N_outer non-padded
information positions in increasing position order. A stream has N_bch / 8 beats (405 at 3/15,
810 at 6/15) of 8 bits, bit 0 first, with ``hd_first`` on the first beat and ``hd_last`` on the
last. Every ``hd_request`` in the idle state sends the same stream again. K_bch is a multiple
of 8, so the parity starts on a beat boundary, and the first information bit is bit
(K_bch - K_sig) mod 8 of its beat.

The output reads one column group at a time, 9 words, into a 360-bit register of signs, and
skips the fully padded groups. As each word arrives, its zero posteriors are counted
(section 6.2). It first sends (K_bch - K_sig) div 8 zero beats. The bits of the
groups that precede the partial group pi_S(N_pad) in position order then lie s = pad_bits mod 8
bits behind the beat grid, so the first s bits of each of their beats are the last s bits of the
byte sent before. The partial group starts at its byte pad_bits div 8, and its first beat joins
the s carried bits to its own bits from position pad_bits on. From there every group is aligned
to the beat grid. K_sig is a multiple of 8 for L1-Basic and every L1-Detail segment, so s is 0
in a received frame, and the carried bits serve other values of ``cfg_ksig``.

The decisions of ``model/ldpc.py`` ``decode`` are in position order, with padded positions as
0, and ``hard_stream`` turns them into the stream bits and the mask. ``undecided_count``
gives the count from the posteriors at the stop, and ``undecided`` the flag.

7 Model figures
===============

The figures below come from ``python3 -m model.ldpc_study --write``, which rewrites the text
between the markers. They are estimates from the bit-exact model with small trial counts over an
AWGN channel with QPSK, 4-bit channel LLRs (the LLR of 2 sqrt(2) y / N0 rounded and clipped to
7), at the largest segment of one mode per code. Higher-order constellations, fading and
additional parity were not run.

The schedule model (``--schedule`` rewrites its tables alone) runs the steps of the RTL's own
packing. It counts one step per cycle and a cycle for each step whose entries are all padded and
for each skipped layer, starts the updates of a sub-layer 4 cycles after its last step, one per
cycle and after those of the sub-layer before, writes a memory word 3 cycles after its update
and releases a register-file word a cycle earlier, and stalls a read until the write of its word
and the last step of a sub-layer while three closed sub-layers are live (two at the end of a
layer). It does not model the slots of the core or the record fetch. On the 54 decodes measured
for the table below it stays within 8 cycles of the RTL at 3/15, mostly below it, and within
3 cycles at 6/15.

The longest iteration measured in the additional-parity unit bench is given below, before and
after the 3/15 register files and the deeper queues of section 5.1, for some points of the
model's table. A full store is the K = 2 parity of a frame of that one segment, as in the model.
Every decode matches the model bit for bit in both designs.

=============== ============= ============= =========== ===========
Signaling       K_sig         Parity        Before      After
=============== ============= ============= =========== ===========
L1-Basic 1      200           none          601         529
L1-Basic 3      200           none          403         349
L1-Basic 7      200           none          368         323
L1-Detail 1     200           full store    1,147       986
L1-Detail 1     588           full store    1,554       1,323
L1-Detail 1     2,144         none          1,230       1,066
L1-Detail 1     2,144         full store    1,567       1,355
L1-Detail 1     2,352         none          1,301       1,120
L1-Detail 1     2,352         full store    1,567       1,355
L1-Detail 2     2,304         full store    1,573       1,357
L1-Detail 2     3,072         none          1,035       845
L1-Detail 2     3,072         full store    1,602       1,380
L1-Detail 3     200           none          1,315       1,299
L1-Detail 3     6,312         none          1,370       1,370
L1-Detail 5     4,734         none          1,357       1,356
L1-Detail 7     3,156         none          1,369       1,365
=============== ============= ============= =========== ===========

The chosen rule (section 6) decodes both codes without the divergence of the full take-back
rules, but it stays behind exact layered min-sum by about 2 dB with the outer code counted, and
at 6/15 many codewords end with a few residual bit errors that the outer code removes. Such
codewords do not converge and run to ``cfg_max_iterations``, so ``converged`` is often 0 at 6/15
although the outer code succeeds, and the decode time of those codewords is set by the
iteration limit. The
layered decoder with 4-bit posteriors and stored per-edge messages comes within about 1 dB of
exact min-sum, so most of the loss comes from the 2-bit record, which the memory size imposes.
Rules with a 3-bit record did not do better in these runs.

.. tables written by model/ldpc_study.py begin

Frame error rate without / after a t = 12 outer code (more than 12 bit errors), 6/15, L1-Detail mode 3, K_sig 6,312 (no shortening, 4,652 punctured), 32 codewords per point, at most 30 iterations.

=============================================================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Rule                                                                           2.0 dB       2.5 dB       3.0 dB       3.5 dB       4.0 dB       4.5 dB       5.0 dB       5.5 dB       6.0 dB       6.5 dB     
=============================================================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
exact layered min-sum, wide posterior, per-edge messages (reference)           1.00 / 1.00  0.97 / 0.97  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
layered min-sum, 4-bit posterior, per-edge messages as written (not storable)  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  0.41 / 0.41  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
sign product and 2-bit minimum, full take-back                                 1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00
as above, record 0 after an update flips a posterior                           1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00
as above, take-back never flips the posterior read                             1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00
no record, nothing taken back, offset 1                                        1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 0.44  0.97 / 0.03  0.66 / 0.00  0.56 / 0.00  0.50 / 0.00
3-bit record, take back 2 (satisfied) or 1 (unsatisfied), offset 1             1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 0.88  0.97 / 0.16  0.88 / 0.00  0.62 / 0.00  0.31 / 0.00  0.25 / 0.00
2-bit record, take back up to 2 from satisfied rows only, offset 1             1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 0.81  1.00 / 0.12  0.84 / 0.00  0.56 / 0.00  0.34 / 0.00  0.25 / 0.00
=============================================================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Frame error rate without / after a t = 12 outer code (more than 12 bit errors), 3/15, L1-Detail mode 2, K_sig 3,072 (no shortening, 6,036 punctured), 32 codewords per point, at most 30 iterations.

=============================================================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Rule                                                                           -1.0 dB      -0.5 dB      0.0 dB       0.5 dB       1.0 dB       1.5 dB       2.0 dB       2.5 dB     
=============================================================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
exact layered min-sum, wide posterior, per-edge messages (reference)           1.00 / 1.00  0.03 / 0.03  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
layered min-sum, 4-bit posterior, per-edge messages as written (not storable)  1.00 / 1.00  1.00 / 1.00  0.41 / 0.41  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
sign product and 2-bit minimum, full take-back                                 1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00
as above, record 0 after an update flips a posterior                           1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00
as above, take-back never flips the posterior read                             1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 1.00
no record, nothing taken back, offset 1                                        1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  1.00 / 0.75  0.28 / 0.00  0.03 / 0.00  0.00 / 0.00  0.00 / 0.00
3-bit record, take back 2 (satisfied) or 1 (unsatisfied), offset 1             1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  0.97 / 0.72  0.16 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
2-bit record, take back up to 2 from satisfied rows only, offset 1             1.00 / 1.00  1.00 / 1.00  1.00 / 1.00  0.84 / 0.50  0.22 / 0.03  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
=============================================================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The decoding limit is the lowest Es/N0 of the grid from which on the frame error rate stays below 0.1 in the runs above, for the LDPC decoder alone and with the outer code correcting up to 12 bit errors. A dash means that the grid did not reach it.

======================  =============  ===========  =================  ==================
Code and mode           Exact min-sum  Chosen rule  Exact, outer code  Chosen, outer code
======================  =============  ===========  =================  ==================
6/15, L1-Detail mode 3  3.0 dB         -            3.0 dB             5.0 dB            
3/15, L1-Detail mode 2  -0.5 dB        1.5 dB       -0.5 dB            1.0 dB            
======================  =============  ===========  =================  ==================

.. tables written by model/ldpc_study.py end

.. schedule tables written by model/ldpc_study.py begin

The rows kept, the record blocks used (80 bits each, 409 available), the cycles of one iteration and the latest write of a word that the next layer reads, in cycles after the layer's last read, are given below from the schedule model for each mode and a set of segment sizes. The last two columns give the rows kept and the cycles when the segment combines the stored additional parity (K = 2) of a frame of that one segment.

=========  ====  ====  =====  ======  =========  ======  ===========  ======  ============  ============  ==============
Signaling  Mode  Code  K_sig  N_punc  Rows kept  Blocks  Record bits  Cycles  Shared write  Rows, parity  Cycles, parity
=========  ====  ====  =====  ======  =========  ======  ===========  ======  ============  ============  ==============
L1-Basic   1     3/15  200    9360    3600       90      7200         528     9             -             -             
L1-Basic   2     3/15  200    11460   2580       72      5760         451     9             -             -             
L1-Basic   3     3/15  200    12360   1680       45      3600         350     9             -             -             
L1-Basic   4     3/15  200    12292   1748       45      3600         350     9             -             -             
L1-Basic   5     3/15  200    12350   1690       45      3600         350     9             -             -             
L1-Basic   6     3/15  200    12432   1608       45      3600         350     9             -             -             
L1-Basic   7     3/15  200    12760   1280       36      2880         324     9             -             -             
L1-Detail  1     3/15  200    10052   3988       108     8640         565     9             8842          980           
L1-Detail  1     3/15  588    8694    5346       135     10800        674     10            12826         1318          
L1-Detail  1     3/15  1176   6636    6684       171     13680        812     11            12960         1320          
L1-Detail  1     3/15  1764   4578    8742       225     18000        998     13            12960         1334          
L1-Detail  1     3/15  2352   2520    10440      261     20880        1113    14            12960         1348          
L1-Detail  2     3/15  200    11780   1800       45      3600         360     9             2728          453           
L1-Detail  2     3/15  768    10644   2316       63      5040         425     10            5568          701           
L1-Detail  2     3/15  1536   9108    3852       99      7920         551     12            9408          1027          
L1-Detail  2     3/15  2304   7572    5388       135     10800        688     13            12960         1354          
L1-Detail  2     3/15  3072   6036    6924       180     14400        842     15            12960         1372          
L1-Detail  3     6/15  200    8854    9720       243     19440        1299    8             9720          1299          
L1-Detail  3     6/15  1578   7906    9720       243     19440        1313    10            9720          1313          
L1-Detail  3     6/15  3156   6822    9720       243     19440        1314    11            9720          1314          
L1-Detail  3     6/15  4734   5736    9720       243     19440        1329    12            9720          1329          
L1-Detail  3     6/15  6312   4652    9720       243     19440        1369    12            9720          1369          
L1-Detail  4     6/15  200    8736    9720       243     19440        1299    8             9720          1299          
L1-Detail  4     6/15  1578   7490    9720       243     19440        1305    10            9720          1305          
L1-Detail  4     6/15  3156   6060    9720       243     19440        1305    11            9720          1305          
L1-Detail  4     6/15  4734   4630    9720       243     19440        1330    12            9720          1330          
L1-Detail  4     6/15  6312   3200    9720       243     19440        1369    12            9720          1369          
L1-Detail  5     6/15  200    8864    9720       243     19440        1299    9             9720          1299          
L1-Detail  5     6/15  1578   7830    9720       243     19440        1338    11            9720          1338          
L1-Detail  5     6/15  3156   6648    9720       243     19440        1338    11            9720          1338          
L1-Detail  5     6/15  4734   5466    9720       243     19440        1354    12            9720          1354          
L1-Detail  5     6/15  6312   4284    9720       243     19440        1369    12            9720          1369          
L1-Detail  6     6/15  200    9096    9720       243     19440        1299    8             9720          1299          
L1-Detail  6     6/15  1578   8154    9720       243     19440        1305    10            9720          1305          
L1-Detail  6     6/15  3156   7068    9720       243     19440        1305    11            9720          1305          
L1-Detail  6     6/15  4734   5982    9720       243     19440        1330    12            9720          1330          
L1-Detail  6     6/15  6312   4896    9720       243     19440        1369    12            9720          1369          
L1-Detail  7     6/15  200    9408    9720       243     19440        1304    9             9720          1304          
L1-Detail  7     6/15  1578   9146    9720       243     19440        1323    11            9720          1323          
L1-Detail  7     6/15  3156   8844    9720       243     19440        1365    12            9720          1365          
L1-Detail  7     6/15  4734   8542    9720       243     19440        1367    12            9720          1367          
L1-Detail  7     6/15  6312   8240    9720       243     19440        1369    12            9720          1369          
=========  ====  ====  =====  ======  =========  ======  ===========  ======  ============  ============  ==============

The largest L1-Detail segment (K_sig) whose iteration meets the 1,400-cycle target in the schedule model is given per mode, without and with the stored additional parity (K = 2) of a frame of that one segment.

==============  ====  =============  =======================  ==========================  ==================  ======================================
L1-Detail mode  Code  Largest K_sig  Cycles at largest K_sig  Largest K_sig within 1,400  Cycles with parity  Largest K_sig within 1,400 with parity
==============  ====  =============  =======================  ==========================  ==================  ======================================
1               3/15  2352           1113                     2352                        1348                2352                                  
2               3/15  3072           842                      3072                        1372                3072                                  
3               6/15  6312           1369                     6312                        1369                6312                                  
4               6/15  6312           1369                     6312                        1369                6312                                  
5               6/15  6312           1369                     6312                        1369                6312                                  
6               6/15  6312           1369                     6312                        1369                6312                                  
7               6/15  6312           1369                     6312                        1369                6312                                  
==============  ====  =============  =======================  ==========================  ==================  ======================================

The additional parity of one largest segment, sent as a frame of one segment, is compared below with the spare words (4,280 values of 4 bits, or 8,560 of 2 bits), together with the rows and record bits kept and the cycles of one iteration when the stored values are combined.

====  =  =====  =====  ======  ======  =======  =========  ===========  ======
Mode  K  K_sig  N_AP   Format  Stored  Dropped  Rows kept  Record bits  Cycles
====  =  =====  =====  ======  ======  =======  =========  ===========  ======
1     1  2352   15833  2-bit   8560    7273     12960      25920        1348  
1     2  2352   31666  2-bit   8560    23106    12960      25920        1348  
2     1  3072   5082   2-bit   5082    0        12006      24480        1300  
2     2  3072   10164  2-bit   8560    1604     12960      25920        1372  
3     1  6312   5774   2-bit   5774    0        9720       19440        1369  
3     2  6312   11548  2-bit   8560    2988     9720       19440        1369  
4     1  6312   6500   2-bit   6500    0        9720       19440        1369  
4     2  6312   13000  2-bit   8560    4440     9720       19440        1369  
5     1  6312   5958   2-bit   5958    0        9720       19440        1369  
5     2  6312   11916  2-bit   8560    3356     9720       19440        1369  
6     1  6312   5652   2-bit   5652    0        9720       19440        1369  
6     2  6312   11304  2-bit   8560    2744     9720       19440        1369  
7     1  6312   3980   4-bit   3980    0        9720       19440        1369  
7     2  6312   7960   2-bit   7960    0        9720       19440        1369  
====  =  =====  =====  ======  ======  =======  =========  ===========  ======


.. schedule tables written by model/ldpc_study.py end

8 Additional parity
===================

The additional parity of L1-Detail protects the segments of frame n + 1 and is sent in frame n.
Each segment gets K (N_FEC + N_repeat) / 2 values, K being L1B_L1_Detail_additional_parity_mode
(1 or 2). The values are taken from the permuted parity sequence of section 3.2, the punctured
bits first and then from the start of the sent parity. This count and this order are assumptions
of the model (``model/l1fec.py``) that have not been checked against the standard's text.

A value is combined at load by adding it with saturation to the initial posterior of the position
it protects (section 3.3), so a punctured position starts from the value and a sent one from the
sum. Nothing else in the decoding changes. At 3/15 every punctured identity parity position that
receives a value brings its check row back. When every information entry of such a layer lies on
a padded group, its sub-layers keep the identity parity entry alone, and each row sends it +7
(section 6.1), as the zero padding requires. With 2-bit records all 12,960 check rows of 3/15
take 324 record blocks of the 409, so the check-node memory holds every amount of additional
parity. An iteration that keeps all 12,960 rows takes at most 1,380 cycles (section 7).

The base revision has no store and decodes without additional parity. The final revision keeps
the parity of one frame in the spare words of the posterior memory and combines it as described
in section 9.

9 Additional parity (final revision)
====================================

9.1 Design
----------

The final revision, built with the define ``TAKIN_FINAL``, adds the additional-parity store
``ldpc_ap_store`` to the decoder. It captures the additional parity that frame n carries for the
L1-Detail of frame n + 1 into the spare words 405 to 511 of ``u_ldpc_llr0`` to ``u_ldpc_llr4``,
and at the load of each L1-Detail segment of frame n + 1 it replays that segment's share into the
load stream. The load treats the replayed values as a continuation of the kept parity, so that
they fill the punctured positions first and then add with saturation to the start of the sent
parity, in the order of section 8. The store holds the parity of one frame. Two sub-modules do the
work: ``ldpc_ap_capture`` writes the captured values into the spare words, and
``ldpc_ap_source`` reads them back for a load. With the define absent, the decoder is the base
revision's.

9.2 Ports
---------

The final revision adds the ``ldpc_top`` ports below. Frame control drives the inputs.

================= ===== ====== ==================================================================
Port              Dir   Width  Meaning
================= ===== ====== ==================================================================
``ap_frame``      in    1      pulse at every bootstrap, the frame boundary of the store
``ap_capture``    in    1      pulse, the LLR stream that follows is parity for the next frame
``cfg_ap_values`` in    16     with ``ap_capture`` the values announced for the frame, with
                               ``cfg_start`` this codeword's share of the held frame (0 for none)
``ap_discarded``  out   1      pulse, a held frame was dropped with values never combined
================= ===== ====== ==================================================================

``ap_capture`` is taken under the same condition as ``cfg_start`` (decoder idle and no hard
decisions streaming). It is ignored during a capture and in a cycle with ``cfg_start``. In a
cycle with ``ap_frame`` the capture is refused, but the stream that follows is still received
up to its ``llr_last`` and dropped (section 9.4). ``busy`` stays high from the capture until
its last byte is written, and in every case until the stream's ``llr_last``, so that no
parity value reaches the load. A ``cfg_start`` in that time is not taken.

9.3 Capture
-----------

The format is fixed by the announced count. At most 4,280 values are stored as 4-bit LLRs, 40 to
a word. Above 4,280 every value is stored as a 2-bit code, 80 to a word, and the values past
8,560 are dropped. Values past the announced count are dropped too, which removes the unused
second value of an odd count's last cell. The codes are given below.

======== ============================= ==================
Code     Captured LLR                  Value at combining
======== ============================= ==================
``00``   0 to +3                       +2
``01``   +4 to +7                      +6
``10``   -1 to -3                      -2
``11``   -4 to -7                      -6
======== ============================= ==================

Values enter an 8-entry queue at up to 4 per beat and leave it in pairs. A pair of 4-bit values,
or two pairs of 2-bit codes, form one byte of the 160-bit word (byte j holds bits 8 j + 7 to
8 j). Each byte is written alone on port 0 with the byte mask of macro ``j div 4``, bytes 0 to 19
of word 405 first, so the capture keeps no word register. The bytes of the last word past the
last value keep older contents and are never read. The capture drains two values per cycle, the
equalizer's rate for QPSK cells. A faster sustained stream overflows the queue, which is asserted.

9.4 Store states
----------------

The store is in one of four states. The events that change it are given below, with the
``ap_discarded`` pulse. A reset empties the store without a pulse, and the spare words keep their
contents, which are not read before a new capture overwrites them.

================ =============================== ================================================
State            Event                           Result
================ =============================== ================================================
empty, captured, ``ap_capture``                  capturing, pulse when captured or active with
active                                           values not yet combined
capturing        end of the stream               captured
capturing        ``ap_frame``                    empty, pulse (the capture is abandoned, the rest
                                                 of its stream is dropped)
captured         ``ap_frame``                    active, nothing consumed yet
active           ``ap_frame``                    empty, pulse when values were not combined
any              ``ap_capture`` and ``ap_frame`` as for ``ap_frame`` alone, the capture is
                                                 refused and its stream dropped
active           L1-Detail ``cfg_start``         the share is combined, the read pointer moves on
active           L1-Basic ``cfg_start``          nothing combined, the read pointer returns to 0
================ =============================== ================================================

A bootstrap that arrives while the parity of the next frame is being captured belongs to that
next frame, which frame control then drops, so the capture is abandoned. The equalizer goes on
sending the parity, and the decoder receives the rest of the stream at the normal rate and writes
none of it. A refused capture needs no pulse of its own, because it never held a value.

Frame control decodes L1-Basic first in every frame, so the L1-Basic start rewinds the frame's
shares. A frame decoded again after ``cmd_redecode`` then combines the same values as in its
first pass, also when that pass ended at a failed segment. When the first pass captured the
parity of the next frame, the store holds that parity in the captured state, and the second
pass combines nothing. A rewound frame counts as discarded at the next ``ap_frame`` when the
second pass ends before its last share.

A capture for frame n + 1 that arrives while the parity of frame n is still held (captured, or
active but not fully combined) therefore replaces it. The older parity belongs to a frame whose
L1-Detail has already been loaded or abandoned, so it can no longer be combined. A decode in the
frame of the capture itself combines nothing, and so does a decode in a later frame than the next.

The spare words hold 17,120 bits, which is less than two frames of parity. One largest 6/15
segment at K = 1 brings 5,652 to 6,500 values in modes 3 to 6 (section 7), 11,304 to 13,000
bits as 2-bit codes, so two such frames need at least 22,608 bits. The store holds one frame
only. A capture of N announced values keeps exactly the first min(N, 8,560) values of its own
stream, as 4-bit LLRs when N is at most 4,280 and as 2-bit codes otherwise, from byte 0 of word
405 on. Nothing of the frame held before it is kept, whether that frame was captured, active
with values not yet combined (in both cases with an ``ap_discarded`` pulse) or active and fully
combined. Its remaining shares and a later pass after ``cmd_redecode`` combine nothing, also
after an L1-Basic rewind. Bytes past the last value of the new frame keep the older contents,
which are never read.

9.5 Combining
-------------

At the ``cfg_start`` of an L1-Detail codeword (``cfg_detail`` 1) in the active state the
codeword combines
``count = min(cfg_ap_values, stored - consumed)`` values starting at value ``consumed``, and
``consumed`` then advances by ``cfg_ap_values`` (at most to ``stored``). Both are worked out in the
two cycles after ``cfg_start``. The segments of a frame
take their shares in order, so a segment's values may start inside a word. Dropped values come
from the end of the frame, so only its last segments lose values.

The load's kept-parity section is lengthened by ``count``. After the received stream has ended
(``llr_last``) the source reads the spare word of each pair of values on port 1, in the cycles in
which the load does not read, and feeds the pair two cycles later into the queue of cursor 1,
which takes every value after the received stream. It issues reads while that queue holds at
most 20 values. A 2-bit code is expanded to the value of
section 9.3 before it enters the queue. The decoder's configuration keeps the check rows of the
punctured positions that receive a value. At 3/15 the kept parity for the row rule of section 5.2
is ``12,960 - N_punc + count``, at most 12,960.

9.6 Port sharing
----------------

The spare words are never read or written by the load, the layers or the hard-decision output.
Capture writes port 0 only while no codeword is in work (decoder state idle), so the decoder never
stalls for it. Its writes are the only ones with a byte mask other than all ones. The hard-decision
output, which reads port 1 in that state, reads only words
below 405. Replay reads port 1 only during the load, in cycles in which the load's own
read-modify-write does not read, and takes the data two cycles later, before a later read can
replace it. A read and a write of the same address in one cycle therefore cannot occur.

9.7 Frame control
-----------------

In the final revision frame control ``l1c_top`` drives the new ports, and ``ap_frame`` is the
bootstrap detector's ``bootstrap_found``. After the last L1-Detail segment of a frame has been
decoded without failure, and when L1B_L1_Detail_additional_parity_mode (K) is 1 or 2, frame control
announces ``S K C`` values (S segments of C cells each, QPSK, the count of section 8), starts the
capture, and asks the equalizer for ``ceil(S K C / 2)`` cells from the cell after the last
segment, taken from a repeated symbol like every L1-Detail segment. That the parity follows the
last L1-Detail cell directly is a further assumption that has not been checked against the
standard's text. Each later L1-Detail decode asks for a share of ``K' C`` values, K' being the K
of the last capture and C the cell count of the segment decoded. A bootstrap that starts no frame
(dropped, or with ``cfg_frame_enable`` 0) sets K' to 0, because the store has then moved on to a
frame that is not decoded, and a later ``cmd_redecode`` must not combine that frame's parity. The
sum saturates at 65,535
values, the width of ``cfg_ap_values``, and the cell request at 32,767 cells, the largest
``cfg_cells``. A larger total loses no stored value, because the store keeps the first 8,560
values only. The ``ap_discarded`` pulse is not connected to the register interface, so discarded
frames are not counted outside the decoder.

A bootstrap that comes after the frame's own bootstrap and before the capture pulse belongs to
the frame that the parity is meant for, and that frame is not decoded. Frame control then ends
the frame without a capture or an equalizer start. This holds for a bootstrap during the
segments, in the S + 3 cycles between the last segment and the capture pulse, and before a
``cmd_redecode``. Such a bootstrap starts no frame, so it sets K' to 0 like any other. From the
capture pulse on, a bootstrap is handled by the decoder (section 9.4), while frame control lets
the equalizer finish the parity cells and ends the frame when it is idle.

9.8 Verification
----------------

``model/ldpc_ap.py`` holds the store (``Store``), the combining (``combine``, ``decode``) and the
frame-control counts, bit-exact with the RTL. ``tests/unit/ldpc_ap_tb.sv`` runs a script of frame
pulses, captures, decodes and resets written by ``tests/unit/gen_ldpc_ap_cases.py``, and checks
the spare words after every capture, the hard decisions, convergence and iterations of every
decode, and the count of ``ap_discarded`` pulses. It also counts the LLR beats sent while
``busy`` is low, which must stay 0. The script covers the items below, and all 56 checks pass,
also with ``+gap=0``, ``+gap=5`` and ``+gap=50``, in Verilator and in the four-state simulator
(Tools of the flow, section 1).

================================== ===================================================================
Case                               Content
================================== ===================================================================
captured and combined              3/15 mode 2, K_sig 1,536, 2,778 4-bit values, a decode in the
                                   capture's own frame combines nothing
frame without parity               share 0, and a share asked of an empty store
more than fits                     mode 2, K_sig 3,072, K 2: 10,164 values, 8,560 stored as 2-bit,
                                   wrapping into the sent parity
repetition                         mode 1, K_sig 1,764: 2-bit values added to repeated parity
two frames live                    an unused frame replaced by the next capture (one pulse), then
                                   two 6/15 segments, the second starting inside a word
two captures in one frame          the second replaces the first (one pulse), 3,111 values, so the
                                   last cell's second value is dropped
reset between the frames           nothing combined after the reset
bootstrap during a capture         frame pulse with beat 300, the capture having replaced an
                                   active frame (two pulses), then with the last beat, the rest of
                                   each stream dropped
bootstrap with ``ap_capture``      the capture refused and its stream dropped, the frame captured
                                   before becomes active and is combined
frame decoded again                L1-Basic and segment 0 of a 6/15 frame, then L1-Basic and both
                                   segments twice, each pass combining the same values
two frames beyond the spare words  6/15 mode 3, 6,222 2-bit codes for two segments of K_sig 3,156,
                                   segment 0 combined, then the largest segment's 5,774 captured
                                   (11,996 values in the two, one pulse), the older frame's
                                   segments combining nothing after an L1-Basic rewind, and the
                                   newer frame combined in full in the next frame
================================== ===================================================================

The earlier RTL, which neither drained a dropped stream nor rewound at L1-Basic, gave 39
passes and 6 failures on the first 45 checks of this script. The streams dropped at beat 300
and with ``ap_capture`` reached the idle load, whose queue-overflow and ``llr_last`` assertions
fired 1,525 times, and the second and third passes of the frame decoded again combined the
wrong values or none.

No decode of the script keeps a single entry in a sub-layer (section 8). The decoder bench
``tests/unit/ldpc_tb.sv`` and the nine runs of the top-level testbench give the same output with
and without the define. The capture, the cell request and the shares of frame control (section
9.7) are checked by the frame-control bench built with the define (frame control specification,
section 10).

The cell counts below come from Yosys (``read_slang``, ``synth -flatten``, then mapping to
sky130hd at the typical corner with ``dfflibmap`` and ``abc``). They are estimates before layout.

======================== =============== ============= ===================
Level                    Generic cells   Mapped cells  Mapped area (um2)
======================== =============== ============= ===================
``ldpc_top``, base       87,697          65,904        665,596
``ldpc_top``, final      90,413          68,361        686,107
``ldpc_ap_store`` alone  2,346           2,021         16,632
``l1c_top``, base        2,585           2,076         22,338
``l1c_top``, final       2,961           2,390         24,704
======================== =============== ============= ===================

The final revision adds 2,457 mapped cells to the decoder (3.7%, 20,511 um2) and 314 to frame
control. Of the store's 2,021 cells, the capture takes 699 and the source 927 when each is mapped
alone, most of the source's being the selection of a value pair from the 160-bit read word. The
stream drain, the L1-Basic rewind and the saturation of frame control add 4 generic cells to the
decoder and remove 8 from frame control, so the larger change of the mapped decoder is the spread
of the mapping.
