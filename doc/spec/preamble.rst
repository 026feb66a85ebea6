==================
Preamble equalizer
==================

1 Design
========

The preamble equalizer ``peq_top`` turns the data cells of an L1 codeword into 4-bit LLRs
for the LDPC decoder. The FFT engine sends each preamble symbol as its pilots in carrier
order followed by its data cells in L1 cell order. The equalizer averages the pilots of the
symbol into channel estimates and stores them, and for every data cell of the configured
range it interpolates the channel linearly between the two stored estimates around the
cell's carrier, correlates the cell with that channel and scales the result to two LLRs. One cell is taken in every cycle and
there is no back-pressure in either direction.

The pilots are held in the macros ``u_peq_cells0`` and ``u_peq_cells1``. Before the preamble
arrives the signaling decoder uses both macros for its inverse FFT. It takes them by
raising ``store_request``, and while that is high its ``store_*`` ports drive the macros
and the equalizer neither writes nor reads them. Read data goes back to the signaling
decoder on ``store_read_data`` at all times.

QPSK is the only constellation built. Every L1-Basic FEC mode from 1 to 3 and every
L1-Detail FEC mode from 1 to 3 uses it. The non-uniform 16, 64 and 256-point constellations
of the other modes are not demapped, and frame control does not start those codewords
(``doc/spec/frame.rst``). When ``cfg_modulation`` is not 0 the equalizer sends erasures,
four LLRs of 0 per cell, so that a decoder receives a defined stream.

2 Ports
=======

The ports are listed below. All are in the ``clk`` domain, and ``cell_*`` are the registered
copies of the ``fft_*`` inputs made in the top level.

======================= ===== ====== ===============================================================
Port                    Dir   Width  Meaning
======================= ===== ====== ===============================================================
``clk``, ``rst_n``      in    1      clock, asynchronous reset of the control state
``test_mode``           in    1      deselects both macros
``cell_valid``          in    1      one cell from the FFT engine
``cell_data``           in    24     [23:12] I, [11:0] Q, unit power at 1024
``cell_index``          in    15     carrier index, 0 is the lowest used carrier
``cell_symbol``         in    4      8 to 15 for preamble symbols 0 to 7
``cell_first``          in    1      first cell of a symbol
``cell_pilot``          in    1      the cell is a pilot
``store_request``       in    1      the signaling decoder owns the macros
``store_write_*``       in           two write ports of the signaling decoder (enable, address, data)
``store_read_*``        in           two read ports of the signaling decoder (enable, address)
``store_read_data``     out   2x32   read data of the two macros
``cfg_start``           in    1      pulse, takes every ``cfg_*`` input
``cfg_symbol``          in    4      symbol tag in which the range starts
``cfg_first_cell``      in    15     first data cell of the range within that symbol
``cfg_cells``           in    15     number of cells, continuing into the following symbols
``cfg_dx``              in    5      preamble pilot spacing Dx, 32 is given as 0
``cfg_modulation``      in    2      0 QPSK, other values give erasures
``cfg_decimation``      in    2      keep one grid pilot in 2^n
``cfg_seed_first``      in    13     pilot reference state at carrier 0 of symbol tag 8
``cfg_seed_later``      in    13     pilot reference state at carrier 0 of the other symbols
``llr_valid``           out   1      one beat, one cell
``llr_data``            out   16     LLRs, the first label bit in [3:0]
``llr_count``           out   3      LLRs in the beat, 2 for QPSK, 4 for erasures
``llr_last``            out   1      last beat of the range
``busy``                out   1      a range is armed or running, or LLRs are in flight
``need_symbol``         out   1      pulse, the symbol ``need_tag`` must be sent (again)
``need_tag``            out   4      tag of that symbol
``end_symbol``          out   4      symbol of the first cell after the last range
``end_cell``            out   15     index of that cell among the symbol's data cells
``overrun``             out   1      the last range lost memory access and was completed with erasures
======================= ===== ====== ===============================================================

