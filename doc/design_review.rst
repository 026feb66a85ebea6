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

3 Findings on the implemented design
====================================

The first full pass (its floorplan, pins, constraints, clock document, sign-off records
and pending list) was read against the requirements, and a review of the revised plan
added findings V2 to V6. Each is given below with its fix and covering run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The FFT pins stood on the west edge and the AXI pins on the east edge, and the
       floorplan check expected them there. The FFT engine lies south and the controller
       north, so the block could not be placed in the chip.
     - serious
     - The pins stand on the specification's edges over the gap of columns 1/2, with the
       register interface and frame control under the AXI pins and the FFT capture over the
       FFT pins. The check holds the specification's edges; on the old layout it failed 187
       pins (trial f10).
     - floorplan check of both revisions (f12); route of the base (r51, r53)
   * - D2
     - The die stayed at 2857.5 x 1905.0 um, above the specification's 46% outline.
     - serious
     - The die is 2835.6 x 1890.4 um. Regions over their aim are relieved inside it: the
       BCH decoder moved to the band of column 2 and the decoder took the band of column 4.
     - goals of sign-off (die area and aspect); floorplan check: 44.72% and 45.38% (f12)
   * - D3
     - The tree builder's clock tree reached 4.95 to 5.69 ns of insertion and 0.77 to 1.09
       ns of skew at the slow corner on extracted wires, against 3.6 and 0.7 ns.
     - serious
     - A designed distribution from the southwest root: a spine of long stages to two
       branch points, branches to squares of 300 um, middle buffers, leaves and gate
       clones, every stage placed by script (``flow/clock_trunk.tcl``), then sized for
       the slew limit at tt. Eleven attempts are recorded; the best at ss (4.089 ns, r59)
       and the release (4.521 ns, r61) miss the cap, typical and fast pass
       (``doc/clock.rst``).
     - clock check at every corner (c11a to c12e, r59 to r62) and sign-off's clocks check
       (s08)
   * - D4
     - Sign-off fed each supply over the full length of its met5 pins, while the chip's met5
       meets the straps only at the block's edges.
     - serious
     - Every met5 strap is fed at its two ends in the sign-off configuration, and the band's
       straps are 20 um wide.
     - ir check of the whole sign-offs
   * - D5
     - The rtl check's pending row blamed the command for reading the clock gate as a black
       box, without a minimal case.
     - minor
     - A minimal design (the clock-gate wrapper and two registers) passes the rtl check, so
       the gate is not the cause (``runs/d05_rtl_probe.rst``). The check's RTL reader names
       the bits of a one-bit unpacked array in reverse order and paired each element of the
       decoder's flag arrays with its mirror; the eleven arrays are declared packed, and the
       ``tool:`` row is closed.
     - run d05; rtl check of the release runs
   * - D6
     - The pending row ``decoder_size`` listed the plan's first estimate of 36,000 cells as a
       miss.
     - minor
     - The planned size is corrected to the first synthesis (about 89,000 cells in the base,
       91,000 in the final) with its derivation in the specification's unit table; the row
       is removed.
     - size check of sign-off
   * - D7
     - The release distribution's stages paid for slow edges (a spine input at 1.09 ns, a
       middle buffer taking 0.80 ns at ss), and its clkbuf_16 spine cost 0.71 ns per mm.
       None of the eleven attempts bounded the transition per level or used inverters.
     - serious
     - Spine, hubs and branches of clkinv_16 pairs with about 0.30 ns at every internal
       input, read leaves on a branch of their own, early branches padded
       (``runs/c13_inverting_trunk.rst``). At ss on extracted wires release 1.2 reads
       3.674 / 0.633 ns on the base and 3.630 / 0.667 ns on the final revision (r83, r84):
       skew met, insertion 30 to 74 ps over. The latest sinks sit behind branch pads that a
       lead of 0.8 pad steps earns; whole steps of 0.36 ns met every cap on both revisions
       with 3 ps of skew margin on the base (trial c14b, ``runs/c14_branch_pads.rst``, not
       adopted). For D9 the gate clones now stand ahead of leaves, in the place of a middle
       buffer, and a clone driving three leaves is slower than that buffer: after release
       1.2 the layouts read 3.992 / 0.654 ns (base, r87) and 3.992 / 0.633 ns (final, r88)
       at ss, with the clones' input edges at up to 0.41 ns against the 0.30 ns aim
       (``runs/c15_clone_leaves.rst``). The ``clock_insertion`` row stays, with that cause.
     - clock check at every corner (c13a to c13c, c14a, c14b, c15a to c15e, r67, r68, r83
       to r88); sign-off's clocks check
   * - D8
     - The tree tops of the reset and scan enable trees drove 6 or 7 buffers over about 2
       x 1.2 mm, 2.82 ns of slew at ss; the named fix had not been tried.
     - serious
     - Tree tops joined in pairs through repeaters until within 600 um, a held tree for
       ``test_mode``, new buffers kept off the macros, the regions released before the
       routed repair, and macro pin buffers only inside the rows
       (``runs/r63_tree_tops.rst``). The last tree pin over (1.512 ns, s10) was a net fed
       across the corner of gap 1/2's mouth; tree clusters are now kept apart from the
       macro channels and their buffers stand outside the mouths
       (``runs/r69_tree_channels.rst``). Releasing the trees for the routed repair broke
       recovery in ``scan_shift`` (s12) and was withdrawn. The antenna misses at
       ``u_ldpc_llr1``'s north pins that followed are cured by met4 kept out of the strips
       before the two pin rows that face the die's edge (``runs/r73_strip_antenna.rst``).
       Sign-off's electrical check passes on both release 1.2 layouts, worst 1.491 ns on
       the base with 9 ps of margin; the ``electrical`` row is removed.
     - sign-off's electrical and antenna checks of trials r81, r82 and of the whole runs
       of release 1.2
   * - D9
     - ``test=parity`` took 929 to 1,058 s of the gate-level check's 20 minutes alone and
       gave no verdict under load.
     - serious
     - The run was cut from 607,512 to 563,534 clk cycles with every check kept (run d9).
       Five bootstraps cost the signaling decoder 262,000 cycles by the specification's
       gaps, so the cut alone could not reach the aim. Sign-off's own model of r84 ran 9.8
       us/s as built and 107 us/s with its 3,146 clone latches merged (probe g03): the
       clones cost about nine tenths of the time. The clones now stand ahead of leaves,
       1,220 in the final revision (``runs/c15_clone_leaves.rst``), and the runs are listed
       longest first. In s18 the ``parity`` runs took 297 to 368 s and the whole gate-level
       check 1,447 s (s07: 2,076 s). The cost is 0.3 to 0.36 ns more clock insertion delay
       at ss, which the ``clock_insertion`` row gives.
     - gate-level check of the final revision's whole sign-off s18 (22 of 22 pass, run
       times in ``tb/README.rst`` section 3.1); profile g01, probes g02 and g03
   * - D10
     - Release 1.0 was not signed off.
     - serious
     - Release 1.1 (commit c920c42) signed off the final revision only (s11); the base's run
       found one slew miss and was cut short (s10). Release 1.2 is built from commit
       0eb4efc from a clean clone, and both revisions give SIGNOFF PASS from it: the base
       in s13 (``--record``) and s16 (``--release``), the final revision in s15
       (``--record``) and s17 (``--release``) (``doc/release.rst``,
       ``runs/s13_release.rst``).
     - whole sign-offs s13, s15, s16 and s17
   * - V2
     - The farthest clock sinks are the column 5 macros' clock pins and capture registers,
       3.8 to 4.1 mm from the clock pins, not the end of the band.
     - serious
     - The clock document budgets those sinks. Every macro uses both ports, so no macro with
       one clock pin can take a far corner slot.
     - clock check at every corner
   * - V3
     - A clkbuf_16 in a chain costs about 0.5 ns a stage at the slow corner, not the 0.41 ns
       of a sharp input slew.
     - serious
     - The stage budget of the clock document uses the stage delays measured on the traced
       paths of the designed distribution.
     - clock check (c11c to c11e)
   * - V4
     - The final revision adds 1.9% of standard-cell area to the base, not 8%, and a goal
       with only a ceiling would let the die shrink.
     - minor
     - The floorplan check expects the base at taps + (46 - taps) / 1.019, and the die-area
       goal has a floor.
     - floorplan check (f12); goals of sign-off
   * - V5
     - Two frames of additional parity at 2 bits need about 23,200 bits against 17,120 spare.
     - serious
     - The specification states that the store keeps one frame; a new bench case holds two
       frames whose parity exceeds the spare words.
     - ``ldpc_ap_tb``, 56 checks pass
   * - V6
     - End-fed, two met5 straps of W um per rail drop about 0.42 / W volts.
     - serious
     - 20 um band straps per rail, 5 um pairs in the flat rows; a mesh model read 2.1% on
       VDD (section 4 of the floorplan document).
     - ir check of the whole sign-offs

