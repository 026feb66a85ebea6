.. ============================================================================
.. m01_mutants.rst: the four mutants that the bench leaves alive
.. ============================================================================

=====================================
m01 Mutants outside the bench
=====================================

Run m01 answers the four changes that the sign-off mutation check leaves alive, on the RTL
of commit 720f1a3 (unchanged up to e0d1bb0). The answers were run by hand first and then
by the targets of ``tests/unit/mutants.mk``, which the Makefile does not include yet and
which were read with a second ``-f``. Build folders were outside the repository, and the
runs went one at a time on the shared machine.

1 Cause
=======

None of the four changes alters a record, register or timing report of the bench within
its 40 s. Two need a state that the block reaches only after minutes or never: a
detection after sample 4,194,304 for ``best_index[22]`` of ``bsd_metric.sv``, and an
L1-Basic codeword of more than 2,090 information bits for ``bit_count[11]`` of
``l1c_top.sv``. The ``cursor_down`` change of ``ldpc_core.sv`` needs a reversed sub-layer of
three or more steps that closes while another sub-layer is in its update, which the
schedule of the L1 codes did not give in any case. The ``repeat_bits`` change of
``ldpc_config.sv`` needs a start in the last cycle of the repetition product, which the
decoder never gives.

2 Fix
=====

``scripts/mutants.py`` writes a copy of ``rtl/`` with one change, and each answer runs once
on the RTL and once on the copy. The three unit benches drive their module alone.
``bsd_metric_tb.sv`` sends 16.8 million samples at one every 11 cycles, with eight peaks
around bits 22 and 23 of the sample index and its wrap. ``l1c_tb`` runs the two cases of
``gen_l1c_long_cases.py``, whose L1-Basic streams carry copies of other L1-Detail fields
at the places where a lost count bit would read them. ``ldpc_core_tb.sv`` issues a step
program of 142 sub-layers for three iterations and checks every posterior word against the
check update of ``model/ldpc.py``, with 40 long sub-layers each followed by a short
reversed one so that the reversed one waits.

The ``repeat_bits`` change shows at the ports of ``ldpc_config`` alone. The equivalence
check found the copies apart from the reset after a second start 34 cycles after the
first, and register by register only at the data pins of ``repeat_bits[14:1]``. The same
check gave no answer on ``ldpc_top`` within 1,200 s, nor within 600 s on ``ldpc_config``
behind a wrapper that dropped starts while the sequencer ran. Two proofs by k-induction
(``tests/unit/ldpc_repeat_check.sby``) settle it instead. Under the rule that a start comes
while ``ready`` is set or before the first start, the original and the changed load of
``repeat_bits`` agree in every reachable state, and ``ldpc_top`` keeps that rule for every
behaviour of its other units. Both hold for both revisions::

    config_base    summary: engine_0 (smtbmc yices) returned pass for basecase
                   summary: engine_0 (smtbmc yices) returned pass for induction
                   DONE (PASS, rc=0)
    decoder_final  DONE (PASS, rc=0)

The bench outputs on the RTL and on the copies were::

    bsd_best_index original:   PASS bsd_metric_tb: 8 detections over 16801216 samples
    bsd_best_index mutant:     FAIL detection 3: sample 0024e9 metric 208, expected 4024e9 208
    l1c_bit_count original:    PASS l1c_tb: 2 cases
    l1c_bit_count mutant:      FAIL decoder start 1: 1 1 1200
                               FAIL equalizer start 1: 8 934 8849 3 1 1a88 1a88
    ldpc_core_cursor original: PASS ldpc_core_tb: 3 iterations of 986 steps, 129 reversed
                               sub-layers waited
    ldpc_core_cursor mutant:   [3394000] %Error: ldpc_core.sv:880: Assertion failed
      without assertions:      FAIL iteration 1: 358 of 986 steps issued, idle 1

The nine cases of ``l1c_cases.txt`` still pass on the ``l1c_top.sv`` copy.

3 Before and after
==================

The table gives each change with the answer of the bench before and after run m01.

=================== ====================== ======================== ============================
Change              Bench, before          After, on the RTL        After, on the mutated copy
=================== ====================== ======================== ============================
``best_index[22]``  survives               PASS in 159 to 176 s     FAIL in 38 to 46 s
``bit_count[11]``   survives               PASS in 0.04 s           FAIL, 142 errors
``cursor_down``     survives               PASS in 0.2 s            FAIL (assertion), or stops
                                                                    issuing without assertions
``repeat_bits``     survives               settled, 4 proofs of 5   differs only at the
                                           to 21 s                  module's ports
=================== ====================== ======================== ============================

The last whole ``make mutants`` took 6 min 44 s, of which the two ``bsd_metric_tb`` runs
took 3 min 17 s and the two builds of the LDPC core bench about half of the rest.

4 Open
======

The sign-off mutation check was not run again, because it draws its mutants from the RTL
and runs only the bench of the top, neither of which changed. It will still count the four
as survivors, and the pending list is not touched. Coverage was not run again for the
same reason and stays as it was.

The ``repeat_bits`` answer is a proof of a property, not an equivalence of the two copies
inside the decoder. Its link to the copy is the text of ``mutated_load`` in
``ldpc_repeat_check.sv``, which repeats the change of ``scripts/mutants.py``, and the
register-by-register check that only ``repeat_bits`` differs. The proofs on ``ldpc_top``
remove the load, schedule, core, output and parity units, so they hold for any behaviour of
these, and the kit's clock-gate cell and SRAM macro are not modelled. Two open-tool
attempts at the equivalence itself, a PDR proof and a k-induction of 90 steps on a miter
of the two copies behind the start wrapper, ran out of 15 and 25 minutes.

The ``l1c_top`` and ``ldpc_core`` benches kill their changes at the module's ports, with
inputs that the block does not produce: an L1-Basic stream longer than the decoder gives,
and step programs that are not the schedule of an L1 code. No run shows that the top-level
bench could reach either.
