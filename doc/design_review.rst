=====================
Takin-L1D plan review
=====================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases through it. Each
finding below gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Findings R1 to R10 come from the first review, S1 to S6 from a
second one. The state of each covering test is given in section 2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An unshortened 6/15 L1-Detail segment (K_sig 6,312) updates 61,920 posteriors per
       iteration. Port 0 writes 160 bits a cycle, so every posterior through the macros
       needs 1,548 cycles at 40 lanes, against a target of 1,400.
     - serious
     - Column group 0 (30 of 145 information circulants) is held in registers (S3). The
       first write follows a sub-layer's last read by 3 cycles, and reads are ordered so that
       columns shared with the next layer come last. The largest segment meeting 1,400 cycles
       is tabulated per mode in ``doc/spec/ldpc.rst``.
     - bench ``test=workload`` (``FIGURE iteration_cycles``); schedule table of the model
   * - R2
     - Rate 6/15 column group 1 has entries 2813 and 7673 in row group 5, so both circulants
       address the same word in every sub-layer. With the interlock the decoder hangs, without
       it one update of 360 is lost per iteration. The tables hold fifteen pairs of
       circulants on one column group in one layer. At 40 lanes one of them shares a word in
       every sub-layer and six fall on adjacent words.
     - serious
     - The schedule ROM flags the pairs. The word is read once, passes both rotations, and
       both check deltas are added before one write. Adjacent-word pairs stall or forward.
     - bench decoding of full 6/15 codewords against the model; RTL assertion that no word is
       written twice in one sub-layer; bench watchdog
   * - R3
     - A sub-layer needs 120 bits of check-node state while one access of the two macros
       moves 64. Unpacked, the macros hold 10,240 rows, and L1-Detail mode 1 with 2,418 to
       2,520 outer bits keeps 10,440.
     - serious
     - State is read on port 1 and written on port 0, with 3-bit records packed across words
       under the byte mask (10,922 rows). Rows kept are tabulated per mode and segment.
     - model capacity table; bench case at the largest 3/15 row count
   * - R4
     - A one-cycle ``clk`` pulse can fall between two ``axil_clk`` edges and be lost, and a
       one-cycle ``axil_clk`` strobe is seen at two ``clk`` edges and acts twice. The clocks
       are also not aligned at the pins (0.2 to 0.7 ns lag).
     - serious
     - Phase enable in the ``clk`` domain; strobes cut to one ``clk`` cycle; events held as
       levels until taken. The lag is modelled as source latency.
     - bench ``test=registers`` on both ``clk`` phases and both latency parities; timing with
       the source latency
   * - R5
     - ``axil_rst_n`` falling just before the ``clk`` edge that samples a register write in
       flight clears request, address and data inside the capture setup window, bit by bit.
     - serious
     - Registers that send into the other domain are reset synchronously on their own
       clock, and a transfer caught by a reset is dropped whole.
     - bench ``test=resets``: each reset across every ``clk`` cycle of a transfer
   * - R6
     - The band between the macro rows is about 217 um tall (0.52 mm2). All logic there
       would start at 87% density.
     - serious
     - Only the decoder core takes the band. Other units sit in regions in the channels
       beside their macros, with widths from a wire and register count. The decoder's
       region straddled column 3 and did not route (runs f01 to f07), so column 3 now holds
       its macros unturned, and the decoder takes the 1,025.6 um between them and the gaps
       beside them (``doc/floorplan.rst`` section 2, run f08).
     - floorplan check (density per region); congestion at global placement; detailed route
   * - R7
     - 141 AXI pins and 35 to 70 macro wires in one 60 um north channel need 176 to 246
       tracks where about 195 exist.
     - serious
     - AXI pins are split between the north gaps of columns 3/4 and 4/5. With the flat
       column the output units sit at the east end of the band, and the AXI and stream pins
       moved to the east edge beside them, so no channel carries pin wires.
     - floorplan check (wires per channel); global-route overflow
   * - R8
     - Spare LLR words hold 4,280 values at 40 lanes while an unshortened 6/15 segment can
       carry about 5,800 additional-parity bits, and at 3/15 every filled punctured position
       brings back a skipped check row. Frame n+1's parity can arrive before frame n's is
       combined.
     - serious
     - The base specification fixes the store: format, two frames kept apart, what is
       combined on overflow, and port sharing with the interlock.
     - capacity table in ``doc/spec/ldpc.rst``; final-revision bench run ``test=parity``
   * - R9
     - Writing all words of a 7- or 8-word sub-layer within 8 cycles of the last read needs a
       first write 2 cycles after it, shorter than the pipeline.
     - minor
     - Every word that the next layer reads is written within 8 cycles of the layer's last
       read, ahead of the others.
     - RTL assertion on every layer
   * - R10
     - ``cells = 72000`` with the 1.5 allowance lets synthesis reach 108,000 logic cells.
     - not adopted
     - The ceiling is twice the estimate because synthesis settings alone move the count by
       half. The size is held by the lane count and the README's cell count.
     - cell count in the run table
   * - S1
     - A check's weakest edge has input +1 while the others send -3, so the posterior becomes
       -2. With state (negative sign product, minimum 1), the next iteration rebuilds the old
       message from the sign of -2 as +1 instead of -3, and every flip a check makes is
       reinforced.
     - serious
     - The study confirmed the case and found that every rule rebuilding the whole old
       message from 3 bits diverges with 4-bit posteriors. The record is now 2 bits per row,
       taking back at most 2 and only from rows whose parity was satisfied. A decoding limit
       per code is set in ``doc/spec/ldpc.rst``. The rule stays about 2 dB behind exact
       min-sum, which is listed as open.
     - model study; bench decoding with channel errors
   * - S2
     - L1-Detail cells follow L1-Basic in the same preamble symbol, but their modulation and
       length are known only after L1-Basic is decoded. The FFT engine cannot be stalled and
       no store holds 3,240 or more raw cells.
     - serious
     - Frame control asks the FFT engine to send the preamble symbol again (``fft_req``,
       ``fft_req_symbol``) once L1-Basic is decoded, and again for each further segment.
     - bench ``test=workload`` (L1-Detail decoded from the resent symbol)
   * - S3
     - The R1 bound assumes every information update passes through the macros. Column group
       0 alone has 30 of the 145 information circulants of the 6/15 code.
     - serious
     - Column group 0 is held in a 9-word register file for the whole decode and written
       back at the end.
     - bench ``test=workload`` (``FIGURE iteration_cycles``)
   * - S4
     - The signaling decoder had no storage for its cyclic-shift search, and a single-pass
       search needs 256 complex accumulators.
     - serious
     - The signaling decoder uses both equalizer macros until the preamble starts, and finds
       the shift by an in-place 2048-point inverse FFT of the stripped cells.
     - bench ``test=workload`` (bootstrap record); signaling unit test at low SNR
   * - S5
     - At 3/15 with full additional parity all 12,960 check rows become active and need 38,880
       bits at 3 bits a row, above the 32,768 of the two macros.
     - serious
     - The record is 2 bits per row in every mode (S1), so all 12,960 rows of the 3/15 code
       take 25,920 bits and fit with additional parity. The format is in the base
       specification and model.
     - model capacity table; final-revision bench case (not built yet)
   * - S6
     - An asynchronous reset asserted just before the ``axil_clk`` edge that launches a write
       into ``clk`` can clear feeding registers inside the setup window, so a strobe of 1 can
       go with a partly cleared address.
     - serious
     - The sending registers and all registers that feed them are reset from a reset
       synchronized on assertion as well as release, with no asynchronous clear.
     - bench ``test=resets``; ``reg_`` unit bench

