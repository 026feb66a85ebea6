==============================================
Bootstrap detector and signaling decoder
==============================================

1 Function
==========

The bootstrap front end has two units. The bootstrap detector (``bsd_top``) finds the first
symbol of each ATSC 3.0 bootstrap in the sample stream and reports its timing. The signaling
decoder (``sig_top``) takes the four bootstrap symbols from the FFT engine, finds the cyclic
shift of each one, and decodes the signaling fields of bootstrap symbols 1 to 3. Both units
follow ``model/bootstrap.py`` bit for bit. The model also generates the bootstrap for tests.

The detector owns the macro ``u_bsd_delay``. The decoder owns no macro: it borrows the
equalizer's two macros for its inverse FFT while the preamble has not yet arrived.

2 Bootstrap signal
==================

2.1 Symbols
-----------

The bootstrap is defined in ATSC A/321, System Discovery and Signaling, section 5. The figures
that this design uses are listed below.

========================================  ============================================
Item                                      Value
========================================  ============================================
Sample rate                               6.144 Msps
FFT size, subcarrier spacing              2,048 points, 3 kHz
Used carriers                             1,499 (carriers -749 to +749, DC carries 0)
Symbols (major version 0, minor 0)        4 (symbol 0 and signaling symbols 1 to 3)
Symbol length                             3,072 samples (500 us)
Parts                                     A 2,048, B 504, C 520 samples
Symbol 0 order                            C, A, B
Symbols 1 to 3 order                      B, C, A
C                                         last 520 samples of A
B of symbol 0                             last 504 samples of A, shifted up by 3 kHz
B of symbols 1 to 3                       first 504 samples of C, shifted down by 3 kHz
Last symbol                               phase inverted (every value negated)
========================================  ============================================

2.2 Frequency-domain sequence
-----------------------------

Each symbol carries a Zadoff-Chu sequence of length 1,499 with root 137 (major version 0),
z(k) = exp(-j pi 137 k (k + 1) / 1499) for k = 0 to 1,498, multiplied by a PN sequence of
signs. ZC index k sits on carrier k - 749, so index 749 is DC and is set to 0.

The PN sequence comes from a 16-bit shift register with the polynomial x^16 + x^15 + x^14 + x + 1
and the seed 0x019D (minor version 0). Each step outputs the register's bit 0, shifts right,
and enters bit 0 XOR bit 1 XOR bit 14 XOR bit 15 at bit 15. Output bit 1 negates the cell.
The generator is not restarted between symbols. Symbol s uses output bits 749 s to 749 s + 748
on ZC indices 0 to 748 in that order, and the same bits in reverse order on indices 750 to
1,498, so that the sequence is symmetric about DC.

2.3 Signaling by cyclic shift
-----------------------------

Every symbol is transmitted cyclically shifted in time. Symbol 0 has shift 0, and symbol n has
the absolute shift M(n) = M(n - 1) + R(n) modulo 2,048, so that its part A is
x(t + M(n)) for the unshifted symbol x. Minor version 0 carries 8 bits per signaling symbol
(ATSC A/321, section 5). The relative shift R(n) has 11 bits: bits 10 to 3 are the binary
value whose Gray code is the symbol's 8 signaling bits, with the first transmitted bit most
significant, bit 2 is 1, and bits 1 and 0 are 0. Valid relative shifts are therefore 8 G + 4.

2.4 Fields of minor version 0
-----------------------------

The signaling bits of symbols 1 to 3 hold the fields below (ATSC A/321, section 6), first
transmitted bit first.

========  ======================  ====
Symbol    Field                   Bits
========  ======================  ====
1         ea_wake_up_1            1
1         min_time_to_next        5
1         system_bandwidth        2
2         ea_wake_up_2            1
2         bsr_coefficient         7
3         preamble_structure      8
========  ======================  ====

3 Bootstrap detector
====================

3.1 Ports
---------

The detector's ports are listed below.

=================  ====  =====  ========================================================
Port               Dir   Width  Function
=================  ====  =====  ========================================================
clk, rst_n         in    1      core clock and reset
test_mode          in    1      deselects ``u_bsd_delay`` in scan test
smp_valid          in    1      sample valid
smp_ready          out   1      sample taken when valid and ready
smp_i, smp_q       in    12     signed sample
cfg_enable         in    1      detector enable
cfg_threshold      in    16     [7:0] metric threshold, [15:8] power threshold
tim_valid          out   1      one-cycle pulse: bootstrap found
tim_sample         out   24     index of the first sample of part A of symbol 0
tim_metric         out   8      normalized correlation peak, 255 = ideal
bootstrap_found    out   1      equal to tim_valid, to the signaling decoder
=================  ====  =====  ========================================================

