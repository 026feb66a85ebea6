.. ============================================================================
.. verification.rst: checks of the block and their results
.. ============================================================================

============
Verification
============

1 Four-state reset check
========================

1.1 Method
----------

The testbench ``tests/xprop/takin_l1d_xprop_tb.sv`` simulates ``takin_l1d`` from
power-up, when every register and every SRAM word is unknown, and checks that no control
output is unknown once the resets have been applied. It reads the RTL files listed in
``designs/takin_l1d_base.json``, the behavioural model of the SRAM macro in ``tb/models``
and the PDK's functional model of the ``sky130_fd_sc_hd__sdlclkp_1`` clock gate, without its
timing checks.

``clk`` runs at 75 MHz, and ``axil_clk`` toggles 0.45 ns after every rising edge of
``clk``. In phase 0 ``axil_clk`` rises after the odd ``clk`` edges counted from the start,
and in phase 1 after the even ones. Every input is held at a known idle value. The valid inputs, ``test_mode`` and
``scan_en`` are low, the data inputs are 0 and ``m_axis_tready`` is high. Both resets are
asserted 0.1 ns after the start, before the first clock edge. Each is released 1 ns after
the ``clk`` edge on which it reaches the minimum length given in
``doc/spec/registers.rst``, section 5.2. The lengths are 3 ``clk`` and 2 ``axil_clk``
edges for ``rst_n``, and 4 ``axil_clk`` and 8 ``clk`` edges for ``axil_rst_n``.

The outputs are sampled at every falling edge of ``clk``, from the first one in reset
until 400 cycles after both releases. A bit that is unknown or high-impedance is an
error. The outputs and the cycles in which they are checked are listed below.

=================================================================== ====================
Output                                                              Checked
=================================================================== ====================
``smp_ready``, ``tim_valid``, ``fft_req``, ``m_axis_tvalid``,       every cycle
``m_axis_tlast``
``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,           every cycle
``s_axil_arready``, ``s_axil_rvalid``
``tim_sample``, ``tim_metric``                                      while ``tim_valid``
``fft_req_symbol``                                                  while ``fft_req``
``m_axis_tdata``, ``m_axis_tuser``                                  while ``m_axis_tvalid``
``s_axil_bresp``                                                    while ``s_axil_bvalid``
``s_axil_rdata``, ``s_axil_rresp``                                  while ``s_axil_rvalid``
=================================================================== ====================

At the sixth ``axil_clk`` edge after ``axil_rst_n`` is released, the testbench reads ID
and then writes 0x3 to CONTROL, which enables the detector and frame control for the rest
of the run. Each response must arrive within 64 ``axil_clk`` cycles and be known and OKAY,
and the read must return 0x4C310100.

A four-state RTL simulation takes the default branch of an ``if`` or ``case`` statement
whose condition is unknown. A state register without reset can therefore behave as if it
had been reset (section 1.3). Two kinds of run cover this case in addition to the two
four-state runs, one for each phase of ``axil_clk`` against ``clk``. Six RTL runs start
the block from random known values, with one seed each and both phases in turn, so that
such a register starts in a wrong state and the register accesses fail. Two netlist runs
repeat the four-state runs on the synthesized netlist, whose cells pass an unknown select
on to their output unless the selected inputs agree.

1.2 Running
-----------

The make targets are listed below. Each writes its file list and one log per run to
``build/takin_l1d-base/xprop`` or ``build/takin_l1d-base/xprop-netlist``, and fails
unless every run ends with a line that begins ``XPROP PASS``.

=================== ============================================================================
Target              Runs
=================== ============================================================================
``xprop``           the two four-state RTL runs and the six random-start RTL runs, in about 6 s
``xprop-netlist``   the two four-state runs on the synthesized netlist, after synthesis if needed
=================== ============================================================================

The file list is written from ``designs/takin_l1d_base.json`` at every run.
``XPROP_SOURCE=DIR`` checks the RTL of another tree with this testbench, and
``XPROP_NETLIST=FILE`` checks another netlist.

1.3 Results
-----------

The check was run on 2026-12-23 on the RTL of commit d991793. Every run passed, as listed
below. No output was unknown at any sample, in reset or after it.

=============================== ============= ======== =======================================
Run                             Start         Phase    Result
=============================== ============= ======== =======================================
RTL, four-state                 unknown       0 and 1  pass, 4,086 checks each
RTL, random start, seeds 1 to 6 random        both     pass, 4,086 to 4,089 checks each
netlist, four-state             unknown       0 and 1  pass, 4,086 checks each
=============================== ============= ======== =======================================

To show that the check finds a missing reset, it was also run on two copies of the RTL, each
with one reset removed. The outcomes are listed below.

