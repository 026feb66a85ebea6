.. ============================================================================
.. g01_gate_speed.rst: where the gate-level model spends its time
.. ============================================================================

======================================================
g01 and g02 Where the gate-level model spends its time
======================================================

1 Run
=====

The gate-level check of s15 built the final revision's routed netlist (r84) and its
synthesized netlist with the same bench, and ran every test on both. The ``parity`` run
took 759 to 914 s on the routed netlist and 71 to 76 s on the synthesized one, at the same
model time. The model speeds that the simulator printed are given below.

================================= ================== ==================
Run                               Routed (us/s)      Synthesized (us/s)
================================= ================== ==================
``+test=parity``, four starts     8.2 to 9.9         98.7 to 106.2
``+test=decode``, four starts     9.2 to 9.8         79.3 to 108.9
================================= ================== ==================

Run g01 sampled the routed model of s15 on ``+test=parity`` (seed 1, all memories from
random start 2) for its first 150 s with a sampling profiler at 499 Hz, one core, with only
the rtl check of s15 beside it. The 74,673 samples fall on the model's scheduling regions
as listed below, summed over the split functions of each.

====================================================== ==========
Region of the model                                    Samples
====================================================== ==========
Active region: clock-gate latches and derived clocks   57.1%
(evaluation 35.9%, sequential 13.9%, trigger vector
5.5%, combinational 1.9%)
Non-blocking region: the registers and their logic     39.0%
(combinational 14.2%, evaluation 13.3%, sequential
11.5%)
Timing coroutines, other                               3.9%
====================================================== ==========

2 Cause
=======

The two netlists differ most in their clock gates. The synthesized netlist has 42
``sdlclkp`` cells, one for each enable, and the routed one has 3,146, since the flow
clones each gate for at most five registers at its leaf. The clock buffers and inverters
add no clocks of their own to the model, which folds them into the clock they pass. The
model's trigger vectors have the sizes below, which follow the gate count.

================================= ================== ==================
Trigger vector                    Routed             Synthesized
================================= ================== ==================
Active region (64-bit words)      101                3
Non-blocking region (words)       51                 2
Clock-gate cells                  3,146              42
================================= ================== ==================

So every edge of ``clk`` evaluates about 3,200 gated clocks and their latches one by one,
and more than half of the model's time goes to that. The rest of the routed netlist
(repair and hold buffers, 113,755 cells against 89,933) also runs about four times slower
than the synthesized logic, which was not taken apart.

3 Probe with merged clones
==========================

Probe g02 measured what the clones alone cost. It built the bench of the final revision
with the simulator's options of the gate-level check, once on r84's routed netlist and
once on a copy in which every clone that shares its enable net with an earlier one is
replaced by an assignment from that one's gated clock. The copy keeps 308 clock gates
(the repair buffered some enables, so that 266 enable nets remain), and its clock tree,
repair and hold buffers are unchanged. Both used the kit's functional cell models, not
sign-off's models from Liberty, so the speeds below are lower than the check's. Each ran
``+test=parity`` (seed 1, memories from random start 2) for 60,000 clk cycles, side by
side on cores of their own. Both stopped at the cycle limit with the same 6 checks passed.

====================================== ============ ================== ===============
Netlist                                Clock gates  Trigger words      Speed (us/s)
                                                    (active, non-
                                                    blocking)
====================================== ============ ================== ===============
Routed, r84                            3,146        52, 51             5.80
Routed, clones merged by enable        308          8, 7               9.33
Synthesized                            42           4, 3               16.03
====================================== ============ ================== ===============

Merging the clones made the model 1.6 times faster with these cell models. The rest of the
gap to the synthesized netlist (1.7 times) lies in the clock tree and the repair and hold
buffers. How the ratio carries over to sign-off's cell models was not measured.

4 Next step
===========

Fewer gate clones are the change that the measurement points to. The ``parity`` run
reaches its 480 s aim with the routed model at about 16 us/s in the gate-level check,
about twice the present speed, and the probe gave 1.6 times with about a tenth of the
clones. So fewer clones alone may not reach the aim, and a shorter ``parity`` case or
fewer buffers on the clock paths would be needed beside them. Trial c13b had each clone
drive clkbuf_16 leaves of its own, with 1,411 clones, but its latest sink came 0.3 ns
later at the slow corner (``runs/c13_inverting_trunk.rst``). A change of the clock
distribution moves every repair and hold fix after it, so it needs both revisions built
and signed off again. None of this was tried after s15.