3.2 Sample input
----------------

The sample pins are registered in a one-sample holding register, and ``smp_ready`` comes from
a flip-flop. ``smp_ready`` is low during reset and whenever the holding register is full. The
detector processes one sample in a slot of 12 cycles, so it takes at most 6.25 Msps and keeps
up with the 6.144 Msps stream. With ``smp_valid`` held high, a sample is accepted every 12
cycles, after the holding register has taken the second sample of a burst 2 cycles after the
first.

Samples are counted from reset, modulo 2^24, over every accepted sample. Samples are also
accepted while ``cfg_enable`` is low, are counted, and take no part in the correlation.

3.3 Correlation
---------------

Symbol 0's part B repeats the end of part A 504 samples later with a frequency shift of one
subcarrier (3 kHz). The detector correlates each sample with the sample 504 earlier over a
window of 504 samples, with the shift removed, and normalizes by the power of the last 1,008
samples. At the end of B the window covers all of B, and without noise m(n) is about 512,
which is reported as 255. The steps and their
number formats are listed below for sample n, where r(n) is the 8-bit sample.

=====================  ============================================================  ==========
Step                   Definition                                                    Format
=====================  ============================================================  ==========
8-bit sample r(n)      round(x / 16), half up, saturated to 127                      8-bit I, Q
Rotator w(n)           round(64 exp(-j 2 pi p / 64)), p = n[10:5]                    8-bit I, Q
Rotated v(n)           r(n) w(n) / 64, rounded half up, saturated                    8-bit I, Q
Product q(n)           v(n) conj(r(n - 504))                                         17-bit I, Q
Correlation S(n)       S(n - 1) + q(n) - q(n - 504)                                  25-bit I, Q
Power P(n)             P(n - 1) + abs(r(n))^2 - abs(r(n - 1008))^2                   26-bit
Magnitude A(n)         larger + floor(smaller / 4) + floor(smaller / 8) of the       26-bit
                       folded components of S(n)
Metric m(n)            floor(1024 A(n) / P(n)), 1,023 when P(n) = 0                    10-bit
=====================  ============================================================  ==========

The rotator advances one of 64 steps every 32 samples, which removes the frequency shift with a
phase error of at most 2.8 degrees and costs less than 0.1 dB. The magnitude is the larger of
the two folded components plus 3/8 of the smaller one, where a negative component c folds to
-c - 1. A non-restoring divider produces one quotient bit per cycle. Samples from before the
enable count as zero, so the sums start from zero with the delay line.

The term q(n - 504) is formed again from r(n - 504) and r(n - 1008) rather than stored. Each
sample therefore needs ten products on two 8x8 multipliers: two rotations, two correlation
products, two removed correlation products and two powers, each product pair in one cycle.

3.4 Delay line
--------------

``u_bsd_delay`` holds the last 1,008 samples, two per word, sample p at word p / 2 and the even
sample in bits [15:0], each sample as I in the upper byte and Q in the lower byte. Every slot
reads r(n - 504) in phase 1 and r(n - 1008) in phase 2 on port 1, and writes r(n) over
r(n - 1008) in phase 6 on port 0 with a two-byte mask: three accesses per 12 cycles. Phase 0
is the cycle in which the slot takes the sample from the holding register.

3.5 Threshold
-------------

A sample is a hit when all three conditions below hold.

==========================================  ===============================================
Condition                                   Meaning
==========================================  ===============================================
m(n) >= 2 cfg_threshold[7:0]                metric at least cfg_threshold[7:0] / 256 of
                                            ideal
floor(P(n) / 4096) >= cfg_threshold[15:8]   mean power over 1,008 samples at least about
                                            4.06 cfg_threshold[15:8] in 8-bit units
P(n) > 0 and cfg_enable                     power present, detector enabled
==========================================  ===============================================

The value 0x0428 is recommended. In white noise at the working level (8-bit RMS of 32) the
metric stays below 30 on the tim_metric scale, and at -6 dB SNR the bootstrap peak reaches
about 45.