2 State of the covering tests
=============================

The table below gives the state of each covering test at the README's commit. Bench runs
are those of the top-level testbench under the sign-off command, and runs are named as in
``runs/``.

===== ====================================================================================== ========
ID    Test or run, and what it showed                                                        State
===== ====================================================================================== ========
R1    ``test=workload`` prints 1,370 cycles for the unshortened 6/15 segment; the per-mode    passes
      table of the model gives the largest segment under 1,400 (estimate)
R2    ``test=workload``, ``test=decode`` and ``test=corner`` match the model on every         passes
      record; the RTL assertion compares a write only with slots of the same sub-layer that
      are still waiting, which is weaker than the rule
R3    model capacity table; ``test=decode`` includes L1-Detail mode 2 at K_sig 3,072          passes
R4    ``test=registers`` on both ``clk`` phases; the early sign-off reads the source latency  passes
      (setup and hold with the tree are not yet run)
R5    ``test=reset_sweep`` at both lag limits (4,340 checks each)                             passes
R6    floorplan check: decoder region 63.9% (limit 65%), run f08c                            passes
R6    detailed route of the flat-column floorplan: 0 router violations (c07c, r25, r26)      passes
R7    floorplan check of wires per channel, at most 69% (run f08c)                           passes
R7    global-route overflow: 1 gcell edge short with derated layers at the route (r25)       passes
R8    model capacity table; ``ldpc_ap_tb`` (45 cases pass); the final revision's top-level   passes
      ``test=parity``: capture in one frame and combining in the next, a frame without
      parity, more parity than fits, two frames live, a reset between frames
R9    RTL assertion on every layer, in the three-word form that the decoder meets             partial
S1    model study against exact min-sum; ``test=decode`` with channel errors                  partial
S2    ``test=workload``: L1-Detail decoded from the resent preamble symbol                    passes
S3    ``test=workload``: 1,370 cycles with column group 0 in registers                        passes
S4    ``test=workload`` bootstrap record; signaling unit bench down to -21 dB                 passes
S5    model capacity table; ``ldpc_ap_tb`` case with more parity than fits                    passes
S6    ``test=reset_sweep``; ``reg_tb`` with 144 accesses per phase across the reset window    passes
===== ====================================================================================== ========