The ports from ``cfg_decimation`` to ``cfg_seed_later`` and from ``need_symbol`` to
``overrun`` are added to the unit interface. Frame control drives and reads them.

3 Pilots
========

3.1 Pilot grid
--------------

The preamble pilots lie on the carriers whose index is a multiple of Dx, and the last used
carrier is always one of them, as given in ATSC A/322, Physical Layer Protocol, section
8.1. Dx and the L1-Basic FEC mode come from the bootstrap field ``preamble_structure``,
which selects one of 32 rows of FFT size and guard interval and adds the L1-Basic mode as
its remainder modulo 5 (ATSC A/322, Annex H). The equalizer follows the grid with a running
carrier index. Pilots off the grid, such as the continual pilots, are counted but not
stored.

3.2 Channel estimates
---------------------

The grid pilots of a symbol are rounded to 8 bits of I and Q (section 4.3), negated where the
reference bit is 1 (section 3.3), and summed in groups of 2^n consecutive pilots, where n is
the decimation below. The group mean G[g] (the sum shifted right by n) is an estimate of
the channel at the
centre of the group, and averaging instead of dropping pilots lowers the estimation noise
by 2^n. Entry g of the store then holds the mean of two neighbouring groups,
(G[g] + G[g+1]) / 2 (rounded down per component), which halves the noise again. The last
entry of a symbol holds its last group's own value. Entry g thus estimates the channel at
(g + 1/2) stored spacings plus half a group above carrier 0. The stored spacing is
Dx * 2^n and is never larger than 32.

An entry is 16 bits, I in [15:8] and Q in [7:0]. Entry e goes to macro e[0], word e[10:2],
half e[1] (bits [15:0] for 0), written with the byte mask. The two entries around any
carrier are one even and one odd entry, so each macro gives exactly one read per cell. The
first pilot of a group stores its own value as entry g and the mean with the previous group
as entry g - 1, and the last pilot of the group overwrites both with the group mean. Both
writes of a pilot go to different macros in the same cycle.

At most 2,048 groups fit. Frame control sets n from the FFT size and Dx as below.

============ =========== =========== ===========
Dx           8K          16K         32K
============ =========== =========== ===========
3            1           2           3
4            0           1           0
6            0           1           2
8            0           0           1
12           0           0           1
16, 24, 32   0           0           0
============ =========== =========== ===========

3.3 Reference removal
---------------------

Each pilot carries the BPSK value of the reference sequence of ATSC A/322 section 8.1.2,
boosted by the amplitude of the preamble pilots. The sequence comes from a 13-bit register
started at 0x1B and shifted down once per carrier, with bits 0, 1, 3 and 4 added into bit
12, and its bit 0 is the reference bit. The carriers are counted over the largest carrier
set, and a symbol with NoC carriers starts (NoC_max - NoC) / 2 steps later. The first
preamble symbol always uses the smallest carrier set (Cred_coeff 4), the others use
L1B_preamble_reduced_carriers. Frame control supplies the starting states, and the
equalizer advances the generator by Dx for every grid pilot and negates the pilots whose
reference bit is 1 (a pilot of -128 becomes +127). The boost is not removed because it only
scales every LLR of the symbol and the scale below absorbs it.

3.4 Scale
---------

The sum S of the magnitudes abs(I) + abs(Q) over the first pilots of the groups and the
count C of groups give the base-2 logarithm of the mean pilot magnitude in half steps, from the leading
one of each (msb) and the bit below it (half).

    G = 2 * (msb(S) - msb(C)) + half(S) - half(C)

The shift k for the whole symbol, and whether the channel estimate is scaled by 0.75
(section 4.2), are given below.

============== ================= =================
G              k                 Factor 0.75
============== ================= =================
12 or more     floor(G / 2) + 4  when G is odd
4 to 11        G - 3             no
below 4        1                 no
C = 0          4                 no
============== ================= =================