4 Review of the new floorplan
=============================

The floorplan of trial f10c was given with the requirements, the plan's sections on ports
and floorplan, the floorplan document and the placement's congestion figures to a reviewer
that had no part in it. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The final revision's pins were copied by centre and size in microns: 119 met2 pins
       came out 1 nm off and past the die edge, and its route ended with 278 violations at
       them (run r52).
     - serious
     - Pin shapes are copied in database units; the revision check compares the placements.
     - revision check of f12 (286 pins, 0 differ); route of the final revision
   * - F2
     - A mesh model of the placed grid fed at the strap ends read 60.7 mV (3.4%) on VDD,
       with 47% of the rail's current in the 10 um band strap.
     - serious
     - Band straps of 20 um per rail (2.1% in the model).
     - ir check of the whole sign-offs
   * - F3
     - The channel count leaves out the units' own nets: across cuts, gap 1/2 carries 373
       nets at its south mouth (94% of its tracks) and 343 at its north mouth.
     - serious
     - Not changed: the base routed clean on this floorplan (r51, r53). The document states
       the cut counts beside the check's.
     - routes of both revisions
   * - F4
     - The write port of ``u_peq_cells1`` faces gap 2/3, 450 to 825 um from its drivers, and
       gave the only failing routed path of r51 (-0.240 ns, 0.71 ns of slew).
     - serious
     - Not changed: the repair rounds close it (+0.075 ns in r51, +0.147 ns in r53).
     - slack check of the whole sign-offs
   * - F5
     - The clock document had no budget for the farthest sinks, 4.09 mm from the clock pin.
     - serious
     - The budget is in the clock document with the stage delays of the traced paths.
     - clock check
   * - F6
     - The decoder region was over the placer's target while the band of column 5 was empty.
     - serious
     - Tried (f11): the decoder region fell to 52% but its reductions missed by 1.39 ns and
       the placement's route was more crowded, so it was withdrawn.
     - f11, f12
   * - F7
     - 22 of the 40 FFT capture registers stood in the band, up to 930 um from their pins.
     - minor
     - A region of their own over the FFT pins (8.7% full).
     - floorplan check (f12)
   * - F8
     - Chains 4 to 15 start 1.2 to 2.45 mm from their scan inputs; the paths pass by 0.16 ns.
     - minor
     - Not changed while they pass.
     - slack check of the whole sign-offs
   * - F9
     - Long links (resets, AXI, stream, front end) pass with 3.5 to 8.4 ns to spare.
     - minor
     - None needed.
     - slack check
   * - F10
     - The floorplan document called three macros one-port, while every macro reads on port 1
       and writes on port 0.
     - minor
     - The document is corrected.
     - none needed
   * - F11
     - Several figures of the floorplan document did not match the reports (synthesized area
       of the interface units, densities, track totals, pin ranges, the final's
       utilization).
     - minor
     - The document now gives the figures of run f12.
     - none needed
   * - F12
     - The floorplan check held neither the final's pins to the base's nor the grid's drop.
     - minor
     - The revision check compares the pins of both layouts, and sign-off's ir check judges
       the drop.
     - revision check; ir check