3.6 Peak search and confirmation
--------------------------------

The lag-504 correlation peaks at the end of symbol 0's part B, and also 1,008 samples later
and then every 3,072 samples, at the end of the first 504 samples of C in symbols 1, 2 and 3
(B precedes C there with the opposite shift, which gives the same rotation). The detector
finds symbol 0 as the peak that is followed by a second peak 1,008 samples later. Its states
are listed below; each step is taken once per sample.

=========  ==================================================================================
State      Action
=========  ==================================================================================
IDLE       the first hit starts SEARCH with this sample as the best
SEARCH     for the first hit and the 503 samples after it, a hit with a larger metric becomes
           the best (the earliest of equal metrics is kept)
CONFIRM    a hit 992 to 1,024 samples after the best sample reports the best and enters HOLD;
           with none by 1,024 samples the detector returns to IDLE
HOLD       samples up to 9,216 after the best sample are ignored (the remaining symbols of
           the bootstrap), and the next one is the first in IDLE
=========  ==================================================================================

A detector enabled in the middle of a bootstrap finds a later symbol first, fails the
confirmation, and reports the next bootstrap. Clearing ``cfg_enable`` returns the detector to
IDLE at the second clock edge, from any state and whether samples arrive or not, clears the
sums and restarts the fill of the delay line. A sample in work when the enable falls adds
nothing to the sums, even when the enable is low for a single cycle, and its metric cannot
start a search. The first sample taken at the second clock edge after ``cfg_enable`` rises,
or later, is the first sample of the new fill.

3.7 Timing output
-----------------

The best sample is the last sample of symbol 0's part B. The detector reports it as the first
sample of part A of symbol 0.

=============  ===============================================================
Output         Value
=============  ===============================================================
tim_sample     best sample index - 2,551, modulo 2^24
tim_metric     floor(best metric / 2), saturated to 255
tim_valid      pulse 31 to 42 cycles after the confirming sample is accepted
=============  ===============================================================

The pulse comes about 1,000 samples after the end of symbol 0, so the FFT engine must still
hold symbol 0's part A (samples tim_sample to tim_sample + 2,047) when it arrives.

4 Signaling decoder
===================

4.1 Ports
---------

The decoder's ports are listed below. The cell inputs are the registered FFT ports of the top.

=====================  ====  ======  ====================================================
Port                   Dir   Width   Function
=====================  ====  ======  ====================================================
clk, rst_n             in    1       core clock and reset
cell_valid             in    1       one cell
cell_data              in    24      [23:12] I, [11:0] Q, reference cell at 1,024
cell_index             in    15      ZC index 0 to 1,498 (0 is carrier -749)
cell_symbol            in    4       0 to 3: bootstrap symbol; other tags are ignored
cell_first             in    1       first cell of a symbol
bootstrap_found        in    1       pulse from the detector
store_request          out   1       the decoder owns the equalizer's macros
store_write_enable     out   2       per bank, port 0
store_write_address    out   2x9
store_write_data       out   2x32
store_read_enable      out   2       per bank, port 1
store_read_address     out   2x9
store_read_data        in    2x32    read data of each bank's wrapper
fields_valid           out   1       one-cycle pulse: fields updated
fields                 out   32      decoded fields, section 4.7
=====================  ====  ======  ====================================================

4.2 Cell input
--------------

The FFT engine sends the four bootstrap symbols with tags 0 to 3, symbol 0 included, because
the decoder measures each shift against symbol 0. A symbol's 1,499 cells must arrive in index
order, all of them, DC included (its value is ignored), with ``cell_first`` on index 0. Gaps
between cells are allowed. The first cell of a symbol must come at least 11,400 cycles after
the last cell of the previous symbol, the time of one inverse FFT; cells that arrive earlier
are dropped. Symbols are nominally 37,500 cycles apart.

4.3 Reference removal
---------------------

Each cell is scaled to 8 bits like a detector sample and multiplied by the conjugate reference.
The reference phase is generated for each cell: the ZC phase index
p(k) = 137 k (k + 1) / 2 modulo 1,499 by two modular accumulators, converted to 512 steps as
(350 p + 512) / 1024, rounded down, and read from a quarter-wave table of
round(127 cos(2 pi i / 512)). The PN register starts from the symbol's seed (0x019D, 0x211E,
0xFA9C and 0x282C for symbols 0 to 3), runs forward below DC and backward above it, and
negates the reference where its bit is 1. The product is rounded half up by 2^7 and
saturated to 8 bits. The phase inversion of the last symbol is not removed, because only the
magnitude of the peak is used.