G = 12 is a mean pilot magnitude of 64, the level of unit power after the rounding to 8 bits.
The correlation grows with the data level as well as with the pilot level, and the data
cells fall with the pilots, so below that level the shift falls by a whole step for each
half step of G and weak cells get the LLRs of G = 14. The scale follows the received level
and does not estimate the noise, which a min-sum decoder does not need. In the model at
0 dB SNR the mean LLR magnitude lies between about 2.6 and 3.1 for 8K, 16K and 32K
preambles with one- and two-path channels. QPSK cells more than about 33 dB under unit
power keep little more than their sign after the rounding to 8 bits, and beyond about 39 dB
their components round to 0. Their LLRs are then 0 at any k, and the LDPC decoder counts
the positions that they leave without information as undecided; 64 or more fail the codeword
(LDPC decoder specification, section 6.2).

4 Data cells
============

4.1 Range
---------

``cfg_start`` arms a range. The range starts at data cell ``cfg_first_cell`` of the symbol
``cfg_symbol``, counted from 0 after the symbol's pilots, and only once the first cell of
that symbol has been seen while armed. It continues through the data cells of the following
symbols until ``cfg_cells`` cells have been sent. After the last data cell of a symbol the
range continues only with the symbol of the next tag, from its data cell 0, and the cells
of any other symbol, a resend of a finished symbol included, are not part of the range. The
number of data cells in a symbol is the index of its last pilot plus 1 minus its pilot
count.

``need_symbol`` asks for a symbol in two cases. When a cell of the armed symbol arrives
before its first cell has been seen, the symbol is asked for again. When a range with cells
left reaches the end of a symbol, the next symbol is asked for, also where the range starts
on the last data cell of the symbol. Frame control turns both into ``fft_req``. After the
last cell, ``end_symbol`` and ``end_cell`` give the position of the next cell, where the
following L1-Detail segment starts.

4.2 Interpolation
-----------------

With the stored spacing S = m * 2^a (m is 1 or 3), the carrier index c gives the position
q = floor(64 * c / S) by a shift and, for m = 3, a long division pipelined over four
stages. The entries lie an offset of 32, 48, 56 or 60 (for n = 0 to 3) above the stored
pilots in these units, so q' = q - offset, or 0 below the first entry. The left entry is
L = q' / 64 and the weight w = q' mod 64. The channel estimate of each component is

    H = E[L] + floor((E[L+1] - E[L]) * w / 64)

in 8-bit two's complement, with E the stored entries. With the factor 0.75, E[L] and the
difference E[L+1] - E[L] are each first reduced by a quarter (x - floor(x / 4)). The
highest carriers of a symbol interpolate towards the last entry, which holds the last pilot
itself, so every read finds a written entry.

4.3 Demapping
-------------

Each 12-bit component x of a cell or pilot is rounded to 8 bits, y = floor((x + 8) / 16),
and a result of 128 is saturated to 127. Components of magnitude 7 or less give 0.
The correlation with the channel is

    z_I = y_I * H_I + y_Q * H_Q,   z_Q = y_Q * H_I - y_I * H_Q

and each LLR is round(z / 2^k), rounded half up and saturated to -7..+7. The QPSK label
of ATSC A/322 section 6.3 puts the first bit on the sign of Q and the second on the sign
of I, so ``llr_data[3:0]`` is the LLR of z_Q and ``llr_data[7:4]`` that of z_I. Positive
means the bit is more likely 0. ``llr_data[15:8]`` is 0 and ``llr_count`` is 2.

5 Timing
========

A cell that enters in cycle T is read from the macros in cycle T + 5, its read data is
available in cycle T + 7, and its LLRs leave from registers in cycle T + 15. A pilot is
written in cycle T + 5 as well. Every slot of the pipeline advances each cycle, so the reads
for the last cells of a symbol are always issued before the first pilot of the next symbol
is written, and no read and write of one address meet at one edge.

6 Special cases
===============

The cases below are defined.

============================================== =================================================================
Case                                           Behavior
============================================== =================================================================
pilot of the armed symbol, or the first cell   the send is lost, the symbol is asked for again with
of the range, during ``store_request``         ``need_symbol`` once for every lost send, the range waits
                                               for its first cell