======================================== ================================== ===================== ========================
Reset removed                            RTL four-state                     RTL random start      Netlist four-state
======================================== ================================== ===================== ========================
``skid_valid`` in the output register    fail, ``m_axis_tvalid`` and        pass, 6 of 6 seeds    fail, as the RTL
slice of ``l1c_top``                     ``m_axis_tlast`` unknown in the
                                         first cycle after the release
``bus_state`` in ``reg_top``             pass, because the ``case``         fail, 5 of 6 seeds,   fail, ``s_axil_bvalid``
                                         default sets the idle state        no read response      and ``s_axil_rvalid``
                                                                                                  unknown
======================================== ================================== ===================== ========================

In the first case the first ``clk`` edge after the internal release loads
``m_axis_tvalid`` from the unknown ``skid_valid``. The next edge clears ``skid_valid``,
because the output slice is open while ``m_axis_tready`` is high, so the output is
unknown for one cycle only.

The check holds the inputs idle, so it shows only that the block starts cleanly. It does
not apply either reset alone, in the middle of traffic or in test mode, and it runs with a
lag of 0.45 ns only. The netlist runs use the synthesized netlist before scan insertion
and layout. The random-start runs draw the SRAM contents at random as well, while the
four-state runs start them unknown.

2 Summary of checks
===================

The checks of the block and their results are listed below. Each names the run or command
that gave it. ``make ci`` runs the bench, the repair runs, mutants, coverage and the design
description and lock check of both revisions, and the floorplan check, the equivalence
check and the early sign-off of the base revision, on every change.

======================================= ========================================================= ==================
Check                                   Result                                                    Run
======================================= ========================================================= ==================
Top-level bench, ten runs (eleven in    all pass; at most 1,370 cycles per iteration (base) and   b01
the final revision)                     1,380 with a full store combined (final), 40 lanes
Repair runs, a second bench of nine     all pass in both revisions; the first seven failed on     b01, b02, b03
                                        the RTL of commit c875a5b, ``no_information`` on that of
                                        commit 152c661, ``undecided_ties`` on that of 2e42305
Mutants, 30 plus 20 in control          pass; five survivors in each revision, each answered in   ``make ci``
                                        ``tb/README.rst`` section 6
Coverage of lines and branches          97.2% and 94.4% (base), 97.3% and 94.5% (final), at       ``make ci``
                                        least 90% each; 95.8% and 92.8% (base), 95.7% and 92.9%
                                        (final) by the first bench alone
Design description and lock             pass                                                      r23
Unit benches (``tests/unit``)           pass for every unit; the decoder's all-zero case and      unit README,
                                        frame control's ``basic_undecided`` case seen to fail on  b02, b03
                                        RTL that ignores the undecided flag, the decoder's
                                        limit-4 case (3 undecided positions) on RTL that flags
                                        any undecided position
Four-state reset check                  pass, and seen to fail on a register without reset        ``make xprop``
Scan shift through 16 chains            pass on a placed netlist, seen to fail on swapped links   ``make check_scan``
Floorplan and scan targets              pass, except the starting utilization, a listed miss      r23, ``make ci``
                                        (``signoff/pending``), which fails without its row
Equivalence, RTL to placed netlist      pass in two chained proofs                                r23
Early sign-off (constraints and taps)   pass in both modes at every corner                        r23
Clock insertion delay and skew          at ss 3.861 ns and 0.480 ns (base), 3.927 ns and          r108, r109
                                        0.554 ns (final), extracted (insertion fails); typical
                                        and fast pass in both
Read-capture leaves rule                pass, and seen to fail on a capture register moved to     c12e
                                        an ordinary leaf
Scan shift on the routed netlist        pass in both revisions                                    r108, r109
Revision identity                       outline, pins, pin order, macros and grid identical;      r109
                                        fails only on the clock caps at ss
Mutants that short runs miss            each killed by a unit bench or settled by a proof         ``make mutants``
Whole sign-off, base revision           SIGNOFF PASS, 30 pass                                     s23
Whole sign-off, final revision          SIGNOFF PASS, 30 pass; gate-level ``test=parity`` 252     s24
                                        to 301 s
Final revision's parity run             pass (``test=parity``)                                    bench
Two frames' parity over the spare words pass, its 11 checks and the script's other 45, in 3.2     ``ldpc_ap_tb``
                                        to 4.0 s at gaps of 0 to 50%
======================================= ========================================================= ==================

Runs s23 and s24 are whole sign-offs with ``--record`` of the base layout r108 and the final
layout r109, built from a clean clone of commit 159f281 with an empty build; the base's last
two slew and load rounds ran with the script of commit 990b32e (``runs/s23_signoff.rst``).
Commits after 990b32e change documents and run records. The four-state check and the scan
shift check ran on the same layouts before the sign-offs. The rows named r23 give the run
that first passed them, and ``make ci`` repeats them on every change.