4.4 Store use
-------------

``store_request`` rises in the cycle after ``bootstrap_found`` and falls in the cycle in which
``fields_valid`` is high. While it is high the decoder alone drives both macros, and the
equalizer must neither read nor write them. The decoder issues no access while it is low.
With symbols at their nominal spacing the macros are held for about 1.5 ms after the
bootstrap is found, and they are free long before the preamble's pilots arrive.

The 2,048 values of one symbol are 8-bit I and Q pairs, two per word. Word w (0 to 1,023)
holds value 2w in bits [15:0] and value 2w + 1 in bits [31:16], each as I in the upper byte.
Word w sits in bank parity(w) at address w[9:1], so the two words of every butterfly pair,
which differ in one bit, are in different banks. Every write is a whole word. Carrier k is
stored at value k modulo 2,048. Cells are written in pairs as they arrive. Words 375 to 648,
the unused carriers, are never written; the first stage reads them as zero.

4.5 Inverse FFT
---------------

The shift is found by an in-place radix-2 decimation-in-frequency inverse FFT of the
reference-free values, with natural input order and bit-reversed output order. Stage s
(0 to 10) combines values x and x + d, d = 1,024 / 2^s, as below, for each I and Q component.

=========================  ==========================================================
Output                     Definition
=========================  ==========================================================
top, at x                  (a + b + 1) / 2, rounded down (no overflow)
bottom, at x + d           (a - b) W / 256, rounded half up, saturated to 8 bits
twiddle W                  round(127 exp(+j 2 pi i / 512)),
                           i = ((x 2^s mod 1,024) + 2) / 4 rounded down, modulo 512
=========================  ==========================================================

The last stage uses W = 127. Each cycle does one butterfly on four 9x8 multipliers shared
with the reference removal. A pair of words is read every two cycles, both butterflies of the
pair are computed, and both words are written back nine cycles after the read. A stage takes
1,024 cycles and 12 more to drain, and the whole transform about 11,390 cycles, well inside
the 37,500 cycles between symbols.

4.6 Peak and shift
------------------

The last stage is not written back. Its outputs go straight to a peak search on the magnitude
larger + floor(smaller / 4) + floor(smaller / 8) of the absolute components. The peak is the
largest magnitude; of equal
ones the lowest position x wins. The peak time is n = bitreverse11(x), and the absolute shift
is M = -n modulo 2,048. Any common timing offset of the FFT windows moves every M alike and
drops out of the relative shifts.

For symbols 1 to 3 the relative shift R = M(n) - M(n - 1) modulo 2,048 gives G = R[10:3], and
the signaling byte is G XOR (G / 2). A relative shift decodes correctly from 4 samples below
to 3 samples above its nominal value 8 G + 4.

4.7 Fields
----------

``fields`` is updated and ``fields_valid`` pulses once per bootstrap: after symbol 3, or when
no symbol starts within 65,536 cycles of ``bootstrap_found`` or of the end of the previous
symbol's transform. The layout is given below. Within each byte, bit 7 is the first
transmitted bit.

=======  ==================================================================================
Bits     Content
=======  ==================================================================================
[7]      symbol 1: ea_wake_up_1
[6:2]    symbol 1: min_time_to_next
[1:0]    symbol 1: system_bandwidth
[15]     symbol 2: ea_wake_up_2
[14:8]   symbol 2: bsr_coefficient
[23:16]  symbol 3: preamble_structure
[31:24]  confidence: the smallest peak magnitude of symbols 0 to 3 (about 47 without noise);
         0 when a symbol was missing, out of order, or not received in time
=======  ==================================================================================

A confidence of 0 marks a failed decode, also one in which no symbol arrived at all, and the
signaling bytes are then not valid.

5 Verification
==============

The unit benches ``tests/unit/bsd_tb.sv`` and ``tests/unit/sig_tb.sv`` run in Verilator
against vectors from the model (``tests/unit/gen_bootstrap_cases.py``). The following runs
pass.

===============================  ===========================================================
Case                             Checked
===============================  ===========================================================
bsd_clean (12,888 samples)       detection, tim_sample 820, tim_metric 255, per-sample metric
                                 of all samples, input rate 12 cycles per sample, no second
                                 detection in symbols 1 to 3