cell of a running range, or pilot of the       that cell and all remaining cells are sent as erasures at one
symbol that it is in or waits for, during      beat per cycle, ``overrun`` is set, ``end_symbol`` and
``store_request``                              ``end_cell`` keep their values
more than 2,048 pilot groups                   groups beyond 2,048 are not stored
``cfg_cells`` = 0                              the range is not armed
``cfg_start`` while a range is armed or        ignored
running
reset                                          the range, symbol tracking and pipeline valid bits clear
============================================== =================================================================

7 Verification
==============

``model/preamble.py`` holds the transmit side (QPSK cells, pilot grid, reference sequence,
multipath channel, noise, 12-bit cells in the FFT engine's order, with a seeded permutation
standing in for the frequency interleaver) and a bit-exact model of the equalizer. The
testbench ``tests/unit/peq_tb.sv`` runs the vectors written by
``tests/unit/gen_peq_cases.py`` in Verilator and, with four-state values, in Icarus, and
compares every LLR beat, the symbol requests, the end position and the overrun flag. The cases are listed below.

=========================== ==================================================================
Case                        Content
=========================== ==================================================================
dx3 to dx32                 one symbol for each Dx with decimation 0 to 2, continual pilots,
                            two-path channel, noiseless and 0 to 12 dB SNR
span                        a range from symbol 8 into symbol 9 with a request for symbol 9
late                        armed after the symbol started, asked for again
erase                       ``cfg_modulation`` = 1
overrun                     ``store_request`` in the middle of a range
=========================== ==================================================================

All 12 cases pass. The vectors use shortened symbols of 769 carriers to stay small.
``gen_peq_cases.py --full FILE`` writes five whole first preamble symbols (8K Dx 3, 16K Dx 3,
32K Dx 3, 6 and 32, with continual pilots, 6 dB SNR and a two-path channel, 4,000 cells
each), run with ``+cases=FILE``, and these pass as well. With ``+gap=N`` the testbench
leaves N% of the input cycles idle. The short cases also pass with 30% and 70%, and the
whole symbols with 40%.
``tests/unit/peq_performance.py`` runs whole codewords through the models: scrambling and
BCH, LDPC encoding, a 16K first preamble symbol with Dx 3 (groups of four pilots), a flat or
two-path channel (second path at half amplitude, 7.3 samples later, normalized to unit
power) with noise, this equalizer, and the LDPC (30 iterations) and BCH decoder models.
The lowest SNR at which all 12 codewords of a point were decoded is listed below. These are
model estimates from few codewords. With perfect channel knowledge the decoders succeeded
at every SNR tried, and estimates from single decimated pilots instead of group means
needed about 1.5 to 2 dB more.

======================= ========= ============ ============
Codeword                K_sig     flat         two-path
======================= ========= ============ ============
L1-Basic mode 1         200       -4 dB        -4 dB
L1-Detail mode 1        800       -3 dB        -2 dB
L1-Basic mode 2         200       +2 dB        +2 dB
L1-Detail mode 2        3,000     +2 dB        +2 dB
L1-Basic mode 3         200       +4 dB        above +4 dB
L1-Detail mode 3        6,312     +6 dB        above +8 dB
======================= ========= ============ ============

The top-level testbench measures the decoding of the RTL itself.

Synthesis with Yosys (``read_slang``, ``synth``) gives 6,716 generic cells for the unit
without its macros, and mapped to sky130hd at the typical corner 5,921 cells, 1,004 of them
registers, and 53,400 um2. These are estimates before layout and above the 3,500 cells
planned. The four 8 by 8 multipliers of the correlation, the two interpolation multipliers,
the reference jumps, the group sums and the 14 pipeline stages take most of it.

Static timing of that netlist mapped at ss, 1.60 V, 100 C, with ideal clocks, 0.4 ns
uncertainty and no wires, leaves 1.0 ns of slack at 13.333 ns with ripple-carry adders and
1.1 ns with prefix adders. The worst path is the 17-bit sum of the correlation (stage 12).
These figures are estimates before placement.