5 Review of the clock distribution
==================================

Before it was routed, the distribution of trial c13c (``doc/clock.rst`` sections 1 to 3,
the script and the trial's database) was given to a reviewer that had no part in it, to
break with concrete cases. Its findings follow. Every figure is on the trial's estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - Polarity: an own walk from the port counted ten inverters ahead of all 21,032 sinks
       and all 3,169 clock gates, and the timer showed no sink with its rise after its fall.
       The netlist has no negative-edge cell or lockup latch.
     - none
     - None needed.
     - clock check parity rules (r67, r68)
   * - K2
     - The clock check took its stages by name: a bufinv_8 put ahead of one register on a
       copy of the database passed the parity rule.
     - serious
     - Any cell with one signal input is a stage, and a rule matches the walk's sinks to the
       timer's (commit a23b64e). On the copy the parity rule now fails.
     - clock check on the fault copy; clock check of the release layouts
   * - K3
     - The high phase at ``clk1`` is 127 to 165 ps over half the period at ss, from the fall
       delays of the non-inverting pads and read leaves; the worst read path keeps 4.28 ns
       of slack, and the check's read skew uses rising edges only.
     - minor
     - Not changed while the read paths keep that slack; the clock document states the
       high phase.
     - slack check of the whole sign-offs
   * - K4
     - Insertion at ss grew from 3.536 to 3.579 ns between the placement and global route,
       21 ps under the cap, because the pads are timed on the placement's estimates.
     - serious
     - Not changed in release 1.1; the base missed the cap by 91 ps on extracted wires
       (r67), and the pending row names timing the pads on later estimates.
     - clock check at ss (r67, r68)
   * - K5
     - The latest branch carries a pad: rounding with 0.2 of a step let a pad pass the
       target, and pads take 0.21 to 0.36 ns against the assumed 0.28.
     - minor
     - Not changed in release 1.1 (12 ps on the trial).
     - clock check at ss
   * - K6
     - The read branches of ``u_bsd_delay`` and ``u_peq_cells0`` drive about 1.6 mm of
       wire, and 23 branches drive over 800 um with input edges over 0.28 ns.
     - minor
     - Not changed in release 1.1; their leaves stay within the slew limit at tt.
     - sign-off's clocks check
   * - K7
     - 216 and 239 clock cells stand at the two branch points, 75% and 85% of their boxes.
     - minor
     - Not changed: both layouts routed with no violation (r67, r68).
     - route of the release layouts
   * - K8
     - Hold at ff with the earlier clock: worst register path 0.091 ns, worst port path
       0.16 ns, padded and unpadded pairs no worse than others; scan shift hold at ff 0.091
       ns, the chain order unchanged.
     - none
     - None needed.
     - slack check of the whole sign-offs
   * - K9
     - The clock stage's reported setup (+0.338 ns) did not repeat on its written database
       (+0.014 ns) in the reviewer's session; the cause was not found.
     - minor
     - Not changed: the routed ECO's figures and sign-off's slack check judge timing.
     - slack check of the whole sign-offs


6 Review of the clones ahead of leaves
======================================

After both revisions were routed with the clones ahead of leaves (runs r88 and r89,
``runs/c15_clone_leaves.rst``), the change was given to a reviewer that had no part in it,
with the routed databases, the clock check's reports and the final revision's sign-off
reports (s18), to break with concrete cases. Its findings follow, on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Polarity: a walk of the routed netlist from ``clk`` found every register, all 20
       macro clock pins and every clone's clock input behind ten inverters, every gated
       register behind a clone of its own gate, no leaf that mixes gates, and each clone's
       test enable and enable traced without inversion to its gate's sources.
     - none
     - None needed.
     - clock check parity rules (r88, r89); sign-off's equivalence check (s18)
   * - L2
     - High phase at ``clk1`` at ss: 6.840 to 6.881 ns on the final revision, 30 to 50 ps
       longer than trial c13c's; the worst read path keeps 4.225 ns of slack, and the
       capture registers are siblings of the ``clk1`` leaf, all free registers.
     - minor
     - Not changed while the read paths keep that slack. ``doc/clock.rst`` section 2 gives
       trial c13c's figures and says so.
     - slack check of s18
   * - L3
     - Slew at tt: no register or macro clock pin over 150 ps (worst 107 ps final, 114 ps
       base), but 167 of 1,262 clone outputs (worst 229 ps, 77 fF with 53 fF of wire) and
       490 of 2,712 leaf inputs behind clones are over 150 ps; at ss a leaf input reaches
       0.401 ns against the 0.30 ns aim.
     - minor
     - Clones and gated branches are bounded by estimated load since commit 159f281
       (``runs/c16_clone_load.rst``). On r108 and r109 the worst leaf input reads 0.224 and
       0.211 ns at tt and the worst clone input 0.237 and 0.246 ns; the counts over 150 ps
       were not taken again.
     - sign-off's clocks check (s18); clock check's level table (r108, r109)
   * - L4
     - Hold at ff across gated and free registers: worst data path 0.158 ns, worst scan
       path 0.093 ns (gated to gated across gates, 3,967 of 7,426 such endpoints under
       0.2 ns); the clones' enable checks keep 4.122 ns of setup at ss and 0.608 ns of hold
       at ff.
     - none
     - None needed; the scan hold margins are those of release 1.2.
     - slack check of s18 and s19
   * - L5
     - 901 of 1,262 clones take their gate's enable through 1 to 4 repair buffers (161
       enable nets for 42 gates), up to 0.634 ns of edge at tt; the clock document said the
       clones' enable was the gate's net.
     - minor
     - ``doc/clock.rst`` now says the enable is the gate's signal, buffered by the repair;
       the enable checks keep over 4 ns of setup.
     - slack check of s18 and s19 (gating checks)
   * - L6
     - The 42 original gates keep their first test enable net when they move to their first
       group, so the tree leaf that drives it can be up to 1,061 um away (18 loads over
       1,266 um, 0.897 ns at ss with the case analysis lifted). Sign-off times no clone test
       enable path, since ``scan_en`` is constant in both modes.
     - minor
     - Not changed here; listed with the clock distribution's open items in the README.
     - not covered by a run
   * - L7
     - Scan shift: worst hold 0.093 ns at ff, setup 17.56 ns and recovery 4.75 ns at ss;
       chains 5 to 15 mix 526 to 1,083 gated registers with free ones and need no lockup
       latch on one clock.
     - none
     - None needed.
     - slack check of s18; scan shift check (r88, r89)
   * - L8
     - Structure: 166 gated branches of at most 8 clones, no clone over 135 um from its
       farthest leaf; gated registers get 3.2 to a leaf (752 leaves drive one register)
       against 12.3 for free ones, 3,763 leaves and 94,165 um2 in all.
     - minor
     - Not changed: the leaves are per gate so that each clone drives one gate's
       registers; clock power fell to 56.0 mW in s18 against 63.6 mW in s15.
     - power check of s18
   * - L9
     - Insertion delay at ss 3.992 ns on both revisions against 3.6 ns, 0.32 to 0.36 ns
       over release 1.2, behind a gated branch with a pad.
     - serious
     - Listed in ``signoff/pending`` (``clock_insertion``) with its cause and next step.
     - clock check at ss (r88, r89)

The review did not check the base revision's equivalence (its sign-off s19 does), capture
mode or ``scan_en`` transitions, or the macros' corners other than typical, which have no
views.