bsd_noisy (-3 dB, 7,000)         detection, metric 87, per-sample metric
bsd_late (starts in symbol 1)    no detection, per-sample metric
bsd_enable (+6 dB)               enable raised at sample 2,500, inside symbol 0: detection,
                                 metric 166, per-sample metric including the disabled part
bsd_clean, bsd_enable with       reset for 7 cycles with smp_valid high after 3,000 and 2,700
+reset_at                        samples, smp_ready low during it, then the whole case again
                                 with results equal to a fresh run
enable drops                     bsd_clean and bsd_noisy with the enable cleared during the
                                 hold after a detection with the stream stopped, for one cycle
                                 at each of 15 points from 0 to 28 cycles after the last sample
                                 was taken, for two cycles, and for 40 cycles, then the case
                                 replayed: detection and per-sample metric equal to a fresh run
sig_clean, sig_noisy (-6 dB,     shift and peak of every symbol, fields of three complete
timing error -7 samples)         bootstraps, confidence 0 after a lost symbol 2 and after
                                 the wait limit with symbols 2 and 3 missing, macros
                                 scribbled by the equalizer model while it owns them, no
                                 store access without store_request, a reset in the middle
                                 of a transform followed by a correct decode
===============================  ===========================================================

The benches were run with idle-cycle rates of 0 to 96% on the inputs. The decoder bench was
also run with 11,390 cycles between symbols (pass) and 11,385 (symbol lost), which sets the
spacing in section 4.2. A bootstrap_found during a decode is not covered by a bench, and the
enable is dropped only with the sample stream stopped. The benches were built with
assertions on, so the macro wrapper's check against a read and a write of one address in one
cycle was active.

6 Performance estimate
======================

The figures below are estimates from the model in white Gaussian noise without frequency
offset or multipath (``tests/unit/bootstrap_performance.py``, 100 trials per point, random
signaling). SNR is the bootstrap power over the noise power in the 6.144 MHz band.

The detector ran with cfg_threshold 0x0428, 300 noise-like samples before the bootstrap, and
the stream cut 1,100 samples after the end of symbol 0.

==========  =========  ========================  ==========================
SNR (dB)    Detected   Mean timing error         Largest timing error
==========  =========  ========================  ==========================
-9          3 / 100    +1.0 samples              11 samples
-6          91 / 100   -5.8 samples              95 samples
-3          100 / 100  -3.3 samples              25 samples
0           100 / 100  -1.6 samples              20 samples
==========  =========  ========================  ==========================

In noise alone the detector made no detection in 200,000 samples (10 trials).

The decoder ran on cells from the model's FFT of the received useful parts, with the FFT
windows placed exactly and 20 samples early. A trial is correct when all three signaling
bytes are.

==========  ===================  ====================
SNR (dB)    Windows exact        Windows 20 early
==========  ===================  ====================
-21         48 / 100             42 / 100
-18         98 / 100             100 / 100
-15         100 / 100            100 / 100
-12         100 / 100            100 / 100
-9          100 / 100            100 / 100
-6          100 / 100            100 / 100
==========  ===================  ====================

The decoder has about 12 dB of margin over the detector, so the detector sets the operating
limit of the bootstrap front end at about -6 dB in this channel.

7 Size and timing
=================

The cell counts below are estimates from synthesis of each unit alone. The first column is
Yosys (read_slang, synth) in generic gates; the second is the project's synthesis to
sky130_fd_sc_hd at the slow corner (ss, 1.60 V, 100 C) with a 13.333 ns clock and a wire
load model.

=========  ==================  ==========================  ==========
Unit       Generic cells       sky130_fd_sc_hd cells       Registers
=========  ==================  ==========================  ==========
bsd_top    4,190               3,016                       659
sig_top    5,960               3,932                       833
=========  ==================  ==========================  ==========

That synthesis meets the clock for both units, and reports that a build for speed would
leave about 5.8 ns (``bsd_top``) and 8.4 ns (``sig_top``) of the period spare. Its longest
paths are the running-sum update of the detector and the butterfly's complex sum. The detector
is about twice its first size estimate: two multipliers, the 25-bit and 26-bit running
sums, the divider and their pipeline registers make up most of it. The size given for it in
the block's cell estimate was 1,500 cells.
